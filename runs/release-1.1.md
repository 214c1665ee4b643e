# Release 1.1

Release 1.1 carries the shell RTL of commit 781142a (the shell and cipher
boundary registered on both sides, the shell interfaces of a second sweep
context, the shell reductions, the SRAM clock lead and the fixes of the
cases in Specification 10.5) and the G cipher of commit d525301, whose round
keys are held in block RAM (run 12 of `runs/pnr-g.md`). Its shell placement,
`constraints/shell_placement.tbl`, was drawn from seed 2 of run 11 of G and
committed in commit 83d5428.

The release targets ran from clean clones with new build folders and an
empty HOME, on one machine that was running other work beside them (load
average 16 to 48):

| Part | Clone of commit | Command |
|---|---|---|
| whole release | ad8c879 | `make -k -j12 RATE_JOBS=3 release` |
| place and route again | 1367315 | `make -k -j8 release-flow` |

In the first run the report of X seeds 1 to 3 failed when the converter of
the placement picture ran past its 300 s limit, so make deleted their routed
configurations, and G seeds 2 to 4 had not started after 70 minutes because
the simulation checks held the job slots. Its place-and-route part was
stopped, the report was changed to note a missing picture instead of failing
(commit 1367315, README known issue 25), and `release-flow` ran again from a
clone of that commit. The RTL and constraints of the two commits are the
same, and so are the stitched netlists of both variants (byte-identical
`top.json`). Commit 1367315 adds that report line, the flow for a shell unit
placed again in its region (in `flow/floorplan.py`, `flow/placement_maps.py`
and `flow/seed_report.py`, unused without `REPLACE`), the planted-fault
case of row 11 with its checker hold, the shorter CI, documents and run
records. The simulation checks below are those of the first run.

## Place and route

Both variants met every clock, setup and hold, on all four seeds with every
shell and glue cell on its committed site, and make packed a bitstream for
each seed (`make -k -j8 release-flow`, clone of 1367315). The seed reports
of the run:

    Seed  qspi    core   sram   host_rx_word  host_tx_word  media_rx_word  media_tx_word  Worst hold  Maps check         Bitstream  Verdict
    1     14.244  0.638  2.302  0.969         1.334         1.701          1.590          0.408       0 moved, 0 absent  1,529,551  met
    2     14.129  0.481  2.185  1.106         1.348         1.648          1.590          0.408       0 moved, 0 absent  1,529,280  met
    3     14.129  0.440  2.258  1.263         1.426         1.668          1.590          0.408       0 moved, 0 absent  1,533,540  met
    4     14.131  0.782  2.177  1.238         1.437         1.594          1.590          0.408       0 moved, 0 absent  1,528,986  met
    seed_report: variant x passes: committed seed 1 and seeds 2 3 4 meet every clock, setup and hold

    Seed  qspi    core   sram   host_rx_word  host_tx_word  media_rx_word  media_tx_word  Worst hold  Maps check         Bitstream  Verdict
    1     14.279  0.607  2.068  1.263         1.427         1.603          1.556          0.408       0 moved, 0 absent  1,750,175  met
    2     14.258  0.607  2.147  1.327         1.476         1.681          1.590          0.408       0 moved, 0 absent  1,747,316  met
    3     14.174  0.641  2.285  1.331         1.321         1.642          1.590          0.408       0 moved, 0 absent  1,745,340  met
    4     14.131  0.784  2.139  1.237         1.415         1.435          1.556          0.408       0 moved, 0 absent  1,747,546  met
    seed_report: variant g passes: committed seed 1 and seeds 2 3 4 meet every clock, setup and hold

G reached 95.20, 95.20, 95.51 and 96.83 MHz on the core clock, 217.5 to
228.3 MHz on the SRAM clock and 184.2 to 200.6 MHz on the link word clocks,
with 3,700 to 6,200 s of routing per seed. The run took 1 h 58 min.

Setup and hold slacks are in ns. The X figures are those of run 11 of X and
the G figures those of run 12 of G, seed for seed, because the netlists are
the same and nextpnr repeats a run exactly (the routing progress lines of
the G seeds match those of run 12 line for line). The worst core path of
every seed of both variants is the shell path from the scheduler's
slot-bound answer into the key store. The shell map hashes are equal on
every seed of a variant and equal those of the placement file for every unit
that the variant holds whole; X lacks the 1,140 cells that only G holds
(scheduler 6, media transport 999, glue 135). The budget script passed on
seed 1 of each variant with every clock crossing within its bound and the
SRAM margins of section 7 of `runs/io-budgets.md` (0.428 ns write setup
at the SRAM, 0.435 ns read setup at the FPGA).

## Simulation checks

Every rate case of both variants met its rates, and the model check passed
on each. The figures come from `scripts/rate_check.py` on each log. The host
rates of the two-way phase are given (writes beside reads and reads beside
writes), and for the mixed cases the host rates beside the sweep.

| Case | Writes (Gb/s) | Reads (Gb/s) | Sweep (Gb/s) | Result |
|---|---|---|---|---|
| rate_host_3g6 | 4.04 | 4.06 | - | met |
| rate_host_3g6_limits | 4.04 | 4.06 | - | met |
| rate_host_3g6_1s | 4.05 | 3.94 | - | met |
| rate_host_3g6_1s_limits | 3.63 | 3.61 | - | met |
| rate_mixed | 2.01 | 2.01 | 1.78 | met |
| rate_mixed_limits | 2.01 | 2.01 | 1.98 | met |
| g_rate_host_3g6 | 3.75 | 3.80 | - | met |
| g_rate_host_3g6_limits | 3.75 | 3.80 | - | met |
| g_rate_host_3g6_1s | 3.76 | 3.80 | - | met |
| g_rate_host_3g6_1s_limits | 3.76 | 3.81 | - | met |
| g_rate_mixed | 2.01 | 2.01 | 1.72 | met |
| g_rate_mixed_limits | 2.01 | 2.01 | 1.62 | met |

The mixed cases offer the host traffic at 2.0 Gb/s each way for 64 periods,
so their host rates are those of the offer (`runs/rates.md`).

| Check | Result |
|---|---|
| `make sweep-full` (X) | PASS, 397 commands, 40 register reads, 1,024 media sectors, 4,760 s |
| `make sweep-full` (G) | PASS, 397 commands, 40 register reads, 1,024 media sectors, 5,335 s |
| `make four-state` (X) | PASS, 54,801 samples without an unknown control output |
| `make four-state` (G) | PASS, 54,801 samples without an unknown control output |
| `make netlist-smoke` (X and G) | the DP16KD model check passed in both (199,999 compares, no mismatch); the netlist simulators were still compiling after about 2.5 hours at the stop, so no case ran on a netlist |
| `make coverage` (X and G) | the coverage builds were still compiling after about 2.5 hours at the stop, so no case ran and there is no figure |

## Listed misses and what was not run

No case is a listed miss. Line coverage and the netlist smoke test have no
figure for this release, because their Verilator builds did not finish
(README known issue 20). `make release` ran as one command, but its
place-and-route part was replaced by the second run above.
