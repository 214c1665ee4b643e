// ============================================================================
// io_buffers.v : ECP5 I/O buffer models
// ============================================================================
`timescale 1ns/1ps

// T high releases the pad, as in the library
module BB (input wire I, input wire T, output wire O, inout wire B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module OBZ (input wire I, input wire T, output wire O);
    assign O = T ? 1'bz : I;
endmodule

module OB (input wire I, output wire O);
    assign O = I;
endmodule

module IB (input wire I, output wire O);
    assign O = I;
endmodule
