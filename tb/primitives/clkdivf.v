// ============================================================================
// clkdivf.v : ECP5 CLKDIVF edge clock divider model
// ============================================================================
`timescale 1ns/1ps

module CLKDIVF (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    localparam HALF = (DIV == "4.0") ? 2 : 1;

    integer count;

    initial begin
        CDIVX = 1'b0;
        count = 0;
        if (DIV != "2.0" && DIV != "4.0")
            $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);
    end

    // ALIGNWD high holds the output for one input cycle, which slips the
    // divided clock by one edge clock period
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            count <= 0;
        end else if (!ALIGNWD) begin
            if (count == HALF - 1) begin
                CDIVX <= ~CDIVX;
                count <= 0;
            end else begin
                count <= count + 1;
            end
        end
    end

endmodule
