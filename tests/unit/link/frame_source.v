// ============================================================================
// frame_source.v : test frame generator on a partner frame port
// ============================================================================
`timescale 1ns/1ps

module frame_source #(
    parameter NAME        = "source",
    parameter NUM_CLASSES = 2
) (
    input  wire        clk,
    input  wire        enable,
    output reg         txf_valid,
    input  wire        txf_ready,
    output reg  [1:0]  txf_class,
    output reg  [31:0] txf_data,
    output reg         txf_last,
    output reg  [7:0]  txf_flags,
    output reg  [31:0] frames_sent
);

    `include "frame_pattern.vh"

    integer frame_count [0:2];
    integer current_class;
    integer index;
    integer length;

    initial begin
        txf_valid     = 1'b0;
        txf_class     = 2'd0;
        txf_data      = 32'd0;
        txf_last      = 1'b0;
        txf_flags     = 8'd0;
        frames_sent   = 32'd0;
        frame_count[0] = 0;
        frame_count[1] = 0;
        frame_count[2] = 0;
        current_class = 0;
        index         = 0;
        length        = frame_length(0, 0);
    end

    always @(posedge clk) begin
        if (txf_valid && txf_ready) begin
            index = index + 1;
            if (index == length) begin
                frame_count[current_class] = frame_count[current_class] + 1;
                frames_sent   <= frames_sent + 1;
                current_class = (current_class + 1) % NUM_CLASSES;
                index         = 0;
                length        = frame_length(current_class, frame_count[current_class]);
            end
        end
        txf_valid <= enable || index != 0;
        txf_class <= current_class[1:0];
        txf_data  <= frame_word(current_class, frame_count[current_class], index);
        txf_last  <= (index == length - 1);
        txf_flags <= (index == length - 1) ? frame_end_flags(current_class, frame_count[current_class]) : 8'd0;
    end

endmodule
