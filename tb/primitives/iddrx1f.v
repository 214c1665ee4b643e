// ============================================================================
// iddrx1f.v : ECP5 IDDRX1F 1:2 input register model
// ============================================================================
`timescale 1ns/1ps

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    parameter GSR = "ENABLED";

    reg rising;
    reg falling;

    initial begin
        Q0      = 1'b0;
        Q1      = 1'b0;
        rising  = 1'b0;
        falling = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rising <= 1'b0;
            Q0     <= 1'b0;
            Q1     <= 1'b0;
        end else begin
            rising <= D;
            Q0     <= rising;
            Q1     <= falling;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            falling <= 1'b0;
        else
            falling <= D;
    end

endmodule
