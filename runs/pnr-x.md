# Variant X, full design, place and route

## Run 1: commit d6cefb9

The whole variant X design was synthesized unit by unit, stitched, placed
with the static placer and routed on seed 1, with every clock constrained.
The inputs were the RTL, constraints and flow files of commit d6cefb9.

    make -j10 VARIANT=x flow-pnr

Synthesis, stitching, placement and routing took about 20 minutes of wall
time. Routing completed; timing did not.

| Cell         | Used   | Available | %    |
|--------------|--------|-----------|------|
| LUT4         | 59,310 | 83,640    | 70.9 |
| TRELLIS_COMB | 60,374 | 83,640    | 72.2 |
| TRELLIS_FF   | 24,946 | 83,640    | 29.8 |
| DP16KD       | 108    | 208       | 51.9 |
| EHXPLLL      | 3      | 4         | 75.0 |
| TRELLIS_IO   | 110    | 365       | 30.1 |

| Clock                         | Required MHz | Achieved MHz | Result |
|-------------------------------|--------------|--------------|--------|
| clk_core                      | 90           | 32.87        | FAIL   |
| clk_sram                      | 150          | 126.34       | FAIL   |
| u_shell.u_media_link.rx_sclk  | 150          | 140.33       | FAIL   |
| u_shell.u_host_link.rx_sclk   | 150          | 170.36       | pass   |
| host_tx_sclk                  | 150          | 177.56       | pass   |
| media_tx_sclk                 | 150          | 177.90       | pass   |
| qspi_sck                      | 50           | 169.18       | pass   |

nextpnr-ecp5 0.11 printed no hold violation. It prints its hold check only
when it finds one, so no hold figure is available from this run.

### Cause

The core clock is limited by one combinational path of about 40 LUT levels
(7.24 ns logic, 23.19 ns routing) that crosses three units without a
register:

    u_shell.u_media_link.u_rx_fifo ... pop (clk-to-q)
    u_shell.u_media_transport.control_drop, session_open, hc_valid, hc_ready
    u_shell.u_scheduler.rr_id, scan_read_tag, act_tag, kc_ready,
    phase_store, op_write[25], vf_rsp_error

The ready of the media transport's control path depends on the scheduler's
table scan, and the scan depends on the valid that the RX FIFO gives in the
same cycle. The scheduler and the transports were never timed out of
context before this run. The SRAM clock is limited inside the lock client
and the media RX word clock inside the media endpoint's training logic,
which had 1.1 % margin in its own out-of-context runs.

### Next

Register both directions of every unit boundary of the scheduler (a skid
buffer on each valid and ready pair), pipeline the table scans of
`command_scheduler.v`, time the scheduler, transports, sweep engine and
lock client out of context at 120 MHz and 200 MHz, and place again.

The placement picture is `pnr-x-seed1-placed.png`. The static placer spread
the design over the whole die, so it shows no unit regions yet.

## Run 2: commit 119da1f

The units were re-timed as run 1 proposed: every unit output comes from a
flip-flop or at most two LUT levels behind one, input streams pass skid
buffers with registered readies, query answers are registered, the
scheduler decides an action in six cycles, and the lock client and the link
endpoints' training, CRC and FIFO logic were pipelined (run record
Out-of-Context Runs of the Core Units). The same flow placed and routed the
design on seeds 1 to 4.

    make -j10 VARIANT=x flow-pnr
    make -j3 VARIANT=x SEEDS="2 3 4" flow-seeds

| Cell         | Used   | Available | %    |
|--------------|--------|-----------|------|
| LUT4         | 61,518 | 83,640    | 73.6 |
| TRELLIS_COMB | 62,534 | 83,640    | 74.8 |
| TRELLIS_FF   | 30,350 | 83,640    | 36.3 |
| DP16KD       | 108    | 208       | 51.9 |

| Clock (MHz)                  | Required | Run 1, seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------------------------|----------|---------------|--------|--------|--------|--------|
| clk_core                     | 90       | 32.87         | 103.02 | 82.51  | 93.83  | 95.56 |
| clk_sram                     | 150      | 126.34        | 213.40 | 221.29 | 214.92 | 215.94 |
| u_shell.u_host_link.rx_sclk  | 150      | 170.36        | 192.72 | 208.03 | 213.90 | 201.01 |
| host_tx_sclk                 | 150      | 177.56        | 182.82 | 172.71 | 179.02 | 186.46 |
| u_shell.u_media_link.rx_sclk | 150      | 140.33        | 201.69 | 208.03 | 184.47 | 184.54 |
| media_tx_sclk                | 150      | 177.90        | 189.32 | 186.78 | 175.56 | 190.80 |
| qspi_sck                     | 50       | 169.18        | 180.57 | 168.75 | 169.84 | 159.26 |

Every clock is met on seeds 1, 3 and 4. Seed 2 misses the core clock, and no
run printed a hold violation (nextpnr-ecp5 prints hold only when it finds
one, so no hold figure exists). The routed core paths are mostly wire. On
seed 2 the limit is the write-data query from the host transport to the
scheduler's slot lookup, 1.65 ns of logic and 10.47 ns of routing, because
the two units were placed far apart:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_host_transport.wd_query_tag_TRELLIS_FF_Q.Q
    Info:      logic  0.18  9.90 Source u_shell.u_scheduler.find_slot$func$rtl/sched/command_scheduler.v:722$245.$result_LUT4_Z_C_LUT4_C_Z_LUT4_Z.F
    Info: 1.65 ns logic, 10.47 ns routing

The scheduler now registers every query request before its lookup, and the
transports wait one more cycle for the answer, so this path no longer spans
two units. The picture `pnr-x-retimed-seed1-units.png` colours each tile by
the unit with most cells in it (flow/placement_picture.py): the cipher unit
fills the lower half, the links sit at the left and right edges beside their
banks, and the scheduler spreads across the top between the transports. No
region constraints were used.

## Run 3: commit 997eab2

The scheduler now registers each query request, the link endpoint's core
side is registered (run record of the link endpoint runs), and the endpoint
drops every beat while its link is down. The inputs were those of commit
997eab2, placed and routed on seeds 1 to 4, and seed 1 was packed into a
bitstream (`make VARIANT=x SEED=1 flow-bit`, 1.5 MB).

| Cell         | Used   | Available | %    |
|--------------|--------|-----------|------|
| LUT4         | 62,255 | 83,640    | 74.4 |
| TRELLIS_COMB | 63,291 | 83,640    | 75.7 |
| TRELLIS_FF   | 31,173 | 83,640    | 37.3 |
| DP16KD       | 108    | 208       | 51.9 |

| Clock (MHz)                  | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------------------------|----------|--------|--------|--------|--------|
| clk_core                     | 90       | 102.19 | 93.87  | 109.43 | 97.79  |
| clk_sram                     | 150      | 214.27 | 219.30 | 195.69 | 223.26 |
| u_shell.u_host_link.rx_sclk  | 150      | 199.88 | 206.87 | 215.75 | 210.08 |
| host_tx_sclk                 | 150      | 168.18 | 185.12 | 182.05 | 184.20 |
| u_shell.u_media_link.rx_sclk | 150      | 180.25 | 199.96 | 183.82 | 174.43 |
| media_tx_sclk                | 150      | 182.52 | 182.72 | 188.47 | 164.64 |
| qspi_sck                     | 50       | 157.93 | 175.78 | 166.92 | 171.56 |

Every clock is met on all four seeds, and no run printed a hold violation
(no hold figure exists, as above). The core paths are three quarters wire:
the worst, on seed 2, runs from the decrypt lane's input FIFO level in the
cipher unit to the media transport's key-check response, 2.41 ns of logic
and 8.24 ns of routing.

    Info:   clk-to-q  0.40  0.40 Source u_cipher.u_dec.u_in_fifo.level_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  10.65 Source u_shell.u_media_transport.kc_rsp_valid_LUT4_D_1_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.DI
    Info: 2.41 ns logic, 8.24 ns routing

The longest routed crossing into the core clock is 1.40 ns (media TX word
clock), and out of it 1.54 ns (to qspi_sck). The unit maps of seed 1 and
their hashes are below; the picture `pnr-x-run3-seed1-units.png` colours
each tile by unit.

| Unit            | Cells  | SHA-256 (first 16 digits) |
|-----------------|--------|---------------------------|
| link_host       | 7,180  | 32d138e80c37dd78 |
| link_media      | 7,853  | ba97ae24d464e1a4 |
| staging         | 2,467  | 4ff90ebd8f3aac88 |
| scheduler       | 12,487 | 46037a2f2e3cc1d2 |
| host_transport  | 4,043  | d93751f4fefb9e26 |
| media_transport | 7,480  | 5911bf4b8a702f66 |
| sweep           | 4,641  | 40cf6e44183877dc |
| lock_client     | 1,874  | 52ef000301aaab61 |
| keystore        | 4,509  | 9c124c4d6e7c0cdc |
| mgmt            | 2,005  | 147b56a8c9367b2e |
| cipher_xts      | 40,410 | 888fff6eda99455b |
| glue            | 1,382  | e6bdfbf30ecad180 |

Not run: region constraints, so nothing yet shows that a later run keeps
these maps.


## Run 4: commit 1fa1437

Three changes were placed together. The flow now reads a hold slack for every
clock, the TX word clocks come from CLKDIVF, and every unit is placed in a
region of `flow/regions.tbl`.

### Hold reading

nextpnr-ecp5 0.11 computes hold slack in its analyser, but prints it only
for a violation (`Hold/min time violation`, ten worst paths) and writes none
to its JSON report. The Python bindings of 0.11 give the analyser's result
only as `ctx.timing_result.clock_fmax`, and the SDC reader knows only
`create_clock` and `set_false_path`, so no margin can be added to the hold
check to make a clean path print. The JSON report with
`--detailed-timing-report` gives the least and greatest arrival time at every
registered input, but not the requirement it is checked against. The SDF that
nextpnr writes after routing (`--sdf`) holds every cell arc, every routed
net delay and the hold time of every registered input, from the same delay
model as the analyser. `flow/hold_slack.py` walks the least arrival of each
launch clock through the SDF and subtracts the capture clock's routed delay
and the hold time, as the analyser does, and `flow/report.py` compares every
arrival with the analyser's detailed report. The analyser takes one routed
delay per net arc, which the SDF writes as the maximum of its triple, so the
script uses that maximum for data and clock nets alike.

On the flow test design with its clock left on fabric routing
(`tests/flow/run.sh`, case `report_hold`) the reading gives -0.222 ns at
`shift_TRELLIS_FF_Q_93.M`, the path that nextpnr prints as its worst
violation with a total of -0.22 ns, and all 137 arrivals equal the
analyser's. The self-test also checks that the report fails on an SDF of
another run, on a report without detailed timing, and on a printed violation
that the reading does not find.

### TX clocking

A test design with both links' gearing and clocking only (not committed)
reproduced the failure of the link endpoint runs with CLKDIVF on both
sides:

    Info: Promoted 'u_mtx.tx_eclk' to bank 2 ECLK0.
    Info: Promoted 'u_mrx.rx_eclk' to bank 3 ECLK0.
    ERROR: failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI

The packer binds every CLKDIVF behind a promoted edge clock to the divider
of the same index as the edge clock and overwrites the cell's BEL attribute,
so a BEL attribute on the TX CLKDIVF (set by a pre-pack script) and a
`LOCATE COMP` preference in the LPF both gave the same error. With a second
ECLKSYNCB that feeds only the TX divider, the packer leaves the divider to
the cell's BEL attribute. Without one it stacked both TX dividers on one
site:

    Info: Constraining ECLKSYNCB 'u_mtx.g_divider.u_divider_sync' to bel 'X0/Y46/ECLKSYNC1_BK7'
    Info: Constraining ECLKSYNCB 'u_htx.g_divider.u_divider_sync' to bel 'X0/Y46/ECLKSYNC1_BK7'

With both bound by `flow/clock_sites.tbl` the test design packed, placed and
routed (all four word clocks above 350 MHz), and so did the full design
(`make flow-pack-only`, four CLKDIVF of four).

### Failed first placement

The first placement with regions (the floorplan script before its carry-chain
rule, seeds 1 to 4) stalled in the static placer's legaliser for more than
25 minutes on seeds 1 to 3 and was stopped:

    Info: overlap: COMB=14.1%, FF=6.2%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 65924 cells...

The packer adds the first and last CCU2C of some carry chains under its own
names (`$nextpnr_CCU2C_185$CCU2_COMB0`), which carry no unit prefix, so the
script had put them in the glue region while the rest of their chain was
bound to a unit region. The flow test design showed the same stall. Such
cells now take the unit of their chain, in `flow/floorplan.py` and in
`flow/placement_maps.py`.

### Placement with regions, stopped in routing

With the carry-chain rule the static placer legalised and refined all four
seeds (`make -j4 VARIANT=x SEEDS="1 2 3 4" flow-seeds`), in 40 to 55 minutes
each. The region fill is that of the Specification, section 8.12. The
estimates after placement already missed the core clock on every seed:

| Seed | clk_core after placement (MHz) | Arcs left after about 30 min of routing |
|------|--------------------------------|-----------------------------------------|
| 1    | 67.83                          | 161,595 of 288,475                      |
| 2    | 68.35                          | 191,816 of 288,483                      |
| 3    | 70.13                          | 195,840 of 288,502                      |
| 4    | 65.04                          | 144,496 of 288,567                      |

    Info: Max frequency for clock                     '$glbnet$clk_core': 65.04 MHz (FAIL at 90.00 MHz)
    Info:     271000 |    51759     219158 |  340   660 |    144496|      13.67    1923.95|

router1 routed about 600 arcs a minute at that point, while a whole run
without regions takes about 20 minutes (run 1), so the four runs were
stopped with no routed result. The regions hold the units at 76 to 85 % of
their LUT sites (staging 51.5 %, lock client 65.5 %), against 75.7 % for the
whole die in run 3, and the placeholder layout puts the key store 13 to 47
rows from the main part of the cipher. No hold or setup figure exists for
this layout, and no picture of its placement.

## Run 5: commit 54fbd0f, without regions

To have hold and setup figures of the TX clocking in time, the same netlist
was placed and routed without regions (`REGIONS` set empty), on seeds 1 to 4.

    make -j4 VARIANT=x REGIONS= SEEDS="1 2 3 4" flow-seeds

The first reading failed on all seeds, because 144 of 104,021 arrivals had
no counterpart in the SDF walk:

    report: FAIL: 144 of 104021 arrivals differ from nextpnr's analyser, first u_shell.u_staging.meta_code2_TRELLIS_FF_Q.M: 5291 ps against None ps

The staging metadata RAM is a DP16KD in pseudo dual-port mode, whose read
clock CLKB launches the DOA outputs but clocks no checked input of the cell,
so the walk had not taken CLKB as a clock. A pin is now also taken as a clock
when its net clocks checked inputs elsewhere (commit 698aca2), and the
reports below were written again with that fix from the same SDF and JSON
files. Every arrival then equals the analyser's.

| Cell         | Used   | Available | %    |
|--------------|--------|-----------|------|
| LUT4         | 62,270 | 83,640    | 74.5 |
| TRELLIS_COMB | 63,306 | 83,640    | 75.7 |
| TRELLIS_FF   | 31,173 | 83,640    | 37.3 |
| DP16KD       | 108    | 208       | 51.9 |

Each cell gives the achieved frequency, the setup slack and the hold slack.
Seed 3 routed last (about 50 minutes of routing, with some 18,000 arcs left
for a while) and was reported by the fixed reading directly.

| Clock (MHz; ns; ns)          | Required | Seed 1                | Seed 2                | Seed 3 | Seed 4                 |
|------------------------------|----------|-----------------------|-----------------------|--------|------------------------|
| clk_core                     | 90       | 99.53; 1.064; 0.408   | 110.38; 2.051; 0.408  | 103.20; 1.421; 0.408 | 84.55; -0.716; 0.408 |
| clk_sram                     | 150      | 196.27; 1.571; 0.408  | 217.20; 2.062; 0.408  | 236.63; 2.440; 0.408 | 217.68; 2.072; 0.408 |
| u_shell.u_host_link.rx_sclk  | 150      | 210.17; 1.908; 0.408  | 209.12; 1.884; 0.408  | 195.05; 1.539; 0.408 | 208.20; 1.863; 0.408 |
| u_shell.u_host_link.tx_sclk  | 150      | 185.08; 1.263; 0.408  | 185.46; 1.274; 0.408  | 186.36; 1.300; 0.408 | 170.04; 0.785; 0.408 |
| u_shell.u_media_link.rx_sclk | 150      | 187.62; 1.336; 0.408  | 196.73; 1.583; 0.408  | 180.41; 1.123; 0.408 | 145.65; -0.200; 0.408 |
| u_shell.u_media_link.tx_sclk | 150      | 189.36; 1.385; 0.408  | 186.53; 1.305; 0.408  | 186.39; 1.301; 0.408 | 167.84; 0.708; 0.408 |
| qspi_sck                     | 50       | 168.24; 14.056; 0.408 | 175.59; 14.305; 0.408 | 167.64; 14.035; 0.408 | 169.43; 14.098; 0.408 |

nextpnr printed no hold violation on any seed. The worst hold slack of every
clock is 0.408 ns, a flip-flop driving the M input of a flip-flop in its own
tile (0.329 ns clock to output, 0.310 ns routing, 0.231 ns hold), as in the
flow test design.

    clk_core  posedge  91656  0.408  u_shell.u_key_store.rk_rsp_data_TRELLIS_FF_Q_69.M  u_shell.u_key_store.read_code2_TRELLIS_FF_Q_98
    104021 arrivals compared with the analyser's report, 0 differ

Seed 4 misses the core clock and the media RX word clock, both inside the
media endpoint, whose cells the free placement spread widely:

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_media_link.u_rx_fifo.g_class[1].free_..._TRELLIS_FF_Q.Q
    Info: 1.65 ns logic, 10.17 ns routing
    Info:   clk-to-q  0.40  0.40 Source u_shell.u_media_link.u_rx.header_class_TRELLIS_FF_Q_1.Q
    Info: 1.12 ns logic, 5.75 ns routing

The TX word clocks, now from CLKDIVF, reach 167.84 to 189.36 MHz, against
164.64 to 188.47 MHz from the PLL in run 3. The picture
`pnr-x-run5-seed1-units.png` colours each tile of seed 1 by unit, with the
placeholder regions drawn over it. The free placement already puts the links
at the edges and the cipher in the lower half, but the scheduler and sweep
engine cross into each other's regions and the key store sits on row Y46,
not on row Y82 as in the plan.

| Seed | Report, written again | Reason |
|------|-----------------------|--------|
| 1    | pass                  | every clock met, hold met, arrivals equal |
| 2    | pass                  | the same |
| 3    | pass                  | every clock met, hold met, arrivals equal |
| 4    | fail                  | clk_core and media RX word clock miss setup |

The unit maps now give the packer's carry-chain cells to their unit, so the
glue map of seed 1 holds 348 cells against 1,382 in run 3, and the hashes are
not comparable with those of run 3.

The link endpoint testbench (`make link-unit`) passed, but it takes the TX
word clock from its own divider model with `TX_SCLK_PLL` set, so it does not
run the new clocking. The top-level cases (`make tb-ci`, two jobs, on the
shell with CLKDIVF clocking) passed 42 of 43. `host_rw_sizes` stopped at the
600 s wall-clock limit of the case runner while the machine was loaded, and
passed when run again alone with the same binary and a limit of 1,800 s
(209.6 s, 24 commands, 40 media sectors).

Not run or not checked: a routed result with regions, a locked run of the
full design, a bitstream of run 5, and hold between the edge clock and the
word clock inside the gearing primitives, which nextpnr does not time.

## Run 6: commit 96fabfa, without regions

The design with the slot lending and second staging read path, the link
endpoint and media transport reductions, the sweep engine's cut-read fix and
the new key expansion was placed and routed without regions on seeds 1 to 4,
before the scheduler's link-loss fixes were merged.

    make -j8 VARIANT=x SEEDS="1 2 3 4" flow-seeds

| Cell         | Used   | Available | %    |
|--------------|--------|-----------|------|
| LUT4         | 62,427 | 83,640    | 74.6 |
| TRELLIS_COMB | 63,467 | 83,640    | 75.9 |
| TRELLIS_FF   | 29,722 | 83,640    | 35.5 |
| DP16KD       | 108    | 208       | 51.9 |

Each cell gives the achieved frequency, the setup slack and the hold slack,
from the report of each seed. Every arrival of seeds 2 to 4 (100,985 each)
equals the analyser's, and nextpnr printed no hold violation.

| Clock (MHz; ns; ns)          | Required | Seed 2               | Seed 3               | Seed 4               |
|------------------------------|----------|----------------------|----------------------|----------------------|
| clk_core                     | 90       | 100.98; 1.208; 0.408 | 111.86; 2.171; 0.408 | 104.13; 1.508; 0.408 |
| clk_sram                     | 150      | 209.73; 1.898; 0.408 | 221.93; 2.160; 0.408 | 201.45; 1.702; 0.408 |
| u_shell.u_host_link.rx_sclk  | 150      | 198.53; 1.629; 0.408 | 178.54; 1.065; 0.408 | 207.25; 1.841; 0.408 |
| u_shell.u_host_link.tx_sclk  | 150      | 190.91; 1.428; 0.408 | 189.50; 1.389; 0.408 | 181.36; 1.152; 0.408 |
| u_shell.u_media_link.rx_sclk | 150      | 168.83; 0.743; 0.408 | 180.31; 1.120; 0.408 | 177.75; 1.040; 0.408 |
| u_shell.u_media_link.tx_sclk | 150      | 192.60; 1.474; 0.408 | 194.06; 1.513; 0.408 | 193.95; 1.510; 0.408 |
| qspi_sck                     | 50       | 178.38; 14.394; 0.408 | 174.95; 14.284; 0.408 | 172.00; 14.186; 0.408 |

Seed 1 was still routing after 2 h 20 min on a machine shared with the CI
and rate runs (about 71,500 arcs left at iteration 384,000) and has no
figure in this record. The budget script (`flow/io_budget.py`) passed on
seed 2 with the partner credit limits now listed as a crossing: the limit
toggle, acknowledge and bus reach 1.13, 1.20 and 1.61 ns on the host link
against 11.11, 6.67 and 22.22 ns. The longest crossing between two clocks is
3.54 ns (qspi_sck to clk_core). `pnr-x-run6-seed2-units.png` colours each tile
of seed 2 by unit. No bitstream was packed from this run, and the
scheduler's link-loss fixes that followed it (commit 50dab0a) were not
placed.

## Run 7: commit 8c87b13, without regions

The design with the scheduler's link-loss fixes was placed and routed
without regions on seeds 1 to 4, as the reference for the floorplan.

    make -j4 VARIANT=x SEEDS="1 2 3 4" flow-seeds

The cell counts are those of run 6 within ten cells (63,477 TRELLIS_COMB,
75.9 %). Each cell gives the achieved frequency, the setup slack and the hold
slack. Every seed's 100,984 arrivals equal the analyser's, and nextpnr
printed no hold violation.

| Clock (MHz; ns; ns)          | Required | Seed 1               | Seed 2                 | Seed 3               | Seed 4               |
|------------------------------|----------|----------------------|------------------------|----------------------|----------------------|
| clk_core                     | 90       | 104.89; 1.577; 0.408 | 100.60; 1.171; 0.408   | 103.71; 1.469; 0.408 | 100.09; 1.120; 0.408 |
| clk_sram                     | 150      | 236.35; 2.435; 0.409 | 221.43; 2.150; 0.408   | 214.45; 2.003; 0.409 | 220.95; 2.140; 0.408 |
| u_shell.u_host_link.rx_sclk  | 150      | 203.58; 1.754; 0.408 | 206.02; 1.812; 0.408   | 193.46; 1.497; 0.408 | 193.42; 1.496; 0.408 |
| u_shell.u_host_link.tx_sclk  | 150      | 176.43; 0.998; 0.408 | 147.10; -0.132; 0.408  | 195.08; 1.540; 0.408 | 190.77; 1.424; 0.408 |
| u_shell.u_media_link.rx_sclk | 150      | 166.06; 0.644; 0.408 | 213.36; 1.979; 0.408   | 177.53; 1.033; 0.408 | 158.73; 0.366; 0.408 |
| u_shell.u_media_link.tx_sclk | 150      | 195.24; 1.544; 0.408 | 192.01; 1.458; 0.408   | 194.93; 1.536; 0.408 | 192.01; 1.458; 0.408 |
| qspi_sck                     | 50       | 166.11; 13.980; 0.408 | 165.62; 13.962; 0.408 | 167.98; 14.047; 0.408 | 169.84; 14.112; 0.408 |

Seed 2 misses the host TX word clock. The free placement put a DP16KD of
the host link's TX buffer at X69, in the middle of the die, 48 columns from
the flip-flop that registers its output:

    Info:   clk-to-q  4.26  4.26 Source u_shell.u_host_link.u_tx_buffer.memory.0.1.DOB5
    Info:    routing  2.54  6.80 Net u_shell.u_host_link.u_tx_buffer.memory_data[23] (69,22) -> (21,18)

A region that holds each link endpoint's block RAMs beside its banks removes
that path. Run 7 met every clock on seeds 1, 3 and 4 without regions, and
its seed 3 is the reference from which the regions of run 8 are drawn.

## Run 8: regions drawn from run 7, stopped in placement

Region tables were drawn from the unit maps of run 7, seed 3, with
`flow/draw_regions.py` at tile level, with the management port moved into a
rectangle beside bank 4 (X92 to X113, Y83 to Y93), and placed with
`REGIONS=<table>` on the netlist of commit 8c87b13. Table A fitted every
shell region to 86 % LUT fill, table B to 84 %, and table C only grew
regions above 80 %.

| Table | Shell with glue | Cipher region, LUT sites | X cipher | G cipher | Runs |
|-------|-----------------|--------------------------|----------|----------|------|
| A     | 85.2 %          | 42,816                   | 67.0 %   | 90.6 %   | X seeds 1 and 2, G seed 1 |
| B     | 83.1 %          | 41,760                   | 68.7 %   | 93.8 %   | X seed 1 |
| C     | 76.1 %          | 37,896                   | 75.7 %   | 103.3 %  | X seeds 1 and 2 |

None of them got through placement. The X runs of tables A and B were still
in the static placer's strict legaliser after 12 to 22 minutes:

    Info: overlap: COMB=13.5%, FF=4.0%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 64578 cells...

The G run of table A and the X runs of table C legalised, but the
legaliser moved cells far (wirelength 455,478 to 1,068,603 for G, 422,091 to
763,519 for X), and the annealing refinement then stayed at its fifth
iteration for more than 20 minutes (G) and 34 minutes (X). A free placement
legalises with a wirelength increase of about 67,000 and finishes its
refinement in about 8 minutes (run 7). All six runs were stopped. The
static placer ends its spreading with 13.5 to 17.6 % of the LUT sites
overlapped inside the regions, against 10.0 % without regions, and the
legaliser has only the regions' spare sites to resolve them in.

Meanwhile G placed without regions on seed 2 met every clock (run 7 of
`runs/pnr-g.md`), so its placement became the reference for the shell, and
the floorplan is now fixed by locking the shell to its maps (Specification,
section 8.12).

## Run 9: commit 8c87b13 locked to the G reference

The X netlist of commit 8c87b13 was placed and routed on seeds 1 to 4 with
every shell and glue cell bound to its site in the maps of G seed 2 of run 7
(`LOCK=<maps>`, no regions), so only the X cipher was placed.

    make -j4 VARIANT=x FLOW_DIR=build/flow/x-locked REGIONS= LOCK=<G seed 2 maps> SEEDS="1 2 3 4" flow-seeds

The first attempt failed routing on all four seeds on the same shell net:

    Warning: Failed to find a route for arc 1 of net u_shell.u_host_transport.rx_last_LUT4_C_1_Z[66].
    ERROR: Routing design failed.

That LUT feeds two flip-flops. G's packer paired it with `spare_data_..._Q_65`
(DI, in its own slice) and fed the other through M, while X's packer paired
it with the other one (DI, SD 1), so the G sites put that DI input in another
slice, out of reach of its LUT. A second attempt that kept the cipher out of
every shell slice failed the same way. The lock now moves the net of such a
flip-flop from DI to M (SD 0) at the reference site, which it did for 149
locked X flip-flops, and all four seeds then routed.

| Clock (MHz; ns; ns)          | Required | Seed 1               | Seed 2               | Seed 3               | Seed 4               |
|------------------------------|----------|----------------------|----------------------|----------------------|----------------------|
| clk_core                     | 90       | 98.94; 1.004; 0.408  | 99.57; 1.068; 0.408  | 99.53; 1.064; 0.408  | 97.84; 0.890; 0.408  |
| clk_sram                     | 150      | 232.07; 2.357; 0.408 | 229.62; 2.311; 0.408 | 229.10; 2.301; 0.408 | 228.83; 2.296; 0.408 |
| u_shell.u_host_link.rx_sclk  | 150      | 194.67; 1.529; 0.408 | 190.55; 1.418; 0.408 | 192.23; 1.464; 0.408 | 191.17; 1.435; 0.408 |
| u_shell.u_host_link.tx_sclk  | 150      | 194.17; 1.516; 0.408 | 194.17; 1.516; 0.408 | 195.39; 1.548; 0.408 | 194.17; 1.516; 0.408 |
| u_shell.u_media_link.rx_sclk | 150      | 202.80; 1.735; 0.408 | 198.73; 1.634; 0.408 | 200.36; 1.675; 0.408 | 194.82; 1.533; 0.408 |
| u_shell.u_media_link.tx_sclk | 150      | 184.95; 1.259; 0.408 | 184.88; 1.257; 0.408 | 186.19; 1.295; 0.408 | 184.95; 1.259; 0.409 |
| qspi_sck                     | 50       | 166.44; 13.992; 0.408 | 167.87; 14.043; 0.408 | 172.59; 14.206; 0.408 | 166.94; 14.010; 0.408 |

Every seed meets every clock, setup and hold, and each seed's 100,984
arrivals equal the analyser's. With the shell fixed the word clocks vary by
at most 8 MHz between seeds, against 47 MHz in the free run 7. The maps
check (`placement_maps.py --reference`) found no shell or glue cell off its
reference site on any seed, and the shell maps of the four seeds have equal
hashes, while the cipher maps differ:

| Map             | Seeds 1 to 4   | G reference   |
|-----------------|----------------|---------------|
| link_host       | 490e34a602de   | 490e34a602de  |
| glue            | 4588f66ea769   | 4588f66ea769  |
| scheduler       | 9a88384bcb18   | 206fe388fdad (6 cells more) |
| media_transport | 0b94ee4490fd   | 5a6a25e4e08d (231 cells more) |
| cipher_xts      | c8fb3ab57035, 568f51c216dd, c27c79e7134f, 837a1cf715cb | - |

The other eight shell maps equal the reference as link_host does. The
scheduler and media transport maps are the reference maps less the 237 cells
that X's synthesis removes. `pnr-x-run9-seed1-units.png` colours each tile
of seed 1 by unit. No bitstream was packed from this run; the release run
packs them.

## Run 10: commit a2eae04 locked to its G reference

The RTL with the media read fixes was placed on seeds 1 to 4 with the shell
locked to the maps of seed 3 of run 10 of `runs/pnr-g.md`, the G reference
of that RTL. The lock moved 150 flip-flops' data from DI to M. Every seed's
maps check found no shell or glue cell off its reference site (238 reference
cells absent from X), and every seed's 100,984 arrivals equal the
analyser's.

    make -j4 VARIANT=x FLOW_DIR=build/flow/x-fix REGIONS= LOCK=<G run 10 seed 3 maps> SEEDS="1 2 3 4" flow-seeds

| Clock (MHz; ns; ns)          | Required | Seed 1               | Seed 2                | Seed 3               | Seed 4               |
|------------------------------|----------|----------------------|-----------------------|----------------------|----------------------|
| clk_core                     | 90       | 92.58; 0.310; 0.408  | 89.33; -0.083; 0.408  | 92.99; 0.357; 0.408  | 91.60; 0.194; 0.408  |
| clk_sram                     | 150      | 212.68; 1.964; 0.408 | 213.27; 1.977; 0.408  | 213.95; 1.992; 0.408 | 227.58; 2.272; 0.408 |
| u_shell.u_host_link.rx_sclk  | 150      | 197.82; 1.611; 0.408 | 197.28; 1.597; 0.408  | 196.62; 1.580; 0.408 | 198.14; 1.619; 0.408 |
| u_shell.u_host_link.tx_sclk  | 150      | 195.92; 1.562; 0.408 | 191.28; 1.438; 0.408  | 195.92; 1.562; 0.408 | 191.28; 1.438; 0.408 |
| u_shell.u_media_link.rx_sclk | 150      | 196.35; 1.573; 0.408 | 196.35; 1.573; 0.408  | 196.35; 1.573; 0.408 | 196.35; 1.573; 0.408 |
| u_shell.u_media_link.tx_sclk | 150      | 191.09; 1.433; 0.408 | 191.09; 1.433; 0.408  | 191.09; 1.433; 0.408 | 191.09; 1.433; 0.408 |
| qspi_sck                     | 50       | 170.04; 14.119; 0.408 | 171.17; 14.158; 0.408 | 171.09; 14.155; 0.408 | 168.27; 14.057; 0.409 |

Seeds 1, 3 and 4 meet every clock, and seed 2 misses the core clock by
0.083 ns. The core margin is thinner than in run 9 (0.19 to 0.36 ns on the
passing seeds, against 0.89 to 1.07). The failing path starts in the X
cipher's decrypt input FIFO, which seed 2 placed in the bottom right corner
(X124/Y84), and runs through the cipher's combinational `dec_in_ready` and
five levels of the media transport, 35 rows away:

    Info:   clk-to-q  0.40  0.40 Source u_cipher.u_dec.u_in_fifo.level_TRELLIS_FF_Q_4.Q
    Info:    routing  1.99  5.10 Net dec_in_ready (103,75) -> (87,60)
    Info: 1.84 ns logic, 9.36 ns routing

`dec_in_ready` is two levels behind the FIFO's flip-flops, which the unit
boundary rule allows, and the media transport adds five more before its
register, so the path depends on where each seed puts the cipher's input
FIFO. `pnr-x-run10-seed1-units.png` colours each tile of seed 1 by unit.
Bitstreams were packed for seeds 1, 3 and 4 (`make flow-bit` with the same
settings, 1,509,804, 1,509,542 and 1,510,635 bytes).

## Run 11: release 1.1, commit 83d5428, on the committed shell placement

The release RTL (commit 781142a, with the shell and cipher boundary
registered on both sides) was placed by `make release` from a clean clone
on seeds 1 to 4, with every shell and glue cell bound to
`constraints/shell_placement.tbl`, the placement of seed 2 of run 11 of G.

    make -k -j8 release-flow

Every seed met every clock, setup and hold, and kept every shell and glue
cell on its committed site. The shell map hashes of the four seeds are
equal. Only the cipher map differs.

| Seed | Core (MHz; ns) | SRAM      | Host RX word | Host TX word | Media RX word | Media TX word | QSPI       | Hold  | Bitstream (bytes) |
|------|----------------|-----------|--------------|--------------|---------------|---------------|------------|-------|-------------------|
| 1    | 95.48; 0.638   | 229.15    | 175.53       | 187.55       | 201.41        | 197.01        | 173.73     | 0.408 | 1,529,551         |
| 2    | 94.07; 0.481   | 223.16    | 179.86       | 188.04       | 199.28        | 197.01        | 170.33     | 0.408 | 1,529,280         |
| 3    | 93.71; 0.440   | 226.86    | 185.08       | 190.84       | 200.08        | 197.01        | 170.33     | 0.408 | 1,533,540         |
| 4    | 96.81; 0.782   | 222.77    | 184.23       | 191.24       | 197.16        | 197.01        | 170.39     | 0.408 | 1,528,986         |

The worst core path of every seed is now a shell path, the scheduler's
registered slot-bound answer into the key store's command decision, as in
the G reference. It crosses 41 columns and 37 rows of the committed
placement, and only its routing changes with the seed (9.11 to 9.45 ns of
the 10.3 to 10.7 ns path):

    Info:   clk-to-q  0.40  0.40 Source u_shell.u_scheduler.bq_bound_TRELLIS_FF_Q.Q
    Info:    routing  3.77  4.16 Net u_shell.bq_bound (59,38) -> (100,75)
    Info:                          Sink u_shell.u_key_store.word_mask_TRELLIS_FF_Q_3.LSR

The cipher boundary no longer appears among the worst core paths, where
run 10 missed the core clock on seed 2 through the X cipher's decrypt ready.
The budget script passed on seed 1 (section 5 of `runs/io-budgets.md` gives
the method). `pnr-x-run11-seed1-units.png` colours each tile by unit.

## Run 12: two-context sweep engine of 43f2d62, sweep and lock client placed again

The first placement of the second sweep context, on the RTL of commit
43f2d62 with the flow of commit 9bc2048, in the working tree:

    make -k -j8 release-flow

A first attempt with only the sweep engine named stopped before placement on
every seed, because the lock client's netlist no longer matched the
committed placement although its RTL had not changed:

    lock_client: 819 cells without a committed site
    lock_client: 804 committed cells missing from the netlist

Its unit had read every source file of `rtl/sweep`, so the sweep engine's new
text changed how Yosys named and mapped the lock client. The unit now reads
its own source only, and release runs name both units
(`RELEASE_REPLACE = sweep lock_client`). With that, X met every clock, setup
and hold, on seeds 1 to 4 (core 94.47, 91.12, 94.81 and 94.03 MHz), with 0
kept cells moved and the sweep at 80.9 % of its region's free LUT sites. The
G seeds of this run were stopped in routing when the sweep engine's timing
rework (run 13) was ready.

## Run 13: release 1.2, commit 633df49, sweep and lock client placed again

The RTL with the reworked sweep engine (commit 00c7f30) was placed by the
release target from a clean clone of commit 633df49, with every shell and
glue cell but those of the sweep engine and the lock client bound to
`constraints/shell_placement.tbl`, and those two units placed inside their
regions of `flow/regions.tbl`.

    make -k -j8 release-flow

Every seed met every clock, setup and hold. The maps check found 0 kept
cells moved, 0 absent and no replaced cell outside its region, and the map
hashes of the kept units are equal on every seed and to those of run 11.

| Seed | Core (MHz; ns) | SRAM   | Host RX word | Host TX word | Media RX word | Media TX word | QSPI   | Hold  | Bitstream (bytes) |
|------|----------------|--------|--------------|--------------|---------------|---------------|--------|-------|-------------------|
| 1    | 96.41; 0.739   | 234.63 | 188.47       | 192.42       | 200.64        | 195.69        | 173.70 | 0.408 | 1,540,800         |
| 2    | 96.85; 0.786   | 204.54 | 183.82       | 195.69       | 201.33        | 197.01        | 170.65 | 0.408 | 1,541,039         |
| 3    | 93.87; 0.458   | 227.12 | 179.47       | 192.68       | 199.24        | 197.01        | 170.47 | 0.408 | 1,541,497         |
| 4    | 97.06; 0.808   | 243.66 | 188.01       | 190.73       | 197.78        | 197.01        | 173.58 | 0.408 | 1,541,208         |

The worst core path of every seed is still the scheduler's slot-bound answer
into the key store (9.08 to 9.43 ns of routing), so the sweep engine is not
on it. The floorplan report gives the fill of the two replaced regions:

    Placed again       Sites    Kept    Free   Cells    Fill
    sweep LUT           6480    1263    5217    4178   80.1%
    sweep FF            6480     732    5748    1553   27.0%
    lock_client LUT     1128      18    1110    1099   99.0%
    lock_client FF      1128      23    1105     616   55.7%

The lock client's region holds its 1,099 LUTs in 1,110 free sites. The
budget script passed on seed 1 with the SRAM margins of release 1.1 (0.428 ns
write setup at the SRAM, 0.435 ns read setup at the FPGA) and every crossing
within its bound. `pnr-x-run13-seed1-units.png` colours each tile by unit.

## Run 14: the port-mend RTL on the committed shell placement

The RTL of the port mends (that of commit fc5de8c, unchanged to b72b28d)
was placed by the release target in a checkout of commit 353418f with an
empty build folder, every shell and glue cell bound to the placement file of
that commit (seed 2 of run 14 of G) and only the cipher placed:

    make -k -j8 release-flow

Every seed met every clock, setup and hold. The maps check found 0 kept
cells moved and 0 absent, and the map hash of every unit that X holds whole
equals that of the placement file on every seed. The scheduler, media
transport and glue hashes differ from the file's, since X lacks their
G-only cells.

| Seed | Core (MHz; ns) | SRAM   | Host RX word | Host TX word | Media RX word | Media TX word | QSPI   | Hold  | Router1 (s) | Bitstream (bytes) |
|------|----------------|--------|--------------|--------------|---------------|---------------|--------|-------|-------------|-------------------|
| 1    | 102.61; 1.365  | 232.34 | 208.29       | 189.90       | 207.43        | 185.67        | 162.60 | 0.408 | 1,012       | 1,576,817         |
| 2    | 101.91; 1.299  | 239.35 | 201.17       | 191.20       | 207.81        | 185.67        | 162.63 | 0.408 | 1,230       | 1,584,858         |
| 3    | 100.88; 1.198  | 219.97 | 201.13       | 193.91       | 210.39        | 185.67        | 162.07 | 0.408 | 1,052       | 1,578,289         |
| 4    | 102.38; 1.344  | 228.05 | 204.62       | 193.84       | 199.48        | 185.67        | 162.60 | 0.408 | 1,472       | 1,584,770         |

The design takes 68,183 TRELLIS_COMB (81.5 %) and 108 DP16KD. The worst
core path of seed 1 is the shell path of the G reference, from the host
transport's read request slot into a staging bank RAM (9.75 ns, 7.64 ns of
routing). The budget script passed on seed 1 with SRAM margins of 0.428 ns
(write setup at the SRAM) and 0.435 ns (read setup at the FPGA) and every
crossing within its bound; the two optional credit rows have no path, as
before. `pnr-x-run14-seed1-units.png` colours each tile by unit.

## Run 15: release 1.4, the restart-count RTL on the committed shell placement

The release target placed X in a checkout of commit f9c98dc with an empty
build folder, every shell and glue cell bound to the placement file of run
16 of G and only the cipher placed (`make -k -j8 release-flow`).

| Seed | Core (MHz; ns) | SRAM   | Host RX word | Host TX word | Media RX word | Media TX word | QSPI   | Hold  | Router1 (s) | Bitstream (bytes) |
|------|----------------|--------|--------------|--------------|---------------|---------------|--------|-------|-------------|-------------------|
| 1    | 103.69; 1.467  | 207.13 | 186.67       | 187.83       | 199.32        | 190.80        | 170.24 | 0.408 | 839         | 1,584,582         |
| 2    | 102.43; 1.348  | 207.13 | 183.62       | 180.90       | 201.53        | 190.80        | 172.77 | 0.408 | 776         | 1,584,761         |
| 3    | 102.43; 1.348  | 214.32 | 192.46       | 186.29       | 200.04        | 190.80        | 170.56 | 0.408 | 909         | 1,583,796         |
| 4    | 93.33; 0.396   | 211.91 | 194.02       | 180.21       | 200.92        | 190.80        | 175.84 | 0.408 | 814         | 1,584,319         |

Every seed met every clock, setup and hold, with 0 kept cells moved and 0
absent:

    seed_report: variant x passes: committed seed 1 and seeds 2 3 4 meet every clock, setup and hold

The design takes 68,278 TRELLIS_COMB (81.6 %) and 108 DP16KD. Seed 4 keeps
only 0.396 ns of core slack, against 1.35 to 1.47 ns on the others; its
worst path was not read. The budget script passed on seed 1 with SRAM
margins of 0.428 ns (write setup at the SRAM) and 0.435 ns (read setup at
the FPGA) and every crossing within its bound. `make flow-regions` passed.
`pnr-x-run15-seed1-units.png` colours each tile by unit.
