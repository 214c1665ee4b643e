# CI time

## 1 Where the time went

The CI run of commit 83d5428 (`.ci/run` from a clean clone, load average
about 30 on 15 cores) took 53 min 4 s and 13,195 s of user cpu. Its
figures, from the Verilator reports and the file times of its build folder,
are listed below.

| Stage | Figure |
|---|---|
| X testbench build | 1,046 s wall, 1,008 s of it in the C++ compile |
| G testbench build | 1,111 s wall |
| 62 X cases | 9,666 s cpu, 111 to 279 s each |
| 4 G cases | 642 s cpu, 144 to 181 s each |
| Planted-fault rows 6, 7, 8 and 10 | each past its 2,400 s limit |
| pack | about 6 min wall, the cipher_xts unit synthesis 128 s cpu |
| unit | about 7.5 min wall, the units one after the other |

Three things set the length. Every top-level build compiled one function of
50 MB (557,722 lines), in which Verilator had unrolled the bridge model's
loops over its 64 write slots. That one file took about 7 minutes of cpu, so
no build finished sooner, however many cores it had. Each row of
`make faults` that runs the top-level fault cases builds its own faulty
testbench, and the rows ran four at a time in table order, so rows 10 and 11
waited for rows 5 to 8, and every row ran all of its fault cases even after
the first had failed. The cases themselves hold most of the cpu, and every
one spends its first 1.75 ms of simulated time in link training and the
lock-table clear (262,144 words at 150 MHz) before its scenario starts,
about four fifths of a 2.2 ms case.

## 2 Changes

The changes and what each gained are listed below.

| Change | Effect |
|---|---|
| `--unroll-count 32` for the top-level testbench (`tb/tb.mk`) | X build 95 s wall and 149 s cpu with two compile jobs, against 457 s and 644 s, G build 68 s and 118 s, host_rw_sizes 7 % less cpu side by side |
| `make tb-fault-cases` stops at its first failing case (`--stop-at-failure`) | a caught row costs its build and one case |
| each top-level row led by the case that caught it (`tests/fault_leads.txt`, `--first`) | the lead runs alone, the other cases only if it passes |
| `make faults` checks every row at once, top-level rows first | no row waits for another |
| a row's time-out ends its whole session | no simulation outlives its row |
| six slowest X cases moved to `make tb-release`, run by `make release` | 1,444 s less cpu in CI |
| `make tb-fault-cases` allows 1,200 s of wall time a case, as `make tb-ci` does (900 s before) | a lead is not ended by the runner's time-out, which counts as a catch, under the load of a CI run |
| `make ci` lists its longest targets first, and `TB_JOBS` defaults to the core count | tb-ci, faults, tb-ci-g and pack start together under `make -j4` |

The loop limit changes how Verilator emits the testbench and not what it
simulates. Every case run on the new build wrote a log byte-identical to that
of the old one. host_rw_sizes ran on both binaries side by side. The other 22
were compared with the logs of the CI run of commit 83d5428, which has the
same RTL and testbench, or for two G cases with an earlier run of that RTL.

| Variant | Cases with identical logs |
|---|---|
| X | host_rw_sizes, clock_drift, key_reload_generation, reset_core, sweep_sram_reset, reset_media_tx_sweep_plain, sweep_full_ci, link_crc_replay, session_core_reset, sweep_ooo_ack, write_abort_ecc and the six cases of `make tb-release` |
| G | g_host_rw_sizes, g_tag_fail, g_nonce_limit, g_reset_core, g_sweep_read_timeout, g_media_loss_held_write_data |

The moved cases are murphi_sram_reset_during_clear, reset_media_tx_sweep,
sweep_read_timeout_twice, sched_send_host_loss, sched_grant_media_loss and
media_loss_lookup (`tests/release_cases.txt`). Each has a shorter relative
left in CI, and `make coverage` counts the cases of both lists.

## 3 Fault leads

The leads of rows 6, 8 and 10 were found by running each row alone with two
case jobs and the stop at the first failure. Row 7 keeps sweep_basic, one of
the two cases that caught it before. The figures below are those of the
`make faults` run of section 5, in which each lead caught its row alone.

| Row | Lead case | Failure | Cpu of the lead |
|---|---|---|---|
| 6 | sweep_basic | host model stop | 132 s |
| 7 | sweep_basic | protocol-error counter read at the end of the case | 179 s |
| 8 | host_rw_sizes | engine not ready after 4 ms | 261 s |
| 10 | host_rw_sizes | progress check at 5.78 ms | 337 s |
| 11 | none, a listed miss | every fault case passes | 823 s for all five |

## 4 Expected CI time

The expected time on a quiet 15-core machine comes from the cpu of each
stage below, shared out over the cores in the `make -j4` order of `make ci`.
Case cpu is that of the run of commit 83d5428 times a factor. The 21 cases
of that run that were run again on the new build took 0.86 to 1.18 of their
cpu there, 1.04 on average, because a case needs more cpu on a busier
machine (host_rw_sizes ran at a load average of 13, the others at 16). A CI
run keeps every core busy, so the factor is taken as 1.04, with 0.86 and
1.2 as its bounds. Each running process is given an equal share of the
cores, and a target of `make ci` starts when one of the four slots is free.

| Stage | Cpu at 1.04 (s) |
|---|---|
| X and G testbench builds | 270 |
| 56 X cases | 8,550 |
| 9 G cases | 1,660 |
| Planted faults, five top-level rows (builds, leads, row 11) | 2,480 |
| Planted faults, rows 1 to 5 | 200 |
| pack | 300 |
| unit and link-unit | 510 |
| test-flow, refmodel-test, lint, pins, docs-check, gcm-maps | 210 |

The total is about 14,200 s of cpu, 15.8 min on 15 cores with no core
idle. With the cores shared among the running targets, the X cases end
last, at 17.5 min (15.0 min at 0.86 and 19.8 min at 1.2), and the planted
faults end at about 11 min. The figure is an estimate, because no CI run was made on a
quiet machine.

## 5 Runs of this change

Every run below used at most two jobs, at `nice -n 10` on the machine
shared with place-and-route runs (load average 13 to 16 on 15 cores).

| Command | Result |
|---|---|
| `make FAULT_JOBS=1 FAULT_CASE_JOBS=1 TB_BUILD_JOBS=1 UNIT_JOBS=1 faults` | 9 planted faults caught, row 11 still missed as listed, 48 min 31 s one row at a time, 2,855 s cpu |
| `make TB_JOBS=1 tb-ci-g` | 9 G cases passed, 1,586 s of simulation cpu |
| `make TB_JOBS=1 tb-release` | 6 X cases passed, 1,468 s of simulation cpu |
| `run_cases.py` on eleven cases of `tests/ci_cases.txt` | passed, each log identical to the run of 83d5428 |
| unit, link-unit, test-flow, refmodel-test, lint, pins, docs-check, gcm-maps | all passed, 400, 113, 142, 48, 16, 4, 2 and 2 s wall |

The planted-fault rows of the top-level cases were each caught by their
lead case alone:

    fault 6: rtl/sched/host_transport.v:454 bit-swap
      caught by 'make tb-fault-cases' in 316 s
        sweep_basic    FAIL  132.4 s  132.1 s cpu  simulation exit 1: %Error: tb/host_model.v:73: Verilog $stop
    fault 8: rtl/sweep/lock_client.v:508 equal-swap
      caught by 'make tb-fault-cases' in 467 s
        host_rw_sizes  FAIL  261.3 s  260.5 s cpu  simulation exit 1: %Error: tb/tb_top.v:905: Verilog $stop
    fault 11: rtl/sweep/sweep_engine.v:922 named
      MISSED by 'make tb-fault-cases' in 1008 s

The stop at the first failure was seen on a fake testbench binary whose lead
case failed: the other three cases were reported not run and the runner
exited with status 1.

## 6 Not run or not checked

`make ci` was not run as a whole. Of the 56 X cases of `make tb-ci`, only the
eleven of section 2 were run on the new build, so 45 were not. `make pack`,
`make coverage`, `make rates` and `make sweep-full` were not run, and the
rate probe build, which takes the same loop limit, was not compared with the
old one. The time on a quiet 15-core machine is estimated, not measured, and
the pack figure is that of the run of commit 83d5428. Most of a case is
still the 1.75 ms bring-up, which only a change to the testbench could
shorten.

## Measured run with the two-context cases

`.ci/run` of commit a4bcded ran from a clean clone with an empty HOME on a
machine with nothing else running. It passed every check, 57 X, 9 G and 20
two-context cases and all 10 active planted faults, in 30 min 1 s of wall
time:

    ci: all checks passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 30:01.47

The four case runners each start one simulation per core, so up to about 40
simulations ran at once on 15 cores, and the longest case,
`g_sweep_read_timeout_twice`, took 651 s of wall time for 279 s of CPU. The
run of commit 99d112c before it failed after 9 minutes: `tb-ci-g` and
`tb-ctx2-g` each called a make of variant G, both built
`build/tb/verilator_g` at once, and the compiler crashed on a file that the
other build was writing. One target now builds each variant's testbench
ahead of the targets that share it.

## Release 1.2

`.ci/run` of commit cbf9a39 ran from a clean clone with an empty HOME. G
line coverage and the four-state runs of the release ran beside it for about
its first 15 minutes. It passed every check, 59 X, 10 G and 12 two-context
cases and all 10 active planted faults, in 25 min 13 s:

    ci: all checks passed
    real	25m13.107s
    user	275m1.663s

| Runner | Cases | Simulation CPU (s) |
|---|---|---|
| `tb-ci` | 59 | 8,011 |
| `tb-ci-g` | 10 | 2,202 |
| `tb-ctx2` | 10 | 1,631 |
| `tb-ctx2-g` | 2 | 547 |

Against the run of commit a4bcded the testbench is compiled with -O2 in place
of -Os (sweep_basic took 160 s of CPU against 200 s with the same log), and
eight G two-context cases whose X forms run in CI moved to `make
tb-ctx2-release`; three new key-slot cases joined. The longest case,
`dual_sweep_disruptions`, took 685 s of wall time. The run stays above the
twenty minutes that CI aims at (README known issue 21).

`.ci/run` of commit 3c5bd82, whose changes against cbf9a39 are documents and
the netlist simulator's build flags outside CI, ran again from a clean clone
with an empty HOME on the otherwise idle machine and passed every check in
25 min 18 s (`tb-ci` 8,886 s, `tb-ci-g` 2,537 s, `tb-ctx2` 1,859 s,
`tb-ctx2-g` 598 s of simulation CPU), so the checks beside the first run did
not set its length.
