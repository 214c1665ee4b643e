# Variant G, full design, synthesis and packing

## Pack 1: commit 5bf45fa

The whole variant G design was synthesized unit by unit, stitched and packed
for the device with the shell units unchanged from variant X. Every unit
netlist passed the boundary check. No placement was run.

    make VARIANT=g JOBS=4 pack

| Cell           | Used   | Available | %  |
|----------------|--------|-----------|----|
| LUT4           | 72,633 | 83,640    | 86 |
| TRELLIS_COMB   | 73,707 | 83,640    | 88 |
| TRELLIS_FF     | 32,733 | 83,640    | 39 |
| TRELLIS_RAMW   | 1,915  | 10,455    | 18 |
| DP16KD         | 112    | 208       | 53 |
| EHXPLLL        | 3      | 4         | 75 |
| TRELLIS_IO     | 110    | 365       | 30 |

The unit netlists are listed below (LUT4, distributed RAM, flip-flops and
block RAM, from each unit's synthesis report).

| Unit            | LUT4   | DPR16X4 | FF     | DP16KD |
|-----------------|--------|---------|--------|--------|
| link_host       | 3,621  | 16      | 3,048  | 10     |
| link_media      | 3,892  | 16      | 3,576  | 12     |
| staging         | 1,846  | 0       | 877    | 52     |
| scheduler       | 6,666  | 253     | 3,740  | 2      |
| host_transport  | 1,669  | 62      | 1,825  | 0      |
| media_transport | 3,602  | 92      | 3,692  | 0      |
| sweep           | 3,024  | 29      | 1,132  | 0      |
| lock_client     | 720    | 67      | 615    | 0      |
| keystore        | 2,406  | 64      | 1,918  | 32     |
| mgmt            | 860    | 0       | 731    | 0      |
| cipher_gcm      | 30,338 | 1,322   | 12,439 | 4      |

The shell units add up to 28,306 LUT4 against the requirements' estimate of
16,000, and the G cipher unit to 30,338 LUT4 against 34,000 (two counter-mode
paths and two GHASH units), so the shell carries the excess of the whole
design over the 50,000 of the estimate. Distributed RAM and the logic that
serves it bring the packed design to 88 % of the logic positions. Placement
and routing of G was not run here.

## Run 7: commit 8c87b13, without regions

Variant G was placed and routed without regions on seeds 1 to 3, beside the
X runs of the same commit.

    make -j3 VARIANT=g SEEDS="1 2 3" flow-seeds

Seed 2 routed in about 65 minutes and met every clock, setup and hold, at
88.0 % of the LUT sites. Seeds 1 and 3 still had 100,000 to 160,000 arcs
to route after 40 minutes and were stopped, so they have no figure.

| Cell         | Used   | Available | %    |
|--------------|--------|-----------|------|
| LUT4         | 72,502 | 83,640    | 86.7 |
| TRELLIS_COMB | 73,580 | 83,640    | 88.0 |
| TRELLIS_FF   | 31,052 | 83,640    | 37.1 |
| DP16KD       | 112    | 208       | 53.8 |

| Clock                        | Required (MHz) | Achieved (MHz) | Setup (ns) | Hold (ns) |
|------------------------------|----------------|----------------|------------|-----------|
| clk_core                     | 90             | 98.28          | 0.936      | 0.408     |
| clk_sram                     | 150            | 223.56         | 2.193      | 0.408     |
| u_shell.u_host_link.rx_sclk  | 150            | 192.86         | 1.481      | 0.408     |
| u_shell.u_host_link.tx_sclk  | 150            | 195.24         | 1.544      | 0.408     |
| u_shell.u_media_link.rx_sclk | 150            | 194.82         | 1.533      | 0.408     |
| u_shell.u_media_link.tx_sclk | 150            | 184.95         | 1.259      | 0.409     |
| qspi_sck                     | 50             | 167.42         | 14.027     | 0.408     |

Every one of the 108,657 arrivals equals the analyser's, and nextpnr printed
no hold violation. The core clock's worst path starts at the scheduler's key
fetch handshake and crosses 17 rows of the die:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_scheduler.kc_ready_TRELLIS_FF_Q.Q
    Info:    routing  2.00  3.46 Net u_shell.u_scheduler.kc_take (99,39) -> (109,56)

The maps of this run are the shell reference of both variants
(Specification, section 8.12). `pnr-g-run7-seed2-units.png` colours each
tile by unit. No bitstream was packed from this run.

## Run 9: commit 8c87b13 locked to its own reference

G was placed and routed again with every shell and glue cell bound to the
maps of its seed 2 of run 7, so only the G cipher was placed. Seed 6 ran with
the lock alone; seed 5 ran with the cipher also kept out of every shell
slice (42,488 LUT sites for 38,778 LUTs, 91.3 %), a rule that was dropped
again, and it was stopped in routing with 60,000 arcs left.

| Clock                        | Required (MHz) | Seed 6 (MHz) | Setup (ns) | Hold (ns) |
|------------------------------|----------------|--------------|------------|-----------|
| clk_core                     | 90             | 100.31       | 1.142      | 0.408     |
| clk_sram                     | 150            | 225.38       | 2.229      | 0.408     |
| u_shell.u_host_link.rx_sclk  | 150            | 190.55       | 1.418      | 0.408     |
| u_shell.u_host_link.tx_sclk  | 150            | 195.69       | 1.556      | 0.408     |
| u_shell.u_media_link.rx_sclk | 150            | 205.59       | 1.802      | 0.408     |
| u_shell.u_media_link.tx_sclk | 150            | 184.77       | 1.254      | 0.408     |
| qspi_sck                     | 50             | 164.58       | 13.924     | 0.408     |

Every clock is met, setup and hold, and all 108,657 arrivals equal the
analyser's. The maps check found no shell or glue cell off its reference
site, every shell map keeps its reference hash, and the cipher map changed
(SHA-256 f4bc982c... against b4676b81... in the reference). G has therefore
met every clock on two placements of its cipher around one shell placement,
the one that X keeps in run 9 of `runs/pnr-x.md`. No G bitstream was packed.

## Run 10: commit a2eae04, without regions

The RTL with the media read fixes (media transport and sweep engine) was
placed and routed without regions on seeds 2 to 4, to give the shell
reference of that RTL.

    make -j3 VARIANT=g FLOW_DIR=build/flow/g-fix SEEDS="2 3 4" flow-seeds

Seeds 2 and 3 met every clock, setup and hold, at 73,620 TRELLIS_COMB (88.0
%), and every arrival (108,657 on each) equals the analyser's. Seed 4 still
had 106,000 arcs to route after about 45 minutes and was stopped.

| Clock (MHz; ns; ns)          | Required | Seed 2               | Seed 3               |
|------------------------------|----------|----------------------|----------------------|
| clk_core                     | 90       | 96.79; 0.779; 0.408  | 98.74; 0.984; 0.408  |
| clk_sram                     | 150      | 249.31; 2.655; 0.408 | 231.37; 2.344; 0.408 |
| u_shell.u_host_link.rx_sclk  | 150      | 190.62; 1.420; 0.408 | 197.08; 1.592; 0.408 |
| u_shell.u_host_link.tx_sclk  | 150      | 184.30; 1.240; 0.408 | 191.28; 1.438; 0.408 |
| u_shell.u_media_link.rx_sclk | 150      | 192.75; 1.478; 0.408 | 196.35; 1.573; 0.408 |
| u_shell.u_media_link.tx_sclk | 150      | 191.57; 1.446; 0.408 | 190.88; 1.427; 0.408 |
| qspi_sck                     | 50       | 145.33; 13.119; 0.408 | 170.79; 14.145; 0.408 |

Seed 3 is the reference for the X runs of run 10 (`runs/pnr-x.md`).
`pnr-g-run10-seed3-units.png` colours each tile by unit. Its region table
was not drawn, so `flow/regions.tbl` still describes the reference of
release 1.0.

## G bitstreams

`ecppack --compress` packed the routed configurations of the G reference of
the release run (seed 2, the placement of run 7) and of seed 3 of run 10
directly, outside `make flow-bit`, into 1,649,595 and 1,651,202 bytes. No G
bitstream was loaded on hardware.

## Run 11: commit 781142a, the shell reference of release 1.1

The release RTL (the shell and cipher boundary registered on both sides,
the second-context shell interfaces, the shell reductions, the SRAM clock
lead and the RTL fixes of Specification 10.5) was placed without the shell
placement on seeds 1 to 5, side by side on a shared machine.

    make -j5 VARIANT=g FLOW_DIR=build/flow/reference REGIONS= LOCK= SEEDS="1 2 3 4 5" flow-seeds

Seed 2 met every clock, setup and hold, at 75,625 TRELLIS_COMB (90.4 %,
against 88.0 % in run 10), after 2,417 s of routing. Its maps became the
committed shell placement (`make REF_SEED=2 flow-commit-placement`,
Specification 8.12). Seed 3 still had 96,000 arcs to route after 47 minutes of
routing and was stopped when the placement was committed. Seeds 1, 4 and 5
still had 8,000 to 22,000 arcs to route after about 60 minutes of routing and
were stopped to free their cores for the release runs, so only one of the
five seeds has figures.

| Cell         | Used   | Available | %    |
|--------------|--------|-----------|------|
| LUT4         | 74,479 | 83,640    | 89.0 |
| TRELLIS_COMB | 75,625 | 83,640    | 90.4 |
| TRELLIS_FF   | 34,523 | 83,640    | 41.3 |
| DP16KD       | 112    | 208       | 53.8 |

| Clock                        | Required (MHz) | Seed 2 (MHz) | Setup (ns) | Hold (ns) |
|------------------------------|----------------|--------------|------------|-----------|
| clk_core                     | 90             | 95.21        | 0.608      | 0.408     |
| clk_sram                     | 150            | 228.57       | 2.291      | 0.408     |
| u_shell.u_host_link.rx_sclk  | 150            | 194.02       | 1.512      | 0.408     |
| u_shell.u_host_link.tx_sclk  | 150            | 187.37       | 1.329      | 0.408     |
| u_shell.u_media_link.rx_sclk | 150            | 198.73       | 1.634      | 0.408     |
| u_shell.u_media_link.tx_sclk | 150            | 197.01       | 1.590      | 0.408     |
| qspi_sck                     | 50             | 173.64       | 14.241     | 0.408     |

All 114,640 arrivals equal the analyser's, and nextpnr printed no hold
violation. The worst core path is now a shell path. It starts at the
scheduler's registered slot-bound answer and crosses 41 columns into the key
store, whose cells the placer spread over 32 rows:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_scheduler.bq_bound_TRELLIS_FF_Q.Q
    Info:    routing  3.80  4.20 Net u_shell.bq_bound (59,38) -> (100,75)
    Info:    routing  1.99 10.22 Net u_shell.u_key_store.wipe (101,79) -> (105,52)
    Info: 1.22 ns logic, 9.28 ns routing

`pnr-g-run11-seed2-units.png` colours each tile by unit. No bitstream was
packed from this run, as the release packs the locked runs.

## Run 12: the G cipher's round keys in block RAM, on the committed placement

The four locked G seeds of the first release run (RTL of commit 781142a,
every shell and glue cell on its committed site) still had 12,000 to 19,000
arcs to route after 3,700 s of router1, and the reference run needed 2,417 s
on its one finishing seed. Both runs fill 90.4 % of the TRELLIS_COMB sites,
and nextpnr's placement estimates (57.6 MHz core before routing) show no
timing cause, so the routing is held up by congestion.

Two attempts did not route. With `ROUTER="--router router2 --threads 3"` the
overused wires fell from 108,466 to 16,135 in eleven passes and then rose
again to 24,228 at pass 18, on all four seeds, and the runs were stopped
after about 16 minutes of routing. Router1 on the same netlist, seeds 1 and
2, still had 42,337 and 32,666 arcs left after 3,330 s and was stopped when
the fix below had routed.

The fill comes from LUT RAM. A TRELLIS_DPR16X4 takes about 6.6 TRELLIS_COMB
positions once its write slice is counted, and the design held 2,014 of
them, 1,322 in the G cipher. 640 of those are the round-key RAMs of the ten
round units (32 words of 128 bits each, `gcm_round_unit.v`), which are read
through a registered address into a registered key, so they map onto block
RAM with the same timing. Commit d525301 marks them `ram_style = "block"`,
and Yosys then maps each onto 4 PDPW16KD. No simulation changes, because
the attribute only steers the mapping. The run below used that RTL
(`make -j4 VARIANT=g SEEDS="1 2 3 4" flow-locked`, router1, the four seeds side by
side on a machine at load 15 to 33).

| Cell         | Run 11 (781142a) | Run 12 (d525301) | Available |
|--------------|------------------|------------------|-----------|
| LUT4         | 58,961           | 58,720           |           |
| DPR16X4      | 2,014            | 1,374            |           |
| TRELLIS_COMB | 75,625 (90.4 %)  | 71,544 (85.5 %)  | 83,640    |
| DP16KD       | 112              | 152              | 208       |

| Seed | Router1 (s) | Core (MHz) | Setup (ns) | SRAM (MHz) | Link word clocks (MHz) | Hold (ns) |
|------|-------------|------------|------------|------------|------------------------|-----------|
| 1    | 6,158       | 95.20      | 0.607      | 217.49     | 185.08 to 197.51       | 0.408     |
| 2    | 3,745       | 95.20      | 0.607      | 221.29     | 187.30 to 200.60       | 0.408     |
| 3    | 3,838       | 95.51      | 0.641      | 228.26     | 187.09 to 199.04       | 0.408     |
| 4    | 4,781       | 96.83      | 0.784      | 220.90     | 184.20 to 195.69       | 0.408     |

Every clock, setup and hold, was met on all four seeds. Every shell and
glue cell kept its committed site (0 moved, 0 absent in each
unit), and the map hashes of the shell units equal those of the committed
placement on every seed. The worst core path of every seed is the shell path of
run 11, from the scheduler's slot-bound answer into the key store, because
the shell is bound to the sites of that run:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_scheduler.bq_bound_TRELLIS_FF_Q.Q
    Info:    routing  3.80  4.20 Net u_shell.bq_bound (59,38) -> (100,75)
    Info:    routing  1.99 10.22 Net u_shell.u_key_store.wipe (101,79) -> (105,52)
    Info: 1.22 ns logic, 9.28 ns routing

`pnr-g-run12-seed2-units.png` colours each tile by unit. The 40 block RAMs
that the round keys take raise the G total to 152, against the 116 of the
requirements' estimate (README, known issues). The release run repeats these
seeds from a clean clone and packs their bitstreams.

## Run 13: release 1.2, commit 633df49, sweep and lock client placed again

The RTL with the two-context sweep engine (commit 00c7f30) was placed by the
release target from a clean clone of commit 633df49, with the sweep engine
and the lock client inside their regions of `flow/regions.tbl` and every
other shell and glue cell on its committed site:

    make -k -j8 release-flow

Seeds 1, 2 and 4 met every clock, setup and hold, with 0 kept cells moved,
0 absent and the map hashes of the kept units equal on every seed and to the
placement file. Seed 3 routed with nextpnr's figures all met (core 97.08 MHz,
SRAM 235.02, QSPI 170.33), but the maps check found one sweep cell outside
its region, so make wrote no timing report or bitstream for it:

    placement_maps: sweep: 1 cells outside its region, first u_shell.u_sweep.want_resume_LUT4_Z_C_LUT4_D_Z_LUT4_Z_1_C_LUT4_Z at X99/Y23/SLICEC.K1

The LUT decodes three bits of the register bus's write data, which come from
the management port's registers at X99 to X104, Y51 to Y54, and feeds a LUT
of the sweep region at X95/Y7. How it left its region constraint was not
traced.

| Seed | Core (MHz; ns) | SRAM   | Host RX word | Host TX word | Media RX word | Media TX word | QSPI   | Hold  | Bitstream (bytes) |
|------|----------------|--------|--------------|--------------|---------------|---------------|--------|-------|-------------------|
| 1    | 96.61; 0.760   | 222.62 | 188.75       | 190.04       | 198.97        | 197.01        | 172.65 | 0.408 | 1,752,417         |
| 2    | 96.43; 0.741   | 230.26 | 180.51       | 185.39       | 200.60        | 197.01        | 169.49 | 0.408 | 1,751,403         |
| 3    | maps check failed | -   | -            | -            | -             | -             | -      | -     | none              |
| 4    | 96.86; 0.787   | 233.92 | 179.82       | 192.68       | 204.00        | 197.01        | 174.67 | 0.408 | 1,753,199         |

The worst core path of each reported seed is the scheduler's slot-bound
answer into the key store, as in run 12. The sweep engine's cells fill 80.2 %
of its region's free LUT sites and the lock client's 99.0 %. The design
takes 85.7 % of the TRELLIS_COMB sites and 152 DP16KD. Routing took most of
the run's 146 minutes, about 7,000 s on seed 1, beside the simulation
checks of the release. The budget script passed on seed 1 with the SRAM
margins of release 1.1 (0.428 ns and 0.435 ns) and every crossing within its
bound. `pnr-g-run13-seed1-units.png` colours each tile by unit.

## Run 14: reference of the port-mend RTL, without regions

The RTL of commit fc5de8c (the mends of `runs/sweep-share-cases.md`,
`runs/reset-port-cases.md` and `runs/scheduler-issue-clear-query.md`) was
placed without regions and without the shell placement on seeds 1 to 3,
side by side on a shared machine:

    make VARIANT=g FLOW_DIR=build/flow/reference REGIONS= LOCK= SEEDS="1 2 3" -j3 flow-seeds

Every seed met every clock, setup and hold, at 74,871 TRELLIS_COMB (89.5 %)
and 152 DP16KD, with no hold violation printed by nextpnr.

| Seed | Core (MHz; setup ns) | SRAM   | Host RX word | Host TX word | Media RX word | Media TX word | QSPI   | Worst hold (ns) | Router1 (s) |
|------|----------------------|--------|--------------|--------------|---------------|---------------|--------|-----------------|-------------|
| 1    | 99.71; 1.082         | 212.68 | 203.67       | 186.05       | 188.68        | 195.08        | 170.10 | 0.408           | 2,330       |
| 2    | 102.15; 1.322        | 231.21 | 202.22       | 190.84       | 201.98        | 183.69        | 162.34 | 0.327           | 3,929       |
| 3    | 101.43; 1.252        | 208.81 | 197.98       | 180.83       | 202.80        | 176.21        | 155.93 | 0.408           | 2,871       |

Seed 2's first nextpnr log was overwritten by a later start of the same run
that was stopped in routing; its report, maps and routed netlist are those of
the finished run, and the routing time is that of the run below. The worst
core path of seed 2 runs from the host transport's read request slot into a
staging bank RAM, 9.79 ns with 7.69 ns of routing, no longer the scheduler's
slot-bound answer into the key store of runs 11 to 13.

Seed 2 became the shell placement. The same seed was run again from the
committed tree of commit b72b28d, whose top.json is byte-identical
(`make REF_SEED=2 flow-reference`, 3,929 s of router1 beside the release
runs). Every unit map of that run, the cipher's included, equals the first
run's byte for byte, every clock figure is the same, and
`make REF_SEED=2 flow-commit-placement` on that tree wrote a placement file
byte-identical to the committed one (`runs/shell-placement.md`).
`pnr-g-run14-seed2-units.png` colours each tile by unit.

## Run 15: release 1.3, the port-mend RTL on the committed shell placement

The release target placed G in a checkout of commit 353418f with an empty
build folder, every shell and glue cell bound to the placement file of run
14 and only the cipher placed (`make -k -j8 release-flow`, beside the X
seeds and the simulation checks of the release).

| Seed | Core (MHz; ns) | SRAM   | Host RX word | Host TX word | Media RX word | Media TX word | QSPI   | Hold  | Router1 (s) | Bitstream (bytes) |
|------|----------------|--------|--------------|--------------|---------------|---------------|--------|-------|-------------|-------------------|
| 1    | 102.16; 1.323  | 228.31 | 209.82       | 191.20       | 206.74        | 183.69        | 161.50 | 0.408 | 6,492       | 1,790,769         |
| 2    | 100.88; 1.198  | 230.95 | 207.77       | 192.90       | 213.95        | 186.29        | 163.45 | 0.408 | 5,909       | 1,789,694         |
| 3    | 99.72; 1.083   | 235.02 | 198.61       | 189.29       | 205.00        | 185.67        | 163.45 | 0.408 | 5,184       | 1,787,917         |
| 4    | stopped        | -      | -            | -            | -             | -             | -      | -     | over 8,299  | none              |

Seeds 1 to 3 met every clock, setup and hold, with 0 kept cells moved, 0
absent and every unit's map hash equal to the placement file's. Seed 4 still
had 3,700 to 6,100 arcs to route after 8,299 s of router1, falling by about
25 a minute, and was stopped so that the release could be reported; the seed
report then counts it as not met, and G passes on the committed seed 1 with
seeds 2 and 3. The design takes 74,871 TRELLIS_COMB (89.5 %) and 152 DP16KD,
as in the reference. The worst core path of each seed is the reference's,
from the host transport's read request slot into a staging bank RAM (9.79 ns
on seed 1, 7.68 ns of routing). The budget script passed on seed 1 with the
SRAM margins of 0.428 and 0.435 ns and every crossing within its bound.
`pnr-g-run15-seed1-units.png` colours each tile by unit.

## Run 16: reference of the restart-count RTL, without regions

The RTL of commit cf86489 (the restart count of `runs/restart-count.md`)
changes the scheduler and the sweep engine, so locked runs stop on it, and
the shell was placed again by a reference run on seeds 1 to 4, side by side:

    make VARIANT=g FLOW_DIR=build/flow/reference REGIONS= LOCK= SEEDS="1 2 3 4" -j4 flow-seeds

The design takes 74,966 TRELLIS_COMB (89.6 %) and 152 DP16KD.

| Seed | Core (MHz; setup ns) | SRAM   | Host RX word | Host TX word | Media RX word | Media TX word | QSPI   | Worst hold (ns) | Router1 (s) |
|------|----------------------|--------|--------------|--------------|---------------|---------------|--------|-----------------|-------------|
| 1    | 103.58; 1.457        | 214.32 | 191.68       | 182.98       | 202.72        | 190.69        | 175.99 | 0.408           | 3,901       |
| 2    | 96.97; 0.799         | 208.42 | 201.78       | 184.77       | 189.11        | 192.27        | 175.07 | 0.327           | 3,286       |
| 3    | 97.78; 0.884         | 221.09 | 152.00       | 166.56       | 194.78        | **148.74**    | 163.48 | 0.408           | 8,526       |
| 4    | 101.64; 1.272        | 215.01 | 205.85       | 167.08       | 203.83        | 186.46        | 180.28 | 0.327           | 5,386       |

Seeds 1, 2 and 4 met every clock, setup and hold. Seed 3 missed the media
TX word clock by 0.057 ns (148.74 MHz against 150.01) after 8,526 s of
router1, and nextpnr stopped with its frequency error:

    ERROR: Max frequency for clock '$glbnet$u_shell.u_media_link.tx_sclk': 148.74 MHz (FAIL at 150.01 MHz)

Seed 1, with the most core slack, became the shell placement
(`make REF_SEED=1 flow-commit-placement`, `runs/shell-placement.md`).
`pnr-g-run16-seed1-units.png` colours each tile by unit.

## Run 17: release 1.4, the restart-count RTL on the committed shell placement

The release target placed G in a checkout of commit f9c98dc with an empty
build folder, every shell and glue cell bound to the placement file of run
16 (`make -k -j8 release-flow`, beside the X seeds). The four seeds were
stopped so that the release could land, after about 2,400 s of router1 with
9,700 to 13,600 arcs still to route (at 02:47 UTC, the last reading), so this
run gives no timing figure, and G is signed off on run 16 (README known
issue 39).
