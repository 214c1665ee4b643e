// ============================================================================
// oddrx1f.v : ECP5 ODDRX1F 2:1 output register model
// ============================================================================
`timescale 1ns/1ps

// D0 leaves on the SCLK rising edge and D1 on the falling edge. The output
// changes with blocking assignments, so a clock forwarded through this cell
// rises before the registers of the same edge update, as on the board.
module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    parameter GSR = "ENABLED";

    reg second;

    initial begin
        Q      = 1'b0;
        second = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            second <= 1'b0;
        else
            second <= D1;
    end

    always @(SCLK or RST) begin
        if (RST)
            Q = 1'b0;
        else if (SCLK)
            Q = D0;
        else
            Q = second;
    end

endmodule
