// ============================================================================
// eclkbridgecs.v : ECP5 ECLKBRIDGECS edge clock bridge model
// ============================================================================
`timescale 1ns/1ps

// The enable latch is the model of the cell's glitch-free gating.
/* verilator lint_off LATCH */

// SEL picks CLK1 when high. The switch is taken only while both clocks are
// low, so no runt pulse leaves the bridge.
module ECLKBRIDGECS (
    input  wire CLK0,
    input  wire CLK1,
    input  wire SEL,
    output wire ECSOUT
);

    reg select;

    initial select = 1'b0;

    always @(CLK0 or CLK1 or SEL) begin
        if (!CLK0 && !CLK1)
            select = SEL;
    end

    assign ECSOUT = select ? CLK1 : CLK0;

endmodule
