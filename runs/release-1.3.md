# Release 1.3

Release 1.3 is the implementation of the port mends: the RTL of commit
fc5de8c, unchanged up to commit b72b28d, whose defects and cases are in
`runs/sweep-share-cases.md`, `runs/reset-port-cases.md`,
`runs/scheduler-issue-clear-query.md` and `runs/sweep-contexts.md`. The link
endpoints' netlists changed with the forwarded-clock fix, so the shell was
placed again by a reference run of G and committed (run 14 of
`runs/pnr-g.md`, `runs/shell-placement.md`), and both variants were placed
with every shell and glue cell on its committed site.

The release targets ran in checkouts of the named commits with empty build
folders, beside one another on one 15-core machine (load average 12 to 20):

| Part | Checkout of commit | Command |
|---|---|---|
| place and route | 353418f | `make -k -j8 release-flow` |
| simulation checks | b72b28d | `make -k -j3 TB_JOBS=4 RATE_JOBS=4 COVERAGE_JOBS=4 release-checks` |
| netlist smoke test | 34df44e | `make -k -j2 netlist-smoke-x netlist-smoke-g` |
| G counter proofs | b72b28d | `make formal-cipher_gcm` |

The RTL is the same in all four commits. 353418f adds the placement file and
flow changes to b72b28d, and 34df44e adds documents and a testbench line that
only the netlist build reads (below).

## Place and route

X met every clock, setup and hold, on all four seeds, and G on seeds 1 to 3,
each with a bitstream, 0 kept cells moved and 0 absent. The seed reports:

    Seed  qspi    core   sram   host_rx_word  host_tx_word  media_rx_word  media_tx_word  Worst hold  Maps check         Bitstream  Verdict
    1     13.850  1.365  2.362  1.865         1.400         1.845          1.280          0.408       0 moved, 0 absent  1,576,817  met
    2     13.851  1.299  2.488  1.695         1.436         1.854          1.280          0.408       0 moved, 0 absent  1,584,858  met
    3     13.830  1.198  2.120  1.694         1.509         1.913          1.280          0.408       0 moved, 0 absent  1,578,289  met
    4     13.850  1.344  2.281  1.779         1.507         1.653          1.280          0.408       0 moved, 0 absent  1,584,770  met
    seed_report: variant x passes: committed seed 1 and seeds 2 3 4 meet every clock, setup and hold

    Seed  qspi    core   sram   host_rx_word  host_tx_word  media_rx_word  media_tx_word  Worst hold  Maps check         Bitstream  Verdict
    1     13.808  1.323  2.286  1.900         1.436         1.829          1.222          0.408       0 moved, 0 absent  1,790,769  met
    2     13.882  1.198  2.336  1.853         1.482         1.992          1.298          0.408       0 moved, 0 absent  1,789,694  met
    3     13.882  1.083  2.411  1.631         1.383         1.788          1.280          0.408       0 moved, 0 absent  1,787,917  met
    4     -       -      -      -             -             -              -              -           none               none       NOT MET
    seed_report: variant g passes: committed seed 1 and seeds 2 3 meet every clock, setup and hold

Setup and hold slacks are in ns. X reached 100.88 to 102.61 MHz on the core
clock and G 99.72 to 102.16, against 90. The worst core path of every seed
of both variants is the shell path of the reference, from the host
transport's read request slot into a staging bank RAM (9.75 to 10.03 ns, 7.6 to
7.9 ns of it routing). X takes 68,183 TRELLIS_COMB (81.5 %) and 108 DP16KD,
G 74,871 (89.5 %) and 152. G routing took 5,184 to 6,492 s of router1 per
seed and X 1,012 to 1,472 s.

The map hash of every shell unit and the glue is equal on every seed of a
variant. In G each equals the placement file's; in X those of the units that
X holds whole do, and the scheduler, media transport and glue differ by the
1,141 cells that only G holds.

The budget script passed on seed 1 of each variant, with the SRAM margins of
release 1.2 (0.428 ns write setup at the SRAM, 0.435 ns read setup at the
FPGA), every clock crossing within its bound of `flow/crossings.tbl`, and no
path on the two optional credit rows. The region check (`make
flow-regions`) passed.

G seed 4 still had 3,700 to 6,100 arcs to route after 8,299 s of router1,
falling by about 25 a minute, and was stopped so that the release could be
reported; the seed report counts it as not met (run 15 of `runs/pnr-g.md`).

## Simulation checks

The rates come from `scripts/rate_check.py` on each log, and every log
passed the model check.

| Case | X writes | X reads | X sweep | G writes | G reads | G sweep |
|---|---|---|---|---|---|---|
| rate_host_3g6 | 4.04 | 4.05 | - | 3.76 | 3.80 | - |
| rate_host_3g6_limits | 3.97 | 4.05 | - | 3.76 | 3.80 | - |
| rate_host_3g6_1s | 4.05 | 3.94 | - | 3.72 | 3.74 | - |
| rate_host_3g6_1s_limits | **3.58** | **3.57** | - | 3.76 | 3.81 | - |
| rate_mixed | 2.01 | 2.01 | 1.87 | 2.01 | 2.01 | 1.67 |
| rate_mixed_limits | 2.01 | 2.02 | 1.97 | 2.01 | 2.01 | 1.66 |
| rate_sweep_share | 2.08 | 2.00 | 1.80 | 2.00 | 2.17 | 1.59 |
| rate_depth_3 | 4.10 | 4.02 | - | 3.76 | 3.75 | - |
| rate_depth_3_limits | 3.98 | 3.71 | - | 3.76 | **3.56** | - |
| rate_depth_4 to 8 | 4.09 to 4.11 | 4.02 to 4.03 | - | 3.75 to 3.78 | 3.75 to 3.76 | - |
| rate_depth_4 to 8, limits | 4.05 to 4.09 | 4.06 | - | 3.76 | 3.75 to 3.76 | - |

The G cases carry the prefix `g_`. Host rates are those of the two-way
phase, or beside the sweep, or at the named queue depth; the targets are
3.6 Gb/s each way, and 2.0 each way beside a sweep of 1.2. Three rates miss
3.6 Gb/s (bold): `rate_host_3g6_1s_limits` in X both ways and
`g_rate_depth_3_limits` reads, as on the RTL of fc5de8c (README, known
issue 34). `g_rate_sweep_share` passes with the offer placed from the log's
START line.

| Case | Context 0 | Context 1 | Together | Host writes | Host reads | Result |
|---|---|---|---|---|---|---|
| dual_rate_mixed | 0.91 | 1.21 | 1.82 | 2.09 | 2.11 | met |
| dual_rate_mixed_limits | 0.91 | 0.93 | 1.73 | 2.13 | 2.14 | met |
| dual_rate_aimed | - | 1.22 | - | 2.10 | 2.11 | met |
| g_dual_rate_mixed | 0.79 | 1.10 | 1.58 | 2.24 | 2.26 | met |
| g_dual_rate_mixed_limits | 0.80 | 0.80 | 1.51 | 2.28 | 2.30 | met |
| g_dual_rate_aimed | - | 1.07 | - | 2.16 | 2.20 | met |

| Check | Result |
|---|---|
| `make rates` (X) | 19 cases, each passing the model check; every rate met but `rate_host_3g6_1s_limits` |
| `make rates` (G) | 19 cases, each passing the model check; every rate met but `g_rate_depth_3_limits` |
| `make sweep-full` (X, G) | PASS, 397 commands, 40 register reads and 1,024 media sectors each |
| `make tb-ctx2-release` (X) | `dual_sweep_full` PASS (406 commands, 1,024 media sectors) and the three rate cases above |
| `make tb-ctx2-release` (G) | 34 cases PASS: `g_dual_sweep_full`, the three rate cases and the 30 G two-context and wait cases kept out of CI |
| `make tb-release` (X) | 5 of 7 pass; `sched_grant_media_loss` and `sched_send_host_loss` are listed misses (README, known issue 33) |
| `make coverage` (X) | 97.7 % of 5,638 RTL lines over 108 cases (limit 90 %); scheduler 97.9 %, sweep engine 99.5 % |
| `make coverage` (G) | 97.1 % of 5,889 RTL lines over 49 cases; scheduler 97.1 %, sweep engine 99.5 % |
| `make four-state` (X and G) | PASS in both, 54,801 samples after reset without an unknown control output |
| `make netlist-smoke` (X) | DP16KD model check PASS (199,999 compares, no mismatch), `host_rw_sizes` PASS on the X netlist (24 commands, 40 media sectors, 518 s of CPU) |
| `make netlist-smoke` (G) | DP16KD model check PASS, `g_host_rw_sizes` PASS on the G netlist (576 s) |
| `make formal-cipher_gcm` | the two-slot counter proof and the 128-slot select proof PASS (prove and cover), and all five broken copies caught |

The coverage runs count the listed misses `dual_sweep_resume_order`,
`sched_grant_media_loss` and `sched_send_host_loss`, whose coverage files
are written when they stop.

## Listed misses and what was not run

The netlist smoke test did not build on b72b28d: the testbench's record of
the sweep-end registers, added with the slot-return check, named an array
that the netlist build leaves out (`tb/tb_top.v`), so Verilator stopped on
it. Commit 34df44e keeps that record out of the netlist build too, and the
text of the RTL build is unchanged, so the other checks stand. `make
release` did not run as one command, and CI's lists ran on the RTL of
fc5de8c (README) and in the `.ci/run` of the landed commit.
