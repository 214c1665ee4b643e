// ============================================================================
// link_tx_phy.v : transmit edge clock and 4:1 output gearing
// ============================================================================
module link_tx_phy #(
    parameter ECLK_BRIDGE   = 1,
    parameter SCLK_FROM_PLL = 0
) (
    input  wire        tx_eclk_in,
    input  wire        tx_sclk_in,
    output wire        tx_sclk,

    input  wire [31:0] tx_word,
    input  wire        clock_run,

    output wire        tx_clk_pin,
    output wire [7:0]  tx_data_pin
);

    // ------------------------------------------------------------------------
    // Edge clock and divided clock
    // ------------------------------------------------------------------------
    // nextpnr gives the first edge clock of every bank ECLK0 and then binds
    // each CLKDIVF fed by a bank edge clock to CLKDIV0, whatever its BEL
    // attribute says, so the receive and transmit dividers of one side
    // collide. The transmit divider therefore has an ECLKSYNCB of its own on
    // the same PLL output, which nextpnr does not promote, and the flow binds
    // that pair to ECLKSYNC1 and CLKDIV1 of the side (flow/clock_sites.tbl).
    // ECLK_BRIDGE keeps the older left-side workaround through ECLKBRIDGECS,
    // and SCLK_FROM_PLL takes the word clock from the PLL (tx_sclk_in).
    wire eclk_source;
    wire tx_eclk;

    generate
        if (ECLK_BRIDGE != 0) begin : g_bridge
            ECLKBRIDGECS u_eclk_bridge (
                .CLK0   (tx_eclk_in),
                .CLK1   (tx_eclk_in),
                .SEL    (1'b0),
                .ECSOUT (eclk_source)
            );
        end else begin : g_direct
            assign eclk_source = tx_eclk_in;
        end
    endgenerate

    ECLKSYNCB u_eclk_sync (
        .ECLKI (eclk_source),
        .STOP  (1'b0),
        .ECLKO (tx_eclk)
    );

    generate
        if (SCLK_FROM_PLL != 0) begin : g_pll_sclk
            assign tx_sclk = tx_sclk_in;
        end else begin : g_divider
            wire divider_eclk;

            if (ECLK_BRIDGE != 0) begin : g_shared_sync
                assign divider_eclk = tx_eclk;
            end else begin : g_own_sync
                ECLKSYNCB u_divider_sync (
                    .ECLKI (eclk_source),
                    .STOP  (1'b0),
                    .ECLKO (divider_eclk)
                );
            end

            CLKDIVF #(
                .DIV ("2.0")
            ) u_clock_divider (
                .CLKI    (divider_eclk),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .CDIVX   (tx_sclk)
            );

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_sclk = tx_sclk_in;
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Forwarded clock
    // ------------------------------------------------------------------------
    // The pattern 1010 puts a rising edge at the start of the first and the
    // third bit of each lane nibble. clock_run comes from the same retimed TX
    // reset as the data lanes, so the clock stops low with them in reset.
    ODDRX2F u_clock_lane (
        .SCLK (tx_sclk),
        .ECLK (tx_eclk),
        .RST  (1'b0),
        .D0   (clock_run),
        .D1   (1'b0),
        .D2   (clock_run),
        .D3   (1'b0),
        .Q    (tx_clk_pin)
    );

    // ------------------------------------------------------------------------
    // Data lanes
    // ------------------------------------------------------------------------
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            ODDRX2F u_gearbox (
                .SCLK (tx_sclk),
                .ECLK (tx_eclk),
                .RST  (1'b0),
                .D0   (tx_word[4 * lane + 3]),
                .D1   (tx_word[4 * lane + 2]),
                .D2   (tx_word[4 * lane + 1]),
                .D3   (tx_word[4 * lane + 0]),
                .Q    (tx_data_pin[lane])
            );
        end
    endgenerate

endmodule
