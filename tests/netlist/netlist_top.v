// ============================================================================
// netlist_top.v : synthesized engine under the RTL top-level name
// ============================================================================
`timescale 1ns/1ps

module khardung_top (
    input  wire        clk_osc,
    input  wire        rst_n,

    input  wire        host_rx_clk,
    input  wire [7:0]  host_rx_data,
    output wire        host_tx_clk,
    output wire [7:0]  host_tx_data,

    input  wire        media_rx_clk,
    input  wire [7:0]  media_rx_data,
    output wire        media_tx_clk,
    output wire [7:0]  media_tx_data,

    output wire        sram_clk,
    output wire [19:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld,
    output wire [3:0]  sram_bw_n,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        irq_n
);

    wire [3:0] link_state;

    khardung_netlist u_netlist (
        .clk_osc        (clk_osc),
        .rst_n          (rst_n),
        .host_rx_clk    (host_rx_clk),
        .host_rx_data   (host_rx_data),
        .host_tx_clk    (host_tx_clk),
        .host_tx_data   (host_tx_data),
        .media_rx_clk   (media_rx_clk),
        .media_rx_data  (media_rx_data),
        .media_tx_clk   (media_tx_clk),
        .media_tx_data  (media_tx_data),
        .sram_clk       (sram_clk),
        .sram_addr      (sram_addr),
        .sram_dq        (sram_dq),
        .sram_ce_n      (sram_ce_n),
        .sram_we_n      (sram_we_n),
        .sram_oe_n      (sram_oe_n),
        .sram_adv_ld    (sram_adv_ld),
        .sram_bw_n      (sram_bw_n),
        .qspi_sck       (qspi_sck),
        .qspi_cs_n      (qspi_cs_n),
        .qspi_io        (qspi_io),
        .irq_n          (irq_n),
        .tap_link_state (link_state)
    );

    // Instance names match the RTL, so the testbench's hierarchical names
    // resolve here
    netlist_reset_taps u_clock_reset ();
    netlist_state_tap  u_shell (.state(link_state));

endmodule

// ============================================================================
// Reset taps
// ============================================================================
// The testbench forces these wires for a reset of one domain. The netlist
// has one reset net for all domains, so such a run cannot be reproduced and
// is stopped here instead of passing without its reset.
module netlist_reset_taps;

    wire arst_core_n     = 1'b1;
    wire arst_sram_n     = 1'b1;
    wire arst_host_rx_n  = 1'b1;
    wire arst_host_tx_n  = 1'b1;
    wire arst_media_rx_n = 1'b1;
    wire arst_media_tx_n = 1'b1;
    wire arst_qspi_n     = 1'b1;

    wire all_released = arst_core_n & arst_sram_n & arst_host_rx_n & arst_host_tx_n &
                        arst_media_rx_n & arst_media_tx_n & arst_qspi_n;

    always @(negedge all_released)
        $fatal(1, "FAIL: a domain reset was forced, which the netlist run does not support");

endmodule

// ============================================================================
// Link state tap
// ============================================================================
module netlist_state_tap (input wire [3:0] state);

    wire [3:0] link_state = state;

endmodule
