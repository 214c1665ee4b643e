// ============================================================================
// link_rx_phy.v : forwarded clock, input delays and 1:4 gearing
// ============================================================================
module link_rx_phy (
    input  wire        rx_clk_pin,
    input  wire [7:0]  rx_data_pin,

    output wire        rx_sclk,

    input  wire        delay_loadn,
    input  wire [7:0]  delay_move,
    input  wire        delay_direction,

    output reg  [31:0] rx_nibbles
);

    // ------------------------------------------------------------------------
    // Edge clock and divided clock
    // ------------------------------------------------------------------------
    wire rx_eclk;

    ECLKSYNCB u_eclk_sync (
        .ECLKI (rx_clk_pin),
        .STOP  (1'b0),
        .ECLKO (rx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) u_clock_divider (
        .CLKI    (rx_eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_sclk)
    );

    // ------------------------------------------------------------------------
    // Data lanes
    // ------------------------------------------------------------------------
    // DELAYF must sit between the pad and IDDRX2F with no other load, or
    // nextpnr cannot pack it into the IOLOGIC. Q0 is the earliest bit, which
    // goes to bit 3 of the lane nibble.
    wire [31:0] gearbox_bits;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire delayed;

            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) u_delay (
                .A         (rx_data_pin[lane]),
                .LOADN     (delay_loadn),
                .MOVE      (delay_move[lane]),
                .DIRECTION (delay_direction),
                .Z         (delayed),
                .CFLAG     ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            IDDRX2F u_gearbox (
                .D       (delayed),
                .SCLK    (rx_sclk),
                .ECLK    (rx_eclk),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .Q0      (gearbox_bits[4 * lane + 3]),
                .Q1      (gearbox_bits[4 * lane + 2]),
                .Q2      (gearbox_bits[4 * lane + 1]),
                .Q3      (gearbox_bits[4 * lane + 0])
            );
        end
    endgenerate

    always @(posedge rx_sclk)
        rx_nibbles <= gearbox_bits;

endmodule
