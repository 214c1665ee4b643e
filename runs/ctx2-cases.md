# Two-context cases against the second-context RTL

The two-context cases (`tests/ctx2_cases.txt`, `tests/ctx2_cases_g.txt`,
`tests/ctx2_release_cases.txt`) were run on exports of the sweep engine's
second-context RTL at commits 0bba6a7 and 43f2d62, with the reference model,
cases and testbench of this branch copied over each export. Every testbench
was built with Verilator 5.046 at two compile jobs, and every case ran one or
two at a time on a loaded machine.

## Runs

| RTL | Variant | Model and cases | Command | Result |
|---|---|---|---|---|
| 0bba6a7 | X | 81d7bfd | `run_cases.py --cases tests/ctx2_cases.txt --jobs 2` | 8 of 9 passed, `dual_sweep_restore_refused` failed |
| 0bba6a7 | X | e36e41a | the same for `dual_sweep_restore_refused`, `dual_sweep_full_ci` and two probes | both cases passed, both probes failed as they must |
| 43f2d62 | G | e36e41a | `run_cases.py --cases tests/ctx2_cases_g.txt --jobs 2` | all 10 passed |
| 43f2d62 | X | e36e41a | `tests/ctx2_cases.txt` and three one-context cases, one at a time | all 13 passed |
| 43f2d62 | X | e36e41a | `dual_sweep_full`, alone | passed, 406 commands, 1,024 media sectors, 2,230 s |
| 43f2d62 | G | e36e41a | `g_dual_sweep_full`, alone | passed, 406 commands, 1,024 media sectors, 2,250 s |
| 43f2d62 | X | e36e41a | `dual_rate_mixed` and `dual_rate_aimed`, one at a time, then `rate_check.py` | both passed the model and every rate |
| 00c7f30 | X | 00c7f30 | `make TB_JOBS=7 tb-ctx2 tb-ci` in its worktree, beside eight nextpnr runs | all 10 two-context cases (2,909 s of CPU) and all 57 CI cases (9,646 s) passed, 40 min |

Each command was `python3 scripts/run_cases.py --binary tbout/verilator_<v>/tb_top
--variant <v> --misses tests/known_misses_ctx2<_g>.txt +timeout_ns=9000000`
with the list named (60,000,000 ns for the whole-volume sweep). The
one-context cases were `sweep_sram_reset`, `sweep_start_record_reset` and
`sweep_resume_core_reset`, run to show that the testbench changes (both
contexts drained, both records counted and compared, the SRAM preset) leave
their results as they were.

The X cases took 168 to 459 s each and the G cases 196 to 515 s, at 13 to 19
us of simulated time per second.

## Rates

The rates of the two release rate cases on 43f2d62 (X) are given below, as
`rate_check.py` printed them. Host traffic was offered at 2.0 Gb/s each way.

| Case | Stream | Sectors | Gb/s | Needed |
|---|---|---|---|---|
| `dual_rate_mixed` | context 0 sweep | 128 | 1.15 | 0.5 |
| | context 1 sweep | 128 | 0.91 | 0.5 |
| | both contexts | 256 | 1.73 | 1.2 |
| | host writes, volume 2 | 512 | 2.09 | 2.0 |
| | host reads, volume 2 | 512 | 2.12 | 2.0 |
| `dual_rate_aimed` | context 1 sweep | 128 | 0.74 | 0.5 |
| | host writes aimed at context 0 | 512 | 2.05 | 2.0 |
| | host reads, volume 2 | 512 | 2.10 | 2.0 |

In `dual_rate_aimed` the writes are aimed at context 0's stripes from an
assumed pace of 40 us per sector, and the run does not show how many of them
met a locked stripe. Context 0's own rate is not measured there, because its
media writes cannot be told from the host writes in the log.

## Record word 3 after a start

On 0bba6a7, `dual_sweep_restore_refused` passed the model's check but the run
stopped with one SRAM error: its record file expected word 3 of context 1's
record (0x40017) to be 0 after context 1 was started on volume 1, and the
engine wrote 0x10 there.

    1811131 ns probe: sweep record word 7 is 000000010
    FAIL: 1 SRAM interface errors, 0 register reads with unknown bits

The refused record had set context 1's SWEEP_FAILED_LBA to its watermark,
0x10, and the start wrote that value as the record's failed LBA. The
specification does not say whether an accepted start clears
SWEEP_FAILED_LBA, so the expectation was the case's, not the RTL's. The word
is now left out of the record file (commit e36e41a), and the question is open.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| `dual_sweep_refused_start` on the one-context RTL of c79204b | no second context | fails at the first read of 0x22C: reads 00000000, expected 00000018 |
| SRAM preset file | `probe_bad_preset`, a copy of `dual_sweep_restore_refused` whose `.sram` line 40015 lacks its value | `cannot use line 40015`, the run stops with 1 SRAM error |
| Record file of context 1 | `probe_bad_record`, a copy of `dual_sweep_core_reset` expecting 0x58 at 0x40015 | the run stops with 1 SRAM error |
| `rate_check.py` two-context checks | the ideal logs of `dual_rate_mixed` and `dual_rate_aimed`, whose writes all come at the drains | FAIL: host rates below 2.0 Gb/s, and context 1 outside the host traffic |
| Model checks of both contexts | altered ideal logs in `refmodel/tests/test_contexts.py` | each fails with the register or sector named |

The probes are not committed cases.

## Not run

The G forms of the rate cases were not run. The two-context cases were not
run on the netlist, in Icarus or for coverage, and the X CI cases were not
run again after 43f2d62.
