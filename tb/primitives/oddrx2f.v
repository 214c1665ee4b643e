// ============================================================================
// oddrx2f.v : ECP5 ODDRX2F 4:1 output gearing model
// ============================================================================
`timescale 1ns/1ps

module ODDRX2F (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    output reg  Q
);

    parameter GSR = "ENABLED";

    reg [3:0] captured;
    reg [3:0] shifting;
    reg       second_half;

    initial begin
        captured    = 4'd0;
        shifting    = 4'd0;
        second_half = 1'b0;
        Q           = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            captured <= 4'd0;
        else
            captured <= {D3, D2, D1, D0};
    end

    // Serialize D0 first. The word is loaded on the ECLK falling edge in the
    // first half of the SCLK cycle, so D0 leaves on the ECLK rising edge that
    // coincides with the SCLK falling edge.
    always @(ECLK) begin
        if (RST) begin
            Q           = 1'b0;
            shifting    = 4'd0;
            second_half = 1'b0;
        end else if (ECLK) begin
            Q = second_half ? shifting[2] : shifting[0];
        end else if (!SCLK) begin
            Q           = shifting[1];
            second_half = 1'b1;
        end else begin
            Q           = shifting[3];
            shifting    = captured;
            second_half = 1'b0;
        end
    end

endmodule
