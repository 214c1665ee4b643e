// ============================================================================
// frame_unpacker_tb.v : frame ends and entry counts of the unpacker
// ============================================================================
`timescale 1ns/1ps
module frame_unpacker_tb;

    localparam BLOCKS      = 36;
    localparam BLOCK_WORDS = 29;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #5.555 clk = ~clk;

    reg         beat_valid = 1'b0;
    reg  [63:0] beat_data  = 64'd0;
    reg         beat_last  = 1'b0;
    reg  [1:0]  beat_flags = 2'd0;
    wire        beat_ready;
    reg         item_ready = 1'b1;

    wire         item_valid;
    wire [127:0] item_data;
    wire [8:0]   item_index;
    wire         item_entry;
    wire         item_end_ok;
    wire         item_end_bad;
    wire         error;
    wire         busy;
    wire         frame_open;

    frame_unpacker u_unpacker (
        .clk(clk), .rst_n(rst_n), .flush(1'b0),
        .beat_valid(beat_valid), .beat_ready(beat_ready), .beat_data(beat_data),
        .beat_last(beat_last), .beat_flags(beat_flags),
        .item_valid(item_valid), .item_ready(item_ready), .item_data(item_data),
        .item_index(item_index), .item_entry(item_entry), .item_end_ok(item_end_ok),
        .item_end_bad(item_end_bad), .error(error), .busy(busy), .frame_open(frame_open)
    );

    integer failures = 0;

    task check(input condition, input [8*80-1:0] what);
        if (!condition) begin
            $display("FAIL frame_unpacker: %0s", what);
            failures = failures + 1;
        end
    endtask

    // ========================================================================
    // Item monitor
    // ========================================================================
    integer    entries   = 0;
    integer    ends_ok   = 0;
    integer    ends_bad  = 0;
    integer    errors    = 0;
    integer    bad_index = 0;
    integer    bad_data  = 0;
    reg [31:0] expected_word = 32'd0;

    always @(posedge clk) begin
        if (error)
            errors = errors + 1;
        if (item_valid && item_ready) begin
            if (item_entry) begin
                if (item_index != entries)
                    bad_index = bad_index + 1;
                if (item_data != {expected_word, expected_word + 32'd1, expected_word + 32'd2, expected_word + 32'd3})
                    bad_data = bad_data + 1;
                expected_word = expected_word + 32'd4;
                entries = entries + 1;
            end
            if (item_end_ok)
                ends_ok = ends_ok + 1;
            if (item_end_bad)
                ends_bad = ends_bad + 1;
        end
    end

    // ========================================================================
    // Frame source
    // ========================================================================
    // Each block is full beats of two words and a last beat of one word.
    // Word n of a frame is n, so the entries show which words they took.
    reg [31:0] next_word;

    task send_beat(input [31:0] high, input [31:0] low, input last, input [1:0] flags);
        begin
            beat_valid <= 1'b1;
            beat_data  <= {high, low};
            beat_last  <= last;
            beat_flags <= flags;
            @(posedge clk);
            while (!beat_ready)
                @(posedge clk);
            beat_valid <= 1'b0;
        end
    endtask

    task send_blocks(input integer blocks, input integer short_block, input integer block_words);
        integer block;
        integer words;
        integer word;
        reg [1:0] flags;
        begin
            next_word = 32'd0;
            for (block = 0; block < blocks; block = block + 1) begin
                words = (block == short_block) ? block_words : BLOCK_WORDS;
                flags = {block == blocks - 1, block == 0};
                for (word = 0; word + 1 < words; word = word + 2) begin
                    send_beat(next_word, next_word + 32'd1, 1'b0, flags);
                    next_word = next_word + 32'd2;
                end
                send_beat(next_word, 32'd0, 1'b1, flags);
                next_word = next_word + 32'd1;
            end
        end
    endtask

    task send_frame(input integer short_block, input integer block_words);
        send_blocks(BLOCKS, short_block, block_words);
    endtask

    // one block without start of frame
    task send_stray(input [1:0] flags);
        integer word;
        begin
            for (word = 0; word + 1 < BLOCK_WORDS; word = word + 2)
                send_beat(32'hDEAD_0000 + word, 32'hDEAD_0001 + word, 1'b0, flags);
            send_beat(32'hDEAD_00FF, 32'd0, 1'b1, flags);
        end
    endtask

    task settle;
        repeat (20) @(posedge clk);
    endtask

    task start_count;
        begin
            entries       = 0;
            ends_ok       = 0;
            ends_bad      = 0;
            errors        = 0;
            bad_index     = 0;
            bad_data      = 0;
            expected_word = 32'd0;
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================
    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // whole frame
        start_count;
        send_frame(-1, BLOCK_WORDS);
        settle;
        check(entries == 261 && ends_ok == 1 && ends_bad == 0 && errors == 0,
              "good frame: 261 entries and one end_ok without error expected");
        check(bad_index == 0 && bad_data == 0, "good frame: entry index or data wrong");

        // two words short, last block forms no entry
        start_count;
        send_frame(10, BLOCK_WORDS - 2);
        settle;
        $display("short frame: %0d entries, %0d end_ok, %0d end_bad, %0d errors", entries, ends_ok, ends_bad, errors);
        check(entries == 260 && ends_ok == 0, "short frame: 260 entries and no end_ok expected");
        check(ends_bad == 1, "short frame: no end_bad item");
        check(errors == 0, "short frame: counted from its end_bad item, not marked");
        check(!frame_open, "short frame: still open after its end");

        // whole frame after it
        start_count;
        send_frame(-1, BLOCK_WORDS);
        settle;
        check(entries == 261 && ends_ok == 1 && ends_bad == 0 && errors == 0,
              "good frame after a short one: 261 entries and one end_ok expected");

        // two words long, the last entry formed before the last beat
        start_count;
        send_frame(10, BLOCK_WORDS + 2);
        settle;
        $display("long frame: %0d entries, %0d end_ok, %0d end_bad, %0d errors", entries, ends_ok, ends_bad, errors);
        check(entries == 261 && ends_ok == 0, "long frame: 261 entries and no end_ok expected");
        check(ends_bad == 1, "long frame: no end_bad item");
        check(errors == 0, "long frame: counted from its end_bad item, not marked");

        // 37 blocks, closed bad at the 36th, the 37th its own tail
        start_count;
        send_blocks(BLOCKS + 1, -1, BLOCK_WORDS);
        settle;
        $display("37-block frame: %0d entries, %0d end_ok, %0d end_bad, %0d errors", entries, ends_ok, ends_bad, errors);
        check(entries == 261 && ends_ok == 0 && ends_bad == 1, "37-block frame: 261 entries and one end_bad expected");
        check(errors == 0, "37-block frame: its 37th block marked as a stray block");

        // stray block after a good frame
        start_count;
        send_frame(-1, BLOCK_WORDS);
        send_stray(2'b10);
        settle;
        check(ends_ok == 1 && errors == 1, "stray block: one mark expected");
        send_stray(2'b00);
        settle;
        check(errors == 1, "stray run: one mark for the whole run expected");

        // consumer stalls
        start_count;
        fork
            send_frame(-1, BLOCK_WORDS);
            repeat (3000) begin
                @(posedge clk);
                item_ready <= ($random & 3) != 0;
            end
        join
        item_ready <= 1'b1;
        settle;
        check(entries == 261 && ends_ok == 1 && ends_bad == 0 && errors == 0 && bad_data == 0,
              "good frame with consumer stalls: 261 entries and one end_ok expected");

        if (failures == 0)
            $display("PASS frame_unpacker");
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL frame_unpacker: time-out");
        $finish;
    end

endmodule
