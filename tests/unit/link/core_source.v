// ============================================================================
// core_source.v : test frame generator on an endpoint core TX port
// ============================================================================
`timescale 1ns/1ps

module core_source #(
    parameter NAME        = "core source",
    parameter NUM_CLASSES = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   enable,
    output reg                    tx_valid,
    input  wire                   tx_ready,
    output reg  [1:0]             tx_class,
    output reg  [7:0]             tx_flags,
    output reg  [63:0]            tx_data,
    output reg                    tx_last,
    input  wire [NUM_CLASSES-1:0] tx_credit_ok,
    output reg  [31:0]            blocks_sent,
    output reg  [31:0]            frames_sent
);

    `include "frame_pattern.vh"

    integer frame [0:2];
    integer offset [0:2];
    integer beat;
    integer turn;
    integer c;
    integer pick;
    integer length;

    initial begin
        tx_valid    = 1'b0;
        tx_class    = 2'd0;
        tx_flags    = 8'd0;
        tx_data     = 64'd0;
        tx_last     = 1'b0;
        blocks_sent = 32'd0;
        frames_sent = 32'd0;
        beat        = 0;
        turn        = 0;
        for (c = 0; c < 3; c = c + 1) begin
            frame[c]  = 0;
            offset[c] = 0;
        end
    end

    function [31:0] payload;
        input integer class_index;
        input integer index;
        begin
            if (index < frame_length(class_index, frame[class_index]))
                payload = frame_word(class_index, frame[class_index], index);
            else
                payload = 32'd0;
        end
    endfunction

    task present;
        begin
            tx_data <= {payload({30'd0, tx_class}, offset[tx_class] + 2 * beat),
                        (beat == 14) ? 32'd0 : payload({30'd0, tx_class}, offset[tx_class] + 2 * beat + 1)};
            tx_last <= (beat == 14);
        end
    endtask

    always @(posedge clk) begin
        // A core reset loses the block in progress and every unfinished
        // frame, as the engine's own core logic would. A frame counts as
        // begun once the first beat of its first block has been taken.
        if (!rst_n) begin
            tx_valid <= 1'b0;
            for (c = 0; c < NUM_CLASSES; c = c + 1)
                if (offset[c] != 0 || (beat != 0 && tx_class == c)) begin
                    frame[c]  = frame[c] + 1;
                    offset[c] = 0;
                end
            beat = 0;
        end else if (tx_valid && tx_ready) begin
            if (beat == 14) begin
                c = {30'd0, tx_class};
                blocks_sent <= blocks_sent + 1;
                offset[c] = offset[c] + 29;
                if (offset[c] >= frame_length(c, frame[c])) begin
                    frame[c]  = frame[c] + 1;
                    offset[c] = 0;
                    frames_sent <= frames_sent + 1;
                end
                beat = 0;
                tx_valid <= 1'b0;
            end else begin
                beat = beat + 1;
                present;
            end
        end

        // A block starts only on a class with credit, classes in turn
        if (rst_n && beat == 0 && (!tx_valid || tx_ready) && enable) begin
            pick = -1;
            for (c = 0; c < NUM_CLASSES; c = c + 1)
                if (pick < 0 && tx_credit_ok[(turn + c) % NUM_CLASSES])
                    pick = (turn + c) % NUM_CLASSES;
            if (pick >= 0) begin
                turn   = (pick + 1) % NUM_CLASSES;
                length = frame_length(pick, frame[pick]);
                tx_class <= pick[1:0];
                tx_flags <= ((offset[pick] == 0) ? 8'h01 : 8'h00) |
                            ((offset[pick] + 29 >= length) ? (8'h02 | frame_end_flags(pick, frame[pick])) : 8'h00);
                tx_data  <= {payload(pick, offset[pick]), payload(pick, offset[pick] + 1)};
                tx_last  <= 1'b0;
                tx_valid <= 1'b1;
            end
        end
    end

endmodule
