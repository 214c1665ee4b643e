// ============================================================================
// eclksyncb.v : ECP5 ECLKSYNCB edge clock stop model
// ============================================================================
`timescale 1ns/1ps

// The enable latch is the model of the cell's glitch-free gating.
/* verilator lint_off LATCH */

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg enable;

    initial enable = 1'b1;

    // STOP takes effect only while the clock is low, so no runt pulse leaves
    always @(ECLKI or STOP) begin
        if (!ECLKI)
            enable = !STOP;
    end

    assign ECLKO = ECLKI & enable;

endmodule
