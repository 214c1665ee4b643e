// ============================================================================
// frame_sink.v : test frame checker on a partner frame port
// ============================================================================
`timescale 1ns/1ps

module frame_sink #(
    parameter NAME        = "sink",
    parameter NUM_CLASSES = 2,
    parameter SEED        = 7
) (
    input  wire        clk,
    input  wire [31:0] loss_events,
    input  wire [7:0]  stall_percent,
    input  wire [2:0]  rxf_valid,
    output reg  [2:0]  rxf_ready,
    input  wire [95:0] rxf_data,
    input  wire [2:0]  rxf_last,
    input  wire [2:0]  rxf_cut,
    input  wire [23:0] rxf_flags,
    output reg  [31:0] frames_checked,
    output reg  [31:0] frames_lost
);

    `include "frame_pattern.vh"

    integer expected [0:2];
    integer current [0:2];
    integer index [0:2];
    integer length [0:2];
    integer losses_seen [0:2];
    integer c;
    integer random_state;
    reg [31:0] word;

    initial begin
        rxf_ready      = 3'b000;
        frames_checked = 32'd0;
        frames_lost    = 32'd0;
        random_state   = SEED;
        for (c = 0; c < 3; c = c + 1) begin
            expected[c]    = 0;
            current[c]     = 0;
            index[c]       = 0;
            length[c]      = 0;
            losses_seen[c] = 0;
        end
    end

    task fail;
        input string message;
        begin
            $display("%0d ns %0s: %0s", $time, NAME, message);
            $fatal(1, "%0s: frame check failed", NAME);
        end
    endtask

    always @(posedge clk) begin
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin
            if (rxf_valid[c] && rxf_ready[c]) begin
                word = rxf_data[32 * c +: 32];
                if (rxf_cut[c]) begin
                    if (rxf_last[c]) begin
                        if (losses_seen[c] == loss_events)
                            fail($sformatf("class %0d frame %0d cut with no link loss", c, current[c]));
                        index[c] = 0;
                    end
                end else if (index[c] == 0) begin
                    current[c] = {8'd0, word[23:0]};
                    if (word[31:24] != c[7:0])
                        fail($sformatf("class %0d frame starts with %08h", c, word));
                    if (current[c] < expected[c])
                        fail($sformatf("class %0d frame %0d repeated or out of order, expected %0d",
                                       c, current[c], expected[c]));
                    if (current[c] > expected[c]) begin
                        if (losses_seen[c] == loss_events)
                            fail($sformatf("class %0d frames %0d to %0d missing with no link loss",
                                           c, expected[c], current[c] - 1));
                        frames_lost = frames_lost + (current[c] - expected[c]);
                    end
                    losses_seen[c] = loss_events;
                    expected[c] = current[c] + 1;
                    length[c]   = frame_length(c, current[c]);
                    index[c]    = 1;
                    if (!rxf_flags[8 * c])
                        fail($sformatf("class %0d frame %0d first block lacks start of frame", c, current[c]));
                end else begin
                    if (index[c] < length[c] && word != frame_word(c, current[c], index[c]))
                        fail($sformatf("class %0d frame %0d word %0d is %08h, expected %08h",
                                       c, current[c], index[c], word, frame_word(c, current[c], index[c])));
                    if (index[c] >= length[c] && word != 32'd0)
                        fail($sformatf("class %0d frame %0d padding word %0d is %08h", c, current[c], index[c], word));
                    index[c] = index[c] + 1;
                end

                if (!rxf_cut[c] && index[c] != 0) begin
                    if (rxf_last[c] != (index[c] == ((length[c] + 28) / 29) * 29))
                        fail($sformatf("class %0d frame %0d of %0d words ends at word %0d",
                                       c, current[c], length[c], index[c]));
                    if (rxf_last[c]) begin
                        if ((rxf_flags[8 * c +: 8] & 8'h0C) != frame_end_flags(c, current[c]))
                            fail($sformatf("class %0d frame %0d end flags %02h", c, current[c], rxf_flags[8 * c +: 8]));
                        frames_checked = frames_checked + 1;
                        index[c] = 0;
                    end
                end
            end
        end

        for (c = 0; c < 3; c = c + 1) begin
            random_state = xorshift(random_state);
            rxf_ready[c] <= (random_state % 100) >= stall_percent;
        end
    end

    function integer xorshift;
        input integer seed_in;
        reg [31:0] x;
        begin
            x = seed_in;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift = {1'b0, x[30:0]};
        end
    endfunction

endmodule
