# Variant X, full design, first place and route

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

## Cause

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

## Next

Register both directions of every unit boundary of the scheduler (a skid
buffer on each valid and ready pair), pipeline the table scans of
`command_scheduler.v`, time the scheduler, transports, sweep engine and
lock client out of context at 120 MHz and 200 MHz, and place again.

The placement picture is `pnr-x-seed1-placed.png`. The static placer spread
the design over the whole die, so it shows no unit regions yet.
