// ============================================================================
// core_sink.v : test frame checker on an endpoint core RX port
// ============================================================================
`timescale 1ns/1ps

module core_sink #(
    parameter NAME        = "core sink",
    parameter NUM_CLASSES = 2,
    parameter SEED        = 5
) (
    input  wire                     clk,
    input  wire                     in_reset,
    input  wire                     link_up,
    input  wire [31:0]              loss_events,
    input  wire [7:0]               stall_percent,
    input  wire [NUM_CLASSES-1:0]    rx_valid,
    output reg  [NUM_CLASSES-1:0]    rx_ready,
    input  wire [NUM_CLASSES*64-1:0] rx_data,
    input  wire [NUM_CLASSES-1:0]    rx_last,
    input  wire [NUM_CLASSES*8-1:0]  rx_flags,
    output reg  [31:0]              frames_checked,
    output reg  [31:0]              frames_lost
);

    `include "frame_pattern.vh"

    integer expected [0:2];
    integer current [0:2];
    integer index [0:2];
    integer beat [0:2];
    integer length [0:2];
    integer losses_seen [0:2];
    reg     open [0:2];
    reg [7:0] block_flags [0:2];
    integer c;
    integer half;
    integer random_state;
    reg [31:0] word;

    initial begin
        rx_ready       = {NUM_CLASSES{1'b0}};
        frames_checked = 32'd0;
        frames_lost    = 32'd0;
        random_state   = SEED;
        for (c = 0; c < 3; c = c + 1) begin
            expected[c]    = 0;
            current[c]     = 0;
            index[c]       = 0;
            beat[c]        = 0;
            length[c]      = 0;
            losses_seen[c] = 0;
            open[c]        = 1'b0;
        end
    end

    task fail;
        input string message;
        begin
            $display("%0d ns %0s: %0s", $time, NAME, message);
            $fatal(1, "%0s: frame check failed", NAME);
        end
    endtask

    task take_word;
        input integer class_index;
        input [31:0]  value;
        begin
            if (index[class_index] == 0) begin
                current[class_index] = {8'd0, value[23:0]};
                if (value[31:24] != class_index[7:0])
                    fail($sformatf("class %0d frame starts with %08h", class_index, value));
                if (current[class_index] < expected[class_index])
                    fail($sformatf("class %0d frame %0d repeated or out of order, expected %0d",
                                   class_index, current[class_index], expected[class_index]));
                if (current[class_index] > expected[class_index]) begin
                    if (losses_seen[class_index] == loss_events)
                        fail($sformatf("class %0d frames %0d to %0d missing with no link loss or reset",
                                       class_index, expected[class_index], current[class_index] - 1));
                    frames_lost = frames_lost + (current[class_index] - expected[class_index]);
                end
                // A frame that begins while the link is down starts in the one
                // block read out before the loss, so its cut and the frames
                // lost after it are counted against that loss.
                losses_seen[class_index] = link_up ? loss_events : loss_events - 1;
                expected[class_index] = current[class_index] + 1;
                length[class_index]   = frame_length(class_index, current[class_index]);
            end else if (index[class_index] < length[class_index]) begin
                if (value != frame_word(class_index, current[class_index], index[class_index]))
                    fail($sformatf("class %0d frame %0d word %0d is %08h, expected %08h", class_index,
                                   current[class_index], index[class_index], value,
                                   frame_word(class_index, current[class_index], index[class_index])));
            end else if (value != 32'd0) begin
                fail($sformatf("class %0d frame %0d padding word %0d is %08h", class_index,
                               current[class_index], index[class_index], value));
            end
            index[class_index] = index[class_index] + 1;
        end
    endtask

    always @(posedge clk) begin
        if (in_reset && rx_valid != 0)
            fail($sformatf("rx_valid %b while the core domain is in reset", rx_valid));

        // The consumer's own state goes with a core reset
        if (in_reset)
            for (c = 0; c < NUM_CLASSES; c = c + 1) begin
                beat[c] = 0;
                open[c] = 1'b0;
            end

        for (c = 0; c < NUM_CLASSES; c = c + 1) begin
            if (rx_valid[c] && rx_ready[c]) begin
                if (beat[c] == 0) begin
                    block_flags[c] = rx_flags[8 * c +: 8];
                    if (block_flags[c][0]) begin
                        if (open[c] && losses_seen[c] == loss_events)
                            fail($sformatf("class %0d frame %0d cut by a new frame with no link loss or reset",
                                           c, current[c]));
                        open[c]  = 1'b1;
                        index[c] = 0;
                    end else if (!open[c]) begin
                        if (losses_seen[c] == loss_events)
                            fail($sformatf("class %0d block continues no open frame", c));
                    end
                end

                if (open[c]) begin
                    take_word(c, rx_data[64 * c + 32 +: 32]);
                    if (beat[c] != 14)
                        take_word(c, rx_data[64 * c +: 32]);
                end

                if (rx_last[c] != (beat[c] == 14))
                    fail($sformatf("class %0d rx_last %b on beat %0d", c, rx_last[c], beat[c]));

                if (beat[c] == 14) begin
                    beat[c] = 0;
                    if (open[c] && block_flags[c][1]) begin
                        if (index[c] != ((length[c] + 28) / 29) * 29)
                            fail($sformatf("class %0d frame %0d of %0d words ends after %0d words",
                                           c, current[c], length[c], index[c]));
                        if ((block_flags[c] & 8'h0C) != frame_end_flags(c, current[c]))
                            fail($sformatf("class %0d frame %0d end flags %02h", c, current[c], block_flags[c]));
                        frames_checked = frames_checked + 1;
                        open[c] = 1'b0;
                    end else if (open[c] && index[c] >= ((length[c] + 28) / 29) * 29) begin
                        fail($sformatf("class %0d frame %0d runs past its %0d words", c, current[c], length[c]));
                    end
                end else begin
                    beat[c] = beat[c] + 1;
                end
            end
        end

        for (c = 0; c < NUM_CLASSES; c = c + 1) begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            rx_ready[c] <= ({1'b0, random_state[30:0]} % 100) >= stall_percent;
        end
    end

endmodule
