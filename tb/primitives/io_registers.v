// ============================================================================
// io_registers.v : ECP5 I/O cell flip-flop models
// ============================================================================
// Each register starts at its reset value, as the global set/reset leaves it
// after configuration.
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Input registers
// ----------------------------------------------------------------------------
module IFS1P3BX (input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b1;
    always @(posedge SCLK or posedge PD)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module IFS1P3DX (input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module IFS1P3IX (input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module IFS1P3JX (input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b1;
    always @(posedge SCLK)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Output registers
// ----------------------------------------------------------------------------
module OFS1P3BX (input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b1;
    always @(posedge SCLK or posedge PD)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module OFS1P3DX (input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3IX (input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3JX (input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q);
    parameter GSR = "ENABLED";
    initial Q = 1'b1;
    always @(posedge SCLK)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
endmodule
