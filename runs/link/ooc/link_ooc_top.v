// ============================================================================
// link_ooc_top.v : one link endpoint with a core stub for place and route
// ============================================================================
// The stub sends pseudo-random blocks against the credits and folds every
// receive port into one pin, so no endpoint logic is trimmed away.
module link_ooc_top #(
    parameter MEDIA    = 0,
    parameter PLL_SCLK = 0
) (
    input  wire       clk_osc,
    input  wire       rst_n,
    input  wire       link_rx_clk,
    input  wire [7:0] link_rx_data,
    output wire       link_tx_clk,
    output wire [7:0] link_tx_data,
    output reg        status
);

    localparam NUM_RX_CLASSES = MEDIA ? 3 : 2;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire clk_core;
    wire host_tx_eclk;
    wire host_tx_sclk;
    wire media_tx_eclk;
    wire media_tx_sclk;
    wire arst_core_n;
    wire arst_host_rx_n;
    wire arst_host_tx_n;
    wire arst_media_rx_n;
    wire arst_media_tx_n;

    /* verilator lint_off PINCONNECTEMPTY */
    clock_reset u_clock_reset (
        .clk_osc         (clk_osc),
        .rst_pin_n       (rst_n),
        .clk_core        (clk_core),
        .clk_sram        (),
        .host_tx_eclk    (host_tx_eclk),
        .host_tx_sclk    (host_tx_sclk),
        .media_tx_eclk   (media_tx_eclk),
        .media_tx_sclk   (media_tx_sclk),
        .arst_core_n     (arst_core_n),
        .arst_sram_n     (),
        .arst_host_rx_n  (arst_host_rx_n),
        .arst_host_tx_n  (arst_host_tx_n),
        .arst_media_rx_n (arst_media_rx_n),
        .arst_media_tx_n (arst_media_tx_n),
        .arst_qspi_n     (),
        .board_rst_n     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Endpoint
    // ------------------------------------------------------------------------
    wire         tx_ready;
    wire [1:0]   tx_credit_ok;
    wire [NUM_RX_CLASSES-1:0]     rx_valid;
    wire [64*NUM_RX_CLASSES-1:0]  rx_data;
    wire [NUM_RX_CLASSES-1:0]     rx_last;
    wire [8*NUM_RX_CLASSES-1:0]   rx_flags;
    wire         link_up;
    wire         link_lost;
    wire [7:0]   link_event;

    reg  [31:0]  lfsr;
    reg          busy;
    reg  [1:0]   block_class;
    reg  [3:0]   beat;

    link_endpoint #(
        .NUM_RX_CLASSES (NUM_RX_CLASSES),
        .NUM_TX_CLASSES (2),
        .RX_CAP_0       (MEDIA ? 32 : 24),
        .RX_CAP_1       (MEDIA ? 48 : 72),
        .RX_CAP_2       (48),
        .TX_ECLK_BRIDGE (PLL_SCLK ? 0 : 1),
        .TX_SCLK_PLL    (PLL_SCLK)
    ) u_link (
        .rx_clk_pin   (link_rx_clk),
        .rx_data_pin  (link_rx_data),
        .tx_clk_pin   (link_tx_clk),
        .tx_data_pin  (link_tx_data),
        .tx_eclk_in   (MEDIA ? media_tx_eclk : host_tx_eclk),
        .tx_sclk_in   (MEDIA ? media_tx_sclk : host_tx_sclk),
        .arst_rx_n    (MEDIA ? arst_media_rx_n : arst_host_rx_n),
        .arst_tx_n    (MEDIA ? arst_media_tx_n : arst_host_tx_n),
        .clk_core     (clk_core),
        .arst_core_n  (arst_core_n),
        .tx_valid     (busy),
        .tx_ready     (tx_ready),
        .tx_class     (block_class),
        .tx_flags     (lfsr[7:0]),
        .tx_data      ({lfsr, ~lfsr}),
        .tx_last      (beat == 4'd14),
        .tx_credit_ok (tx_credit_ok),
        .rx_valid     (rx_valid),
        .rx_ready     (lfsr[8 +: NUM_RX_CLASSES]),
        .rx_data      (rx_data),
        .rx_last      (rx_last),
        .rx_flags     (rx_flags),
        .link_up      (link_up),
        .link_lost    (link_lost),
        .link_event   (link_event)
    );

    // ------------------------------------------------------------------------
    // Core stub
    // ------------------------------------------------------------------------
    reg [31:0] signature;

    always @(posedge clk_core or negedge arst_core_n) begin
        if (!arst_core_n) begin
            lfsr        <= 32'h1;
            busy        <= 1'b0;
            block_class <= 2'd0;
            beat        <= 4'd0;
            signature   <= 32'd0;
            status      <= 1'b0;
        end else begin
            lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

            if (!busy) begin
                if (tx_credit_ok[lfsr[0]]) begin
                    busy        <= 1'b1;
                    block_class <= {1'b0, lfsr[0]};
                    beat        <= 4'd0;
                end
            end else if (tx_ready) begin
                beat <= beat + 4'd1;
                if (beat == 4'd14)
                    busy <= 1'b0;
            end

            signature <= signature ^ fold(rx_data) ^ {rx_flags[15:0], rx_valid[1:0], rx_last[1:0],
                                                      link_event, link_up, link_lost, ^rx_flags, ^rx_valid};
            status    <= ^signature;
        end
    end

    function [31:0] fold;
        input [64*NUM_RX_CLASSES-1:0] data;
        integer k;
        begin
            fold = 32'd0;
            for (k = 0; k < 2 * NUM_RX_CLASSES; k = k + 1)
                fold = fold ^ data[32*k +: 32];
        end
    endfunction

endmodule
