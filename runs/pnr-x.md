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

