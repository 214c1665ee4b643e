// ============================================================================
// dcca.v : ECP5 DCCA primary clock buffer model
// ============================================================================
`timescale 1ns/1ps

// The enable latch is the model of the cell's glitch-free gating.
/* verilator lint_off LATCH */

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    reg enable;

    initial enable = 1'b1;

    always @(CLKI or CE) begin
        if (!CLKI)
            enable = CE;
    end

    assign CLKO = CLKI & enable;

endmodule
