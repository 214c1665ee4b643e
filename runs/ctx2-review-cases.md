# Two-context cases of the design review rows

The cases below cover rows 13, 16, 17 and 28 to 33 of the design review's
second-context table and a double-bit staging error in one context of a
two-context run. Each X case is in `tests/ctx2_cases.txt` and each G case
(`g_` prefix) in `tests/ctx2_release_cases_g.txt`. No RTL was changed.

## Runs

Every run was `scripts/run_cases.py` with `+timeout_ns=9000000` on the
Verilator testbench of the commit named, built at four compile jobs, on a
machine shared with other runs. X ran four cases at a time and G three.

| Case | Row | X wall / CPU (s) | G wall / CPU (s) | Result |
|---|---|---|---|---|
| `dual_sweep_start_record_reset` | 13 | 311 / 183 | 443 / 213 | both passed |
| `dual_sweep_start_lent_slots` | 16 | 462 / 256 | 637 / 304 | both passed |
| `dual_sweep_refused_resume` | 17 | 354 / 202 | 490 / 237 | both passed |
| `dual_sweep_resume_order` | 28 | 446 / 236 | 449 / 271 | both passed |
| `dual_sweep_shared_bucket` | 29 | 322 / 146 | 300 / 166 | both passed |
| `dual_sweep_sram_reset_both` | 30 | 334 / 149 | 245 / 170 | both passed |
| `dual_sweep_taken_start` | 31 | 354 / 153 | 219 / 181 | both passed |
| `dual_sweep_taken_resume` | 32 | 348 / 158 | 226 / 180 | both passed |
| `dual_sweep_restore_running` | 33 | 266 / 152 | 215 / 171 | both passed |
| `dual_sweep_ecc_reread` | | 242 / 156 | 224 / 183 | X passed, G passed after a model fix (below) |

The X cases ran on commit 53efd4c, except `dual_sweep_resume_order`, which
ran on a03073d after its scenario was changed (below). The G cases ran on
a03073d, and the log of `g_dual_sweep_ecc_reread` was checked again on
aa20e24. The files of the other X cases are the same at both commits. Each
X case takes 2 to 3 ms of simulated time, about 1.75 ms of it the link
training and table clear before the scenario starts, and the ten add about
1,800 s of CPU to `make tb-ctx2`. `sweep_fail_ecc` passed again on 53efd4c
(145 s of CPU) under the new aborted-write check.

## Windows

Each case was checked to reach the moment that it aims at, as below.

| Case | Shown by |
|---|---|
| `_start_record_reset` | model check: context 1 reads SWEEP_STATUS bits 2:0 = 0 after the reset, where a reset before the clear of word 0 reads done and one after the valid mark halted. The probe lines show record writes 31 (word 4 cleared) and 32 (word 5), then the reset, with no write of words 6, 7 or 4 between. |
| `_start_lent_slots` | log: the reads that hold the lent slots complete after the REG line that follows each start (X: start 1.783 ms, completions 1.911 to 2.041 ms), and context 0 reads halted (0x2) around the second start |
| `_refused_resume` | model check: context 1 fails at 0x4B (0xA) before the refused start, so the resume must continue to done and read 0x4 with bits 5:3 clear |
| `_resume_order` | `I` line: the run fails unless context 1's first insert after the resume comes first. Probe lines (X): context 1 inserts stripes 8 and 9, context 0 takes slot 0 at 1.864 ms and slot 1 after the halt at 1.909 ms, and context 1 inserts stripe 9 again at 2.024 ms, the first insert after the resume. |
| `_shared_bucket` | log (X): context 1's last sweep write at 1.931 ms, context 0 reads running (0x1) right after the host write is sent, the sweep write of 0:2003 commits at 2.083 ms and the host write's GRANT follows at 2.086 ms |
| `_sram_reset_both` | log (X): the reset at 1.785 ms, the sweep writes of 0:5 and 1:45 commit at 1.880 and 1.945 ms, and the host writes are granted after them (1.890 and 1.948 ms) |
| `_taken_start`, `_taken_resume` | log: context 1 reads 0x18 while context 0 reads running (0x1), and no insert or record write of context 1 is probed |
| `_restore_running` | model check of the restored values (context 0 0x2, context 1 0x1A with failed LBA 0x13, VOLUME_WATERMARK 0x0B) and the record file |
| `_ecc_reread` | model check (`check.py`): the aborted MWRITE of volume 0, LBA 0 and its later store must be in the log, so the error taken by context 1 fails the case |

## Fixes along the way

The first run of `dual_sweep_refused_resume` failed its final read (0x1C
against 0x4). Its halt was placed by a `T` line from the generator's time
estimate, which lay 545 us after the real time, so the halt came after
context 1 had finished and was ignored, as Interface section 6.3 has it. The
model had taken the resume after the refused start as certain, although in
the done branch it is ignored and bits 4:3 stay set. The model now refuses
a resume over a context that may be halted or done after a refusal, and the
case halts context 1 for certain by a failed sector instead.

`dual_sweep_ecc_reread` first timed out at its `A request` line, because
the sweep's READ_REQs are not counted by that event. It now waits for the
first sweep insert, which the testbench counts as the `insert` event.

`dual_sweep_restore_running` stopped with one SRAM error. Its record file
expected word 3 of context 0 to be 0, but the refused resume had set
SWEEP_FAILED_LBA to 0x0B and the accepted resume wrote it, as Specification
section 5.5 gives. The expectation was changed.

In the first run of `dual_sweep_resume_order` the halt came before context
1's first write, so the slot it freed had never been swept. Context 1 now
takes both slots before context 0 starts.

`dual_sweep_shared_bucket` first held context 0's stripe for only 60 us,
and context 0 finished before context 1. The late commit is now 250 us.

`g_dual_sweep_ecc_reread` failed the model's nonce check on a03073d.

    FAIL g_dual_sweep_ecc_reread: log line 134: sector 1:4f nonce counter 1020 is outside the values that slot 2's writes took (1000..101f)

The aborted write of 0:0 carries counter 0x1000 in its metadata and its
rewrite 0x100D, so the 32 sectors took 33 values, and none repeats. The
model now lets a G sweep sector that takes an injected double-bit error use
one value more (aa20e24), and the same log passes. The RTL is as the
specification allows, since only a repeated value is a fault.

## Stripe-slot hand-off

The probe lines show a hand-off that Specification section 5.9.1 rule 2
does not give. In `dual_sweep_resume_order` on a03073d (X), context 1
releases stripe 10 from slot 0 while context 0 holds slot 1, and context 0
takes slot 0 at 2.249 ms. Context 1 still has stripe 11 to sweep and inserts
it only at context 0's next release, 13 us later. The G run of the case
shows the same twice (2.166 and 2.375 ms).

    2134944 ns probe: sweep insert of context 1 into stripe slot 0, volume 1, stripe a
    2249466 ns probe: sweep insert of context 0 into stripe slot 0, volume 0, stripe 3
    2262488 ns probe: sweep insert of context 1 into stripe slot 1, volume 1, stripe b

The sweep engine clears the releasing context's settled flag at the
release, so for a few cycles only the other context wants a slot and takes
it under rule 1. The same was seen twice in the first X run of the case. No
case checks the hand-off at every release, so this is not caught.

Commit d80de9e plans no insert while a running context's next stripe is
not settled. On it, with warm starts, the X run of the case has context 1
insert stripes 9, a and b into slot 0 while context 0 inserts stripes 2 and
3 into slot 1, and the G run (`make VARIANT=g CASE=g_dual_sweep_resume_order
tb-check`, passed) the same with context 0 on stripes 1 to 4 in slot 1.
Each context takes back the slot that it released until context 1 has no
stripe left, after which context 0 takes both.

    540699 ns probe: sweep insert of context 1 into stripe slot 0, volume 1, stripe a
    657177 ns probe: sweep insert of context 1 into stripe slot 0, volume 1, stripe b
    670166 ns probe: sweep insert of context 0 into stripe slot 1, volume 0, stripe 3

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| `I` line | `dual_sweep_resume_order` with `I 0` in place of `I 1` | `FAIL: ... insert order: the first sweep insert after the I line of scenario line 66 is of context 1, not 0` |
| aborted-write check of `check.py` | ideal log of `dual_sweep_ecc_reread` with the aborted MWRITE moved to 1:40, and with the later store removed | both fail, `refmodel/tests/test_contexts.py` |
| resume after `S` | a resume after a halt with `S` for the other context | the model refuses the scenario |

## Not run

The cases were not run in Icarus, on the netlist or for coverage. The whole
CI (`make ci`) was not run.
