# Release 1.0

Release 1.0 is commit 6c34ca3, whose RTL is that of commit 8c87b13. The
release run was made from a clean clone of that commit, with a new build
folder and an empty HOME, on one shared machine:

    make -k -j6 release

It ended with every target passed in about 1 h 35 min of wall time. At that
commit the `release-x` target did not yet call the region-table check and the
budget script, so both were run afterwards in the same clone and build
folder, with the commands that the target now holds:

    make flow-regions
    make VARIANT=x FLOW_DIR=build/flow/x-locked SEED=1 REGIONS= LOCK=build/flow/reference/seed2/maps flow-io-budget

## Place and route

The reference run placed G without regions on seed 2 and met every clock.
Its unit maps came out identical, line for line, to those of seed 2 of run 7
of `runs/pnr-g.md`, and `make flow-regions` drew a region table identical to
`flow/regions.tbl`. X was then placed on seeds 1 to 4 with every shell and
glue cell locked to those maps. Every seed met every clock, setup and hold,
with the figures of run 9 of `runs/pnr-x.md` to the last digit, the same
shell map hashes and no shell or glue cell off its reference site. Every
seed's 100,984 arrivals equal the analyser's, and nextpnr printed no hold
violation.

| Seed | Core (MHz) | SRAM | Link word clocks | QSPI | Worst hold (ns) | Bitstream (bytes) | SHA-256 (first 16) |
|------|------------|------|------------------|------|-----------------|-------------------|--------------------|
| 1    | 98.94      | 232.07 | 184.95 to 202.80 | 166.44 | 0.408 | 1,510,480 | a853f36b74dee09e |
| 2    | 99.57      | 229.62 | 184.88 to 198.73 | 167.87 | 0.408 | 1,510,433 | d097e0a5830bd77f |
| 3    | 99.53      | 229.10 | 186.19 to 200.36 | 172.59 | 0.408 | 1,506,503 | 4ae1e5c82e40dea9 |
| 4    | 97.84      | 228.83 | 184.95 to 194.82 | 166.94 | 0.408 | 1,509,348 | 8b6063430a669afe |

The required clocks are 90 MHz for the core, 150 MHz for the SRAM and the
link word clocks, and 50 MHz for QSPI. Seed 1 is the committed seed. The
budget script passed on seed 1 with the figures of `runs/io-budgets.md`,
section 5, and every clock crossing within its bound.

## Simulation checks

| Check | Result |
|---|---|
| `make rates` | every rate met, with the figures of the release runs in `runs/rates.md` |
| `make sweep-full` | PASS, 397 commands, 16 register reads, 1,024 media sectors, 2,016.6 s |
| `make coverage` | 97.0 % of 4,844 line points over the 51 CI cases (90 % needed); the two listed misses were run and counted |
| `make netlist-smoke` | DP16KD model check passed (199,999 compares, no mismatch); `host_rw_sizes` PASS on the X netlist |
| `make four-state` | PASS, 54,801 samples without an unknown control output |

## Listed misses and what was not run

`reset_media_tx_sweep` and `reset_media_tx_sweep_plain` fail on this RTL
with the run time-out and are listed misses (README, known issue 1). The
release run placed only X with a bitstream. G was placed by its reference
run, without a bitstream, and the G rate cases were run outside it (`make
VARIANT=g rates`, commit 8c87b13).
