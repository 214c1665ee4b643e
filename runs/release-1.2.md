# Release 1.2

Release 1.2 adds the second concurrent sweep context. Its sweep engine is
the RTL of commit 00c7f30 (`rtl/sweep/sweep_engine.v`, `CONTEXTS` = 2 by
default), with the timing rework of `runs/sweep-contexts.md`; commit
cbf9a39 moves two declarations for Icarus only and leaves the unit netlist
byte-identical. Every other shell unit and the ciphers are those of
release 1.1. The sweep engine and the lock client are placed again inside
their regions of `flow/regions.tbl`, and every other shell and glue cell
keeps its site of `constraints/shell_placement.tbl` (commit 83d5428).

The release targets ran from clean clones with new build folders and an
empty HOME, beside one another on one 15-core machine (load average 15 to
20):

| Part | Clone of commit | Command |
|---|---|---|
| place and route | 633df49 | `make -k -j8 release-flow` |
| simulation checks | db323ec | `make tb-build-x tb-build-g`, then `make -k TB_JOBS=<n> <target>` for each release check, several at once |
| four-state runs | cbf9a39 | `make -k four-state-x four-state-g` |
| netlist smoke test | 4b9fe2b (G), 9820dc1 (X) | `make -k VARIANT=<v> netlist-smoke` |

The RTL of these commits is the same for every tool but Icarus, which
the first four-state attempt stopped on (below). The checks ran target by
target, not as one `make release`, so that the long single-thread cases
started first beside the place-and-route runs.

## Place and route

X met every clock, setup and hold, on all four seeds, and G on seeds 1, 2
and 4, with every kept shell and glue cell on its committed site, the sweep
engine and the lock client inside their regions, and a bitstream packed for
each of those seeds. The seed reports of the run (`make -k -j8
release-flow`, clone of 633df49):

    Seed  qspi    core   sram   host_rx_word  host_tx_word  media_rx_word  media_tx_word  Worst hold  Maps check                                                             Bitstream  Verdict
    1     14.243  0.739  2.404  1.360         1.469         1.682          1.556          0.408       0 moved, 0 absent, sweep again 0 outside, lock_client again 0 outside  1,540,800  met
    2     14.140  0.786  1.777  1.226         1.556         1.699          1.590          0.408       0 moved, 0 absent, sweep again 0 outside, lock_client again 0 outside  1,541,039  met
    3     14.134  0.458  2.263  1.094         1.476         1.647          1.590          0.408       0 moved, 0 absent, sweep again 0 outside, lock_client again 0 outside  1,541,497  met
    4     14.239  0.808  2.562  1.347         1.423         1.610          1.590          0.408       0 moved, 0 absent, sweep again 0 outside, lock_client again 0 outside  1,541,208  met
    seed_report: variant x passes: committed seed 1 and seeds 2 3 4 meet every clock, setup and hold

    Seed  qspi    core   sram   host_rx_word  host_tx_word  media_rx_word  media_tx_word  Worst hold  Maps check                                                             Bitstream  Verdict
    1     14.208  0.760  2.174  1.368         1.404         1.640          1.590          0.408       0 moved, 0 absent, sweep again 0 outside, lock_client again 0 outside  1,752,417  met
    2     14.100  0.741  2.323  1.126         1.272         1.681          1.590          0.408       0 moved, 0 absent, sweep again 0 outside, lock_client again 0 outside  1,751,403  met
    3     -       -      -      -             -             -              -              -           0 moved, 0 absent, sweep again 1 outside, lock_client again 0 outside  none       NOT MET
    4     14.275  0.787  2.391  1.105         1.476         1.764          1.590          0.408       0 moved, 0 absent, sweep again 0 outside, lock_client again 0 outside  1,753,199  met
    seed_report: variant g passes: committed seed 1 and seeds 2 4 meet every clock, setup and hold

Setup and hold slacks are in ns. X reached 93.87 to 97.06 MHz on the core
clock and G 96.43 to 96.86 on its reported seeds. On G seed 3 one sweep LUT
was placed outside its region (run 13 of `runs/pnr-g.md`), so the maps check
failed the seed before its report and bitstream, although nextpnr's own
figures met every clock. The worst core path of every reported seed is the
scheduler's slot-bound answer into the key store, as in release 1.1.

The replaced regions hold the two units as below (seed 1 of each variant):

| Region | Variant | Free LUT sites | LUTs | Fill | FFs | FF fill |
|---|---|---|---|---|---|---|
| sweep | X | 5,217 | 4,178 | 80.1 % | 1,553 | 27.0 % |
| sweep | G | 5,211 | 4,178 | 80.2 % | 1,553 | 27.1 % |
| lock_client | X and G | 1,110 | 1,099 | 99.0 % | 616 | 55.7 % |

The map hashes of the kept units are equal on every seed of a variant, equal
to those of release 1.1 and, for every unit that the variant holds whole, to
those of the placement file. The budget script passed on seed 1 of each
variant with every clock crossing within its bound and the SRAM margins of
release 1.1 (0.428 ns write setup at the SRAM, 0.435 ns read setup at the
FPGA). The region check (`make flow-regions`) passed. The run took 146
minutes, most of it the routing of G.

## Simulation checks

Every rate case of both variants met its rates, and the model check passed
on each. The figures come from `scripts/rate_check.py` on each log.

| Case | Writes (Gb/s) | Reads (Gb/s) | Sweep (Gb/s) | Result |
|---|---|---|---|---|
| rate_host_3g6 | 4.04 | 4.06 | - | met |
| rate_host_3g6_limits | 4.04 | 4.06 | - | met |
| rate_host_3g6_1s | 4.05 | 3.95 | - | met |
| rate_host_3g6_1s_limits | 3.65 | 3.62 | - | met |
| rate_mixed | 2.01 | 2.01 | 1.84 | met |
| rate_mixed_limits | 2.01 | 2.02 | 1.98 | met |
| g_rate_host_3g6 | 3.75 | 3.80 | - | met |
| g_rate_host_3g6_limits | 3.75 | 3.80 | - | met |
| g_rate_host_3g6_1s | 3.76 | 3.81 | - | met |
| g_rate_host_3g6_1s_limits | 3.76 | 3.81 | - | met |
| g_rate_mixed | 2.01 | 2.01 | 1.72 | met |
| g_rate_mixed_limits | 2.01 | 2.01 | 1.62 | met |

The host rates are those of the two-way phase, writes beside reads and
reads beside writes, and for the mixed cases the host rates beside the
sweep. `rate_host_3g6` gives the figures of release 1.1 in both variants.

The two-context rate cases offer 2.0 Gb/s of host traffic each way on volume
2 while both contexts sweep 128 sectors each. `_limits` holds the media
latencies at the limits of Specification 8.6.

| Case | Context 0 | Context 1 | Together | Host writes | Host reads | Result |
|---|---|---|---|---|---|---|
| dual_rate_mixed | 1.15 | 0.91 | 1.73 | 2.09 | 2.12 | met |
| dual_rate_mixed_limits | 0.97 | 0.92 | 1.73 | 2.13 | 2.15 | met |
| dual_rate_aimed | - | 0.74 | - | 2.05 | 2.10 | met |
| g_dual_rate_mixed | 1.07 | 0.87 | 1.66 | 2.24 | 2.27 | met |
| g_dual_rate_mixed_limits | 0.95 | 0.80 | 1.48 | 2.28 | 2.31 | met |
| g_dual_rate_aimed | - | 0.72 | - | 2.11 | 2.25 | met |

The targets are 0.5 Gb/s for each context, 1.2 Gb/s together and 2.0 Gb/s
each way for the host. In the aimed cases the host writes go to context 0's
stripes and only context 1's share is measured.

| Check | Result |
|---|---|
| `make sweep-full` (X) | PASS, 397 commands, 40 register reads, 1,024 media sectors, 1,797 s of CPU |
| `make sweep-full` (G) | PASS, 397 commands, 40 register reads, 1,024 media sectors, 2,026 s |
| `make tb-ctx2-release` (X) | `dual_sweep_full` PASS (406 commands, 1,024 media sectors, 2,082 s) and the three rate cases above |
| `make tb-ctx2-release` (G) | `g_dual_sweep_full` PASS (406 commands, 1,024 media sectors, 2,320 s), the three rate cases above and the eight G two-context cases kept out of CI, all 12 passing |
| `make tb-release` (X) | the six long X cases, all passing, 1,377 s |
| `make coverage` (X) | 97.1 % of 5,135 RTL lines over 63 cases (limit 90 %), sweep engine 98.4 %, lock client 99.0 % |
| `make coverage` (G) | 98.9 % of the G cipher's 563 lines over 9 cases (limit 90 %) |
| `make four-state` (X and G) | PASS in both, 54,801 samples after reset without an unknown control output (clone of cbf9a39) |
| `make netlist-smoke` (X) | DP16KD model check PASS (199,999 compares, no mismatch), `host_rw_sizes` PASS on the X netlist (24 commands, 40 media sectors, 533 s of CPU), clone of 9820dc1 |
| `make netlist-smoke` (G) | DP16KD model check PASS, `g_host_rw_sizes` PASS on the G netlist (685 s), clone of 4b9fe2b with the build flags of 9820dc1 given on the command line |

The coverage cases are the CI and release lists of the variant, so the
two-context cases are not among them.

## Listed misses and what was not run

No case is a listed miss. The first four-state attempt (clone of db323ec)
stopped in Icarus elaboration on `end_copy` and `volume_copy`, used in the
sweep engine before their declaration; commit cbf9a39 declares them ahead
for Icarus only, and the four-state runs above come from its clone. The
netlist simulator did not build at Verilator's `-Os` in time: a trial build
of X with the loop limit was still compiling three of its four fast-path C++
files after 70 minutes and was stopped. Built at `-O0`, X took 464 s to
build but `host_rw_sizes` ran into the 1,800 s time-out. At `-O1` with the
start-up code at `-O0` (commit 9820dc1) G built in 674 s and X in 555 s, and
both smoke cases passed. `make release` did not run as one command.
