// ============================================================================
// iddrx2f.v : ECP5 IDDRX2F 1:4 input gearing model
// ============================================================================
`timescale 1ns/1ps

module IDDRX2F (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    parameter GSR = "ENABLED";

    reg [7:0] history;
    reg [3:0] window;
    reg [1:0] slip;

    initial begin
        history = 8'd0;
        window  = 4'd0;
        slip    = 2'd0;
        {Q0, Q1, Q2, Q3} = 4'b0000;
    end

    // Sample on both edges of ECLK. The window is taken at the falling edge
    // that follows an SCLK rise, because SCLK rises together with ECLK and a
    // snapshot on that edge would race the sample taken there.
    always @(ECLK) begin
        history = {history[6:0], D};
        if (!ECLK && SCLK)
            window = history[{1'b0, slip} +: 4];
    end

    // Each SCLK cycle with ALIGNWD high moves the word boundary by one bit
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            slip <= 2'd0;
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        end else begin
            {Q0, Q1, Q2, Q3} <= window;
            if (ALIGNWD)
                slip <= slip + 2'd1;
        end
    end

endmodule
