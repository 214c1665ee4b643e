// ============================================================================
// trellis_io.v : ECP5 pad model for netlist simulation
// ============================================================================
`timescale 1ns/1ps

// T high releases the pad, as for BB. Only the bidirectional pads that the
// netlist holds are modelled.
module TRELLIS_IO (inout wire B, input wire I, input wire T, output wire O);

    parameter DIR = "INPUT";

    initial
        if (DIR != "BIDIR")
            $fatal(1, "TRELLIS_IO %m: direction %0s is not modelled", DIR);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule
