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
