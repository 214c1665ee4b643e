# Planted faults

The table `tests/planted_faults.tsv` was drawn by `scripts/planted_faults.py`
and committed before its first run. Each fault is applied to a copy of the
tree and its named check must fail.

| Id | Line | Operator | Check | First run | After the fix |
|---|---|---|---|---|---|
| 1 | `rtl/cipher_xts/xts_lane.v`, pop condition | logic-swap | `make unit-cipher_xts` | caught | caught |
| 2 | `rtl/staging/sector_staging.v`, `BANKS = 12` | constant-step | `make unit-sector_staging` | missed | caught |
| 3 | `rtl/keystore/key_store.v`, `ADDR_GENERATION` | hex-flip | `make unit-key_store` | caught | caught |
| 4 | `constraints/khardung.lpf`, oscillator frequency | frequency-halve | `make pins` | caught | caught |
| 5 | `rtl/link/link_rx.v`, `sync_lost` cleared on reset | bit-swap | `make link-unit` | caught | caught in CI of 2fb4fd9 |

Fault 2 widened staging to 13 banks. It changes only what slot numbers 24
and 25 do, which neither the specification nor any test stated, so it was
not an equivalent fault but a gap. The specification now says that slot
numbers 24 to 31 hold nothing, and `tests/unit/sector_staging/slot_range_tb.v`
checks it. The second run caught all four faults, and so did the CI run of
commit 5f887aa.

Fault 5 was drawn with seed 26 from the link endpoint's receive block, RX
FIFO and TX buffer, committed at a4b2f05, and caught on its first run
(`planted_faults.py run --only 3,4,5`, since a run needs three faults): the
endpoint testbench stops at its link-state check. The scheduler,
transports, sweep engine and lock client have no planted fault yet.

## Control units

Rows 6 to 9 were drawn with seed 61, one from each of the host transport,
the sweep engine, the lock client and the command scheduler, and committed
before they were run (680b9a0 for rows 6 to 8, the scheduler row after its
link-loss fixes were merged). Their check, `make tb-fault-cases`, builds the
top-level testbench and runs four short cases (`tests/fault_cases.txt`:
host_rw_sizes, sweep_basic, sweep_link_loss, reset_host_tx), each checked by
the model. The runner now takes `--jobs`, and CI runs the faults four at a
time.

| Id | Line | Operator | First run | After the fix |
|---|---|---|---|---|
| 6 | `rtl/sched/host_transport.v`, packer input valid | bit-swap | caught, 536 s | |
| 7 | `rtl/sweep/sweep_engine.v`, `protocol_error` cleared each cycle | bit-swap | missed, 558 s | caught, 442 s |
| 8 | `rtl/sweep/lock_client.v`, `read_quiet` condition | equal-swap | caught, 697 s | |
| 9 | `rtl/sched/command_scheduler.v`, entry mask of `open_bits` | hex-flip | missed, 643 s; equivalent | kept, not run |
| 10 | `rtl/sched/command_scheduler.v`, pop of the lock-answer head | logic-swap | caught in the CI run of df3ff4a | |

Fault 7 holds the sweep engine's protocol-error pulse high, which only adds
to counter 11, and no case read that counter, because the reference model
left every counter unchecked. It was a gap, not an equivalent fault. The
model now predicts zero for both protocol-error counters in a run without a
reset, link loss or block error, and host_rw_sizes and sweep_basic read them
at their end (commit aaccf04). Both cases passed on the unfaulted design,
and the fault was then caught (`planted_faults.py run --only 4,6,7`).

Fault 9 turned the entry mask 8'hFF into 8'hFE. The mask is written only by
the ENTER action, which leaves the command in LOOKING, and every later
action of the entry writes `open_bits` again before the command can reach
ACTIVE. The write-data and read-data queries read `open_bits` only for an
entry in ACTIVE, so the entry mask is never read and the fault is
equivalent. It stays in the table as equivalent, and row 10 was drawn in the
same file with seed 62.

A local CI run of commit 96fabfa from a clean checkout failed on fault 8,
which its check caught in 697 s alone but which ran into the runner's
time-out of 900 s with the CI stages and four place-and-route seeds beside
it. A time-out is never counted as caught, so the faults target now gives
each check 2,400 s.

The local CI run of commit df3ff4a from a clean checkout caught all nine
active faults, the control-unit rows in 443 to 640 s each.

## Slot ownership and progress checks

The staging slot checker followed the sweep engine's own owned flags, so it
passed fault B of the record Media TX Reset That Stopped Media Traffic: the
stripe recovery freed the slot of a sector whose encrypt request was still
pending, the pending write then read that slot and freed it a second time
after the slot had been granted to another sector. The checker now keeps an
owner for each slot from the host reservations and sweep grants, resolves
every free against that owner, checks each staging write and read, each
accepted media read frame, each encrypt job and each sweep write frame end
against it, and treats a slot's data as owed from the first read of a sector
to the read of its word 255 (Specification, section A.4). A progress check
beside it fails a case whose host command or sweep stripe stands still for
4 ms with both links up.

Row 11 is fault B of that record, planted again by `planted_faults.py name`
at the line of its fix in commit a2eae04 (`sweep_engine.v`, line 824, the
recovery term of `slot_done` without its exception for a pending encrypt
request). The other half of the fix, the sector state at line 923, is left
in place, so the sector keeps PLAIN and its write is issued from the freed
slot. The row was committed at 24f457b before its first run, and
`reset_media_tx_sweep_plain`, the case that found the fault, was added to
`tests/fault_cases.txt`.

| Id | Line | Operator | Check | First run |
|---|---|---|---|---|
| 11 | `rtl/sweep/sweep_engine.v`, recovery free of `slot_done` | named | `make tb-fault-cases` | caught, 772 s |

The first run was `planted_faults.py run --only 3,4,11 --jobs 1` on the tree
of commit 24f457b with the frame unpacker change of 35844b4, pinned to three
cores. The runner keeps only the last lines of the check, so the failing case
was run again in a copy with the same fault, once with the new checker and
once with the checker of b08458c, both with the progress check in place.

    # new checker, +timeout_ns=5000000 as in make tb-fault-cases
    2486222 ns media partner: link down with 8 blocks unacknowledged, dropped
    FAIL: 2644977 ns: slot owner check: sweep write job on a slot that its sector does not own, slot 20

    # checker of b08458c, +timeout_ns=10000000
    2486222 ns media partner: link down with 8 blocks unacknowledged, dropped
    6993900 ns FAIL: progress check: sweep stripe 1 (LBA 8 to f, watermark 8) has not moved for 4000100 ns with both links up

The new checker stops the run at the moment in the record when the encrypt
job for LBA 2 was accepted from slot 20, which the recovery had freed. The
old checker stays silent through the whole run. Under the 5 ms run time-out
of `make tb-fault-cases` that run ends by the time-out, and with the longer
limit the progress check names the stalled stripe.

| Run | Slot checker | Ends by |
|---|---|---|
| fault B, `reset_media_tx_sweep_plain` | b08458c | progress check at 6.99 ms (run time-out at 5 ms under the CI limit) |
| fault B, `reset_media_tx_sweep_plain` | this change | slot owner check at 2.64 ms |

The progress check was also seen to fail on the unfaulted design with a bound
below the latency of a host command.

    build/tb/verilator_x/tb_top +scenario=tests/cases/host_rw_sizes.scn +log=... +progress_ns=20000 +timeout_ns=5000000
    1800700 ns FAIL: progress check: host command tag 0 (LBA 1, 1 sectors) not complete after 20100 ns with both links up

Neither new check has been seen to fail on its own the way fault C would
make it. Fault C stops host reads as well as the sweep, so the progress check
would name the first waiting command tag or stripe. Under the 5 ms run
time-out of `make tb-ci`, a stall that begins more than 1 ms after the links
come up reaches the run time-out before the progress bound.

Every CI case was run with both checks on, on the tree of commit ce25f39
(testbench of 3e49b8e, RTL with the frame unpacker change of 35844b4).
`make TB_JOBS=3 tb-ci` passed all 51 X cases in 77 min of wall time, sharing
three cores with the G run and the out-of-context runs, and `make tb-ci-g`
passed all 4 G cases. Neither check failed a case, so no case needs a longer
progress bound. `make faults` as a whole was not run with the new checks, and
rows 6 to 10 were not run again.

## Row 11 on the release RTL

The sweep read time limit rewrote the line of row 11: the recovery term now
ends in `||` and is followed by a term for timed-out slots, at line 922. The
named faulty text of the row still ended in `;`, so the planted copy no
longer built, and `make faults` of commit 83d5428 reported the row caught in
0 s by the Verilator build error. That is not a catch. The row now carries
the rewritten line and the same fault, the recovery term without its test
of a pending encrypt request:

    (recover[slot_stripe[q]] && !(se_valid && se_entry == slot_entry)) ||
    recover[slot_stripe[q]] ||

Its run on the release RTL (`planted_faults.py run --only 3,4,11`) ended
with the row missed: every fault case passed with the fault planted
(`MISSED by 'make tb-fault-cases' in 1020 s`). On this RTL the fault no
longer reaches the checks in the fault cases, which the sweep read time
limit and the aborted-write rule changed in timing. Whether it is still
reachable was not found. The row is therefore a listed miss (state
`missed`): `make faults` runs it and fails if it is ever caught, as a
listed miss of the top-level cases does, and it no longer counts among the
caught faults. The rule was seen to fail once on a caught row listed as
missed (`planted faults not caught: 4 (listed as missed, now caught)`). In
the CI run of commit 83d5428 rows 6, 7, 8 and 10 ran past their 2,400 s
limit on a machine at a load average of about 30 and count as missed
there. Rows 1 to 5 were caught.

## Row 11 caught again

### Cause

Fault B needs a sweep encrypt request that is still waiting when the media
link is lost, so that the recovery of its stripe frees the slot under it.
On the release RTL that never happens in `reset_media_tx_sweep_plain`. The
case was run with row 11 planted in a copy of commit c79204b and a probe
module beside the checkers (a private build, not committed), which printed
the sweep engine's read results, encrypt jobs, grants, recoveries and the
sector states. LBA 2, the sector that once waited, had its job taken 89 ns
after its read result and 1.8 us before the link loss, and every sweep
encrypt job of the case was taken 89 ns after its read result. No request
was waiting at the loss, so the faulty term freed nothing that the correct
one keeps, and the run was the same as on the unfaulted RTL (times in ps,
sector states from LBA 7 down to LBA 0 as in the record Media TX Reset That
Stopped Media Traffic).

    probe 2483399000: read result entry 2 slot 2 kind 0 current 1
    probe 2483488000: encrypt job entry 2 slot 20 refused 0
    2485255 ns probe: media link lost 2650 cycles after the last WRITE_GRANT ...
    probe 2485255000: link lost se_valid 0 se_entry 2 st0 23333556 st1 22222222 owned 111111 rec 00

The case therefore no longer reaches the window, because the timing moved.
The read time limit does not hide the fault (no slot timed out in the
probed run), and the checker still sees it once the window is reached.

### Fix

A case now forces the window. `reset_media_tx_encrypt_wait` runs a sweep
of LBAs 0 to 1F beside four 8-sector host writes with `+media_stall=60` on
its case-list line, so the media partner's frozen credits fill the lane's
job queues and a sweep encrypt request waits for microseconds. A new `A`
event, `encrypt`, is counted when a sweep encrypt request has waited 32
core cycles without the scheduler taking it up, and the media TX reset is
started at that moment. A new probe line reports when the link loss finds
the request still waiting. The case was added to `tests/ci_cases.txt` and
`tests/fault_cases.txt`.

The slot checker also gained a hold that does not follow the engine's
flags. A slot named by a waiting sweep encrypt request, or by an accepted
sweep job whose write frame has not ended, may not be reserved, granted or
named by an accepted media read frame header (Specification, appendix A.4).
A free that the engine makes under such a request is then seen when the
slot is given out again.

### Runs

The new case on the unfaulted RTL (binary of commit 26aa337) reached the
window and passed.

    1854332 ns scenario: media_tx reset for 2000 ns
    1854388 ns probe: media link lost with the sweep encrypt request of slot 21 waiting
    PASS reset_media_tx_encrypt_wait: 12 commands, 29 register reads, 38 media sectors

With row 11 planted (the probe build above, an earlier form of the `encrypt`
event and the same plusarg), the recovery ran with the request of LBA 3
waiting, and the checker stopped the run when the scheduler took the job
from the freed slot.

    probe 1863066000: recover 10 se_valid 1 se_entry 3 se_slot 21 st0 33314577 ...
    probe 1863066000: WINDOW recovery with encrypt request pending for entry 3
    probe 2013721000: encrypt job entry 3 slot 21 refused 0
    FAIL: 2013721 ns: slot owner check: sweep write job on a slot that its sector does not own, slot 21

Row 11 is an active row again. `planted_faults.py run --only 3,4,11
--jobs 1 --timeout 2400` on the tree of commit 26aa337 with row 11 set to
active caught all three rows. It ran under `nice -n 10`, pinned to one core
of the loaded machine, so the time is longer than on two free cores.

    fault 11: rtl/sweep/sweep_engine.v:922 named
      caught by 'make tb-fault-cases' in 2063 s
        unexpected results: reset_media_tx_encrypt_wait
    3 planted faults caught

Only `reset_media_tx_encrypt_wait` failed with the fault planted. The other
five fault cases passed, as they did before. The runner keeps only the last
lines, so the case was run again on a copy of commit d78a99a with row 11
planted, and the check that stops it is the job check, not the new hold.

    1854388 ns probe: media link lost with the sweep encrypt request of slot 21 waiting
    FAIL: 2013721 ns: slot owner check: sweep write job on a slot that its sector does not own, slot 21

The hold would fail the run at the next grant of slot 21, but that run
ends first, so the hold has not been seen to fail on its own.

| Run | Row 11 |
|---|---|
| `make faults` of commit 83d5428 | reported caught, by a build error of the stale faulty text |
| `planted_faults.py run --only 3,4,11`, release RTL, old fault cases | missed, 1020 s |
| the same, commit 26aa337 with row 11 active | caught in 2063 s by `reset_media_tx_encrypt_wait` |

### Not run

The new hold was run on the unfaulted RTL only in these CI cases, each
passing its model check: X `reset_media_tx_encrypt_wait`,
`reset_media_tx_sweep_plain`, `reset_media_tx_sweep` and `sweep_link_loss`,
and G `g_sweep_read_timeout`, `g_media_loss_held_write_data`, `g_reset_core`,
`g_sweep_refused_resume` and `g_sweep_start_record_reset`. The other CI
cases of both variants, `make tb-ci`, `make tb-ci-g` and `make faults` as a
whole were not run with it. Rows 6, 7, 8 and 10 were not timed on the
release RTL.
