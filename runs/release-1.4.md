# Release 1.4

Release 1.4 is the implementation of the restart count, the RTL of commit
cf86489 (`runs/restart-count.md`). The scheduler and the sweep engine
changed, so the shell was placed again by a reference run of G and
committed (run 16 of `runs/pnr-g.md`, `runs/shell-placement.md`).

The release targets ran in checkouts of the named commits with empty build
folders on one 15-core machine:

| Part | Checkout of commit | Command |
|---|---|---|
| G reference | cf86489 (build of the main checkout) | `make VARIANT=g FLOW_DIR=build/flow/reference REGIONS= LOCK= SEEDS="1 2 3 4" -j4 flow-seeds` |
| place and route | f9c98dc | `make -k -j8 release-flow` |
| simulation checks | ed37e9e | `make -k -j3 TB_JOBS=4 RATE_JOBS=4 COVERAGE_JOBS=4 release-checks` |
| CI lists | 891a441 | `make -j4 TB_JOBS=4 ci` |

The RTL is the same in all four commits. ed37e9e adds documents to
cf86489, 891a441 the restart case and its testbench line, and f9c98dc the
placement file.

## Place and route

G reference, seeds 1 to 4: seeds 1, 2 and 4 met every clock, setup and
hold, and seed 3 missed the media TX word clock by 0.057 ns (run 16 of
`runs/pnr-g.md`). Seed 1 (core 103.58 MHz, 1.457 ns of setup slack) is the
committed placement. The design takes 74,966 TRELLIS_COMB (89.6 %) and 152
DP16KD. The budget script passed on reference seed 1, with SRAM margins of
0.428 ns (write setup at the SRAM) and 0.435 ns (read setup at the FPGA) and
every clock crossing within its bound:

    make VARIANT=g FLOW_DIR=build/flow/reference SEED=1 REGIONS= LOCK= flow-io-budget

X, seeds 1 to 4 on the committed placement: every seed met every clock,
setup and hold, with 0 kept cells moved and 0 absent and a bitstream each
(run 15 of `runs/pnr-x.md`). Core 93.33 to 103.69 MHz, SRAM 207.13 to
214.32, link word clocks 180.21 to 201.53, QSPI 170.24 to 175.84, worst hold
slack 0.408 ns; 68,278 TRELLIS_COMB (81.6 %) and 108 DP16KD; router1 776 to
909 s. The budget script passed on seed 1 with the same SRAM margins, and
`make flow-regions` passed.

    Seed  qspi    core   sram   host_rx_word  host_tx_word  media_rx_word  media_tx_word  Worst hold  Maps check         Bitstream  Verdict
    1     14.126  1.467  1.838  1.309         1.342         1.649          1.425          0.408       0 moved, 0 absent  1,584,582  met
    2     14.212  1.348  1.838  1.220         1.138         1.704          1.425          0.408       0 moved, 0 absent  1,584,761  met
    3     14.137  1.348  2.000  1.470         1.298         1.667          1.425          0.408       0 moved, 0 absent  1,583,796  met
    4     14.313  0.396  1.947  1.512         1.117         1.689          1.425          0.408       0 moved, 0 absent  1,584,319  met
    seed_report: variant x passes: committed seed 1 and seeds 2 3 4 meet every clock, setup and hold

The locked G seeds of `make release-flow` were still in placement and
routing when this record was written, and no figure of them is given (run
17 of `runs/pnr-g.md`, README known issue 39).

## Simulation checks

The rates come from `scripts/rate_check.py` on each log, and every log
passed the model check. They equal those of release 1.3 to within 0.01.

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

The G cases carry the prefix `g_`. The two misses in bold are those of
README known issue 34.

| Check | Result |
|---|---|
| `make rates` (X, G) | 19 cases each, every log passing the model check; every rate met but the two above |
| `make tb-ctx2-release` (X) | `dual_sweep_full` PASS (406 commands, 1,024 media sectors), `dual_rate_mixed`, `dual_rate_mixed_limits` and `dual_rate_aimed` PASS with every rate met |
| `make tb-ctx2-release` (G) | 34 cases PASS, among them `g_dual_sweep_full` and the three rate cases, every rate met |
| `make sweep-full` (X, G) | PASS, 397 commands, 40 register reads and 1,024 media sectors each |
| `make tb-release` (X) | 5 of 7 pass; `sched_grant_media_loss` and `sched_send_host_loss` are listed misses (README, known issue 33) |
| `make coverage` | X 97.7 % of 5,639 RTL lines, G 97.1 % of 5,890 (limit 90 %) |
| `make four-state` (X and G) | PASS in both, 54,801 samples after reset without an unknown control output |
| `make netlist-smoke` | `host_rw_sizes` PASS on the X netlist (390 s), `g_host_rw_sizes` PASS on the G netlist (474 s) |
| `make ci` | every check passed, 81 X cases among them `restart_count_once` |

The checkout of ed37e9e predates the restart cases, so its coverage and G
release list run without them. `g_restart_count_once` passed by itself on
the same RTL (241.8 s, `runs/restart-count.md`). `make formal-cipher_gcm`
was not run for this release, because the G cipher did not change, and no
unit was run out of context.
