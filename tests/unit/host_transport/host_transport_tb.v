// ============================================================================
// host_transport_tb.v : grant numbers and read credit limit
// ============================================================================
`timescale 1ns/1ps

module host_transport_tb;

    localparam integer US = 90;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clk         = 1'b0;
    reg arst_core_n = 1'b0;

    always #5.555 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    integer failures = 0;

    task check(input condition, input [8*96-1:0] what);
        begin
            if (!condition) begin
                $display("FAIL: %0s (cycle %0d)", what, cycle);
                failures = failures + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------
    wire         tx_valid;
    reg          tx_ready = 1'b1;
    wire [1:0]   tx_class;
    wire [7:0]   tx_flags;
    wire [63:0]  tx_data;
    wire         tx_last;
    reg          credit_data = 1'b1;

    reg          rx_write_valid = 1'b0;
    wire [1:0]   rx_ready;
    reg  [63:0]  rx_write_data  = 64'd0;
    reg          rx_write_last  = 1'b0;
    reg  [1:0]   rx_write_flags = 2'd0;
    reg          link_lost      = 1'b0;

    wire         cmd_valid;
    wire         cmd_write;
    wire [7:0]   cmd_tag;
    wire [7:0]   cmd_count;
    wire [31:0]  cmd_lba;
    wire [15:0]  cmd_volume;

    wire [4:0]   wd_query_tag;
    wire [2:0]   wd_query_index;
    reg          wd_query_ok   = 1'b0;
    reg  [4:0]   wd_query_slot = 5'd0;
    wire         wd_done_valid;
    wire [4:0]   wd_done_tag;
    wire [2:0]   wd_done_index;

    wire         wa_valid;
    wire [4:0]   wa_slot;
    wire [7:0]   wa_index;
    wire [127:0] wa_data;

    reg          msg_valid = 1'b0;
    wire         msg_ready;
    reg  [95:0]  msg_data  = 96'd0;

    reg          rs_valid  = 1'b0;
    wire         rs_ready;
    reg  [4:0]   rs_tag    = 5'd0;
    reg  [2:0]   rs_count  = 3'd0;
    reg  [31:0]  rs_lba    = 32'd0;
    reg  [5:0]   rs_volume = 6'd0;
    wire [4:0]   rs_query_tag;
    wire [2:0]   rs_query_index;
    reg  [4:0]   rs_query_slot = 5'd0;
    wire         sent_valid;
    wire [4:0]   sent_tag;
    wire [2:0]   sent_index;
    wire         sent_last;
    wire         sent_dropped;

    wire         vf_req_ready;
    wire         vf_rsp_valid;
    wire [4:0]   vf_rsp_slot;
    wire         vf_rsp_error;

    wire         rb_req_valid;
    wire [4:0]   rb_req_slot;
    wire [7:0]   rb_req_index;
    reg          rb_rsp_valid = 1'b0;
    reg  [127:0] rb_rsp_data  = 128'd0;

    wire         protocol_error;
    wire         read_frame_sent;

    host_transport dut (
        .clk_core        (clk),
        .arst_core_n     (arst_core_n),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready),
        .tx_class        (tx_class),
        .tx_flags        (tx_flags),
        .tx_data         (tx_data),
        .tx_last         (tx_last),
        .tx_credit_ok    ({credit_data, 1'b1}),
        .rx_valid        ({rx_write_valid, 1'b0}),
        .rx_ready        (rx_ready),
        .rx_data         ({rx_write_data, 64'd0}),
        .rx_last         ({rx_write_last, 1'b0}),
        .rx_flags        ({6'd0, rx_write_flags, 8'd0}),
        .link_lost       (link_lost),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (1'b1),
        .cmd_write       (cmd_write),
        .cmd_tag         (cmd_tag),
        .cmd_count       (cmd_count),
        .cmd_lba         (cmd_lba),
        .cmd_volume      (cmd_volume),
        .wd_query_tag    (wd_query_tag),
        .wd_query_index  (wd_query_index),
        .wd_query_ok     (wd_query_ok),
        .wd_query_slot   (wd_query_slot),
        .wd_done_valid   (wd_done_valid),
        .wd_done_ready   (1'b1),
        .wd_done_tag     (wd_done_tag),
        .wd_done_index   (wd_done_index),
        .wa_valid        (wa_valid),
        .wa_ready        (1'b1),
        .wa_slot         (wa_slot),
        .wa_index        (wa_index),
        .wa_data         (wa_data),
        .msg_valid       (msg_valid),
        .msg_ready       (msg_ready),
        .msg_data        (msg_data),
        .rs_valid        (rs_valid),
        .rs_ready        (rs_ready),
        .rs_tag          (rs_tag),
        .rs_count        (rs_count),
        .rs_lba          (rs_lba),
        .rs_volume       (rs_volume),
        .rs_query_tag    (rs_query_tag),
        .rs_query_index  (rs_query_index),
        .rs_query_slot   (rs_query_slot),
        .sent_valid      (sent_valid),
        .sent_ready      (1'b1),
        .sent_tag        (sent_tag),
        .sent_index      (sent_index),
        .sent_last       (sent_last),
        .sent_dropped    (sent_dropped),
        .vf_req_valid    (1'b0),
        .vf_req_ready    (vf_req_ready),
        .vf_req_slot     (5'd0),
        .vf_rsp_valid    (vf_rsp_valid),
        .vf_rsp_ready    (1'b1),
        .vf_rsp_slot     (vf_rsp_slot),
        .vf_rsp_error    (vf_rsp_error),
        .rb_req_valid    (rb_req_valid),
        .rb_req_ready    (1'b1),
        .rb_req_slot     (rb_req_slot),
        .rb_req_index    (rb_req_index),
        .rb_rsp_valid    (rb_rsp_valid),
        .rb_rsp_data     (rb_rsp_data),
        .rb_rsp_error    (1'b0),
        .protocol_error  (protocol_error),
        .read_frame_sent (read_frame_sent)
    );

    // ------------------------------------------------------------------------
    // Scheduler side
    // ------------------------------------------------------------------------
    // Both lookups answer two cycles after their question, as the scheduler
    // registers the question and the answer.
    reg  [31:0] write_open = 32'd0;
    reg  [4:0]  wd_tag_q   = 5'd0;
    reg  [7:0]  rs_query_q = 8'd0;

    function [4:0] slot_of(input [4:0] tag, input [2:0] index);
        slot_of = tag + {2'd0, index};
    endfunction

    always @(posedge clk) begin
        wd_tag_q      <= wd_query_tag;
        wd_query_ok   <= write_open[wd_tag_q];
        wd_query_slot <= wd_tag_q;
        rs_query_q    <= {rs_query_tag, rs_query_index};
        rs_query_slot <= slot_of(rs_query_q[7:3], rs_query_q[2:0]);
    end

    function [127:0] pattern(input [4:0] slot, input [7:0] index);
        pattern = {3'd0, slot, index, 16'h1234, 24'hC0FFEE, index, 32'h0BAD0000 | index, 27'd0, slot};
    endfunction

    // staging read answers exactly three cycles after the request
    reg [13:0] read_stage [0:2];

    always @(posedge clk) begin
        read_stage[0] <= {rb_req_valid, rb_req_slot, rb_req_index};
        read_stage[1] <= read_stage[0];
        read_stage[2] <= read_stage[1];
        rb_rsp_valid  <= read_stage[1][13];
        rb_rsp_data   <= pattern(read_stage[1][12:8], read_stage[1][7:0]);
    end

    initial begin
        read_stage[0] = 14'd0;
        read_stage[1] = 14'd0;
        read_stage[2] = 14'd0;
    end

    // write port and write data reports
    integer wa_count [0:31];
    integer done_count;
    reg [4:0] done_tag_seen;
    reg [2:0] done_index_seen;
    integer errors_seen;
    integer s;

    initial begin
        for (s = 0; s < 32; s = s + 1)
            wa_count[s] = 0;
        done_count  = 0;
        errors_seen = 0;
    end

    always @(posedge clk) begin
        if (wa_valid)
            wa_count[wa_slot] = wa_count[wa_slot] + 1;
        if (wd_done_valid) begin
            done_count      = done_count + 1;
            done_tag_seen   = wd_done_tag;
            done_index_seen = wd_done_index;
        end
        if (protocol_error)
            errors_seen = errors_seen + 1;
    end

    // sent events
    integer     events;
    reg [9:0]   event_value [0:63];
    integer     event_cycle [0:63];

    initial events = 0;

    always @(posedge clk)
        if (sent_valid) begin
            event_value[events] = {sent_tag, sent_index, sent_last, sent_dropped};
            event_cycle[events] = cycle;
            events = events + 1;
        end

    // ------------------------------------------------------------------------
    // Link monitor
    // ------------------------------------------------------------------------
    integer     tx_beat = 0;
    integer     grants_seen = 0;
    reg [31:0]  grant_w2 [0:15];
    integer     limits_seen = 0;
    integer     data_blocks = 0;
    integer     last_block_cycle = 0;
    integer     frames_good = 0;
    integer     frames_bad = 0;
    reg [7:0]   frame_tag_log [0:63];
    reg [2:0]   frame_sector_log [0:63];
    integer     frame_words = -1;
    integer     frame_block = 0;
    reg [31:0]  frame_word [0:1043];
    reg [31:0]  control_high;
    integer     word_index;
    integer     entry;
    reg [127:0] expected;
    reg [127:0] got;
    reg         frame_ok;
    reg [4:0]   frame_slot;

    task take_control_message(input [31:0] w0, input [31:0] w2);
        begin
            if (w0[31:24] == 8'h11) begin
                grant_w2[grants_seen] = w2;
                grants_seen = grants_seen + 1;
            end
            if (w0[31:24] == 8'h7E)
                limits_seen = limits_seen + 1;
        end
    endtask

    task check_frame;
        begin
            frame_ok   = 1'b1;
            frame_slot = slot_of(frame_word[0][20:16], frame_word[0][10:8]);
            if (frame_word[0][31:24] != 8'h22)
                frame_ok = 1'b0;
            for (entry = 1; entry < 261; entry = entry + 1) begin
                got      = {frame_word[4*entry], frame_word[4*entry+1], frame_word[4*entry+2], frame_word[4*entry+3]};
                expected = (entry <= 256) ? pattern(frame_slot, entry - 1) : 128'd0;
                if (got !== expected)
                    frame_ok = 1'b0;
            end
            frame_tag_log[frames_good + frames_bad]    = frame_word[0][23:16];
            frame_sector_log[frames_good + frames_bad] = frame_word[0][10:8];
            if (frame_ok)
                frames_good = frames_good + 1;
            else
                frames_bad = frames_bad + 1;
        end
    endtask

    always @(posedge clk) begin
        if (tx_valid && tx_ready) begin
            if (tx_class == 2'd0) begin
                if (!tx_beat[0] && tx_beat != 14)
                    control_high = tx_data[63:32];
                else if (tx_beat != 14)
                    take_control_message(control_high, tx_data[63:32]);
            end else begin
                if (tx_beat == 0) begin
                    data_blocks      = data_blocks + 1;
                    last_block_cycle = cycle;
                    if (tx_flags[0]) begin
                        frame_words = 0;
                        frame_block = 0;
                    end
                end
                if (frame_words >= 0) begin
                    frame_word[frame_words] = tx_data[63:32];
                    frame_words = frame_words + 1;
                    if (tx_beat != 14) begin
                        frame_word[frame_words] = tx_data[31:0];
                        frame_words = frame_words + 1;
                    end
                    if (tx_last) begin
                        if (frame_block == 35) begin
                            if (frame_words == 1044)
                                check_frame;
                            else
                                frames_bad = frames_bad + 1;
                            frame_words = -1;
                        end
                        frame_block = frame_block + 1;
                    end
                end
            end
            tx_beat = tx_last ? 0 : tx_beat + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus tasks
    // ------------------------------------------------------------------------
    task send_message(input [31:0] w0, input [31:0] w1, input [31:0] w2);
        begin
            msg_data  <= {w0, w1, w2};
            msg_valid <= 1'b1;
            @(posedge clk);
            while (!msg_ready)
                @(posedge clk);
            msg_valid <= 1'b0;
        end
    endtask

    task set_limit(input [15:0] limit);
        send_message(32'h7E00_0000, {16'd0, limit}, 32'd0);
    endtask

    integer take_cycle;

    task present_send(input [4:0] tag, input [2:0] last_index);
        begin
            rs_tag    <= tag;
            rs_count  <= last_index;
            rs_lba    <= 32'h1000 + tag;
            rs_volume <= 6'd3;
            rs_valid  <= 1'b1;
            @(posedge clk);
            while (!rs_ready)
                @(posedge clk);
            take_cycle = cycle;
            rs_valid <= 1'b0;
        end
    endtask

    task write_beat(input [63:0] data, input last, input [1:0] flags);
        begin
            rx_write_valid <= 1'b1;
            rx_write_data  <= data;
            rx_write_last  <= last;
            rx_write_flags <= flags;
            @(posedge clk);
            while (!rx_ready[1])
                @(posedge clk);
            rx_write_valid <= 1'b0;
        end
    endtask

    // A WRITE_DATA frame, with a grant of regrant_tag sent after
    // regrant_block blocks when regrant_block is not negative
    task write_frame(input [4:0] tag, input [2:0] index, input [15:0] number,
                     input integer regrant_block, input [4:0] regrant_tag);
        integer block;
        integer word;
        integer n;
        reg [31:0] w [0:1043];
        begin
            w[0] = {8'h21, 3'd0, tag, 5'd0, index, 8'd0};
            w[1] = 32'h2000 + tag;
            w[2] = {16'd3, number};
            w[3] = 32'd0;
            for (n = 4; n < 1044; n = n + 1)
                w[n] = (n < 1028) ? {tag, index, n[23:0]} : 32'd0;
            n = 0;
            for (block = 0; block < 36; block = block + 1) begin
                if (block == regrant_block)
                    fork
                        send_message({8'h11, 3'd0, regrant_tag, 16'd0}, 32'h3000, {16'd3, 16'd0});
                    join_none
                for (word = 0; word < 28; word = word + 2) begin
                    write_beat({w[n], w[n+1]}, 1'b0, {block == 35, block == 0});
                    n = n + 2;
                end
                write_beat({w[n], 32'd0}, 1'b1, {block == 35, block == 0});
                n = n + 1;
            end
        end
    endtask

    task wait_us(input integer count);
        repeat (count * US) @(posedge clk);
    endtask

    // An event must match and lie between low and high cycles after from.
    task expect_event(input integer number, input [4:0] tag, input [2:0] index, input last, input dropped,
                      input integer from, input integer low, input integer high);
        begin
            if (events <= number) begin
                $display("FAIL: event %0d (tag %0d index %0d) missing", number, tag, index);
                failures = failures + 1;
            end else begin
                if (event_value[number] !== {tag, index, last, dropped}) begin
                    $display("FAIL: event %0d is %b, expected tag %0d index %0d last %0d dropped %0d",
                             number, event_value[number], tag, index, last, dropped);
                    failures = failures + 1;
                end
                if (high > 0 && (event_cycle[number] - from < low || event_cycle[number] - from > high)) begin
                    $display("FAIL: event %0d came %0d cycles after its start, expected %0d to %0d",
                             number, event_cycle[number] - from, low, high);
                    failures = failures + 1;
                end else if (high > 0) begin
                    $display("event %0d: tag %0d index %0d after %0d cycles", number, tag, index,
                             event_cycle[number] - from);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Four-state check of the control outputs
    // ------------------------------------------------------------------------
    always @(posedge clk)
        if (arst_core_n && cycle > 8)
            if (^{tx_valid, rs_ready, sent_valid, wd_done_valid, wa_valid, msg_ready, protocol_error,
                  rb_req_valid, cmd_valid} === 1'bx) begin
                $display("FAIL: unknown control output at cycle %0d", cycle);
                failures = failures + 1;
            end

    // A frame that never ends stops the cases at a wait, so the run has a
    // limit of its own.
    initial begin
        #3_000_000;
        $display("FAIL: cases not finished after 3 ms, %0d events, %0d frames", events, frames_good);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    integer first_event;
    integer blocks_before;
    integer frames_before;
    integer stall_cycle;

    initial begin
        repeat (4) @(posedge clk);
        arst_core_n <= 1'b1;
        repeat (8) @(posedge clk);

        // default read limit, a send without credit is dropped at 1 ms
        credit_data <= 1'b0;
        present_send(5'd1, 3'd0);
        wait_us(1003);
        expect_event(0, 5'd1, 3'd1, 1'b1, 1'b1, take_cycle, 1000 * US, 1001 * US + 12);
        check(data_blocks == 0, "no block of a dropped send reaches the link");
        credit_data <= 1'b1;
        set_limit(16'd4);

        // grant numbers count from 1 and replace word 2's low half
        send_message({8'h11, 8'd3, 8'd0, 8'd0}, 32'h100, {16'd2, 16'hFFFF});
        send_message({8'h11, 8'd5, 8'd0, 8'd0}, 32'h200, {16'd2, 16'h0000});
        send_message({8'h11, 8'd3, 8'd0, 8'd0}, 32'h300, {16'd7, 16'h0000});
        repeat (200) @(posedge clk);
        check(grants_seen == 3, "three grants reach the link");
        check(grant_w2[0] == {16'd2, 16'd1}, "first grant has number 1");
        check(grant_w2[1] == {16'd2, 16'd2}, "second grant has number 2");
        check(grant_w2[2] == {16'd7, 16'd3}, "third grant has number 3");
        check(limits_seen == 0, "limit message never reaches the link");

        // write data with the tag's number is stored and reported
        write_open = 32'h0000_0028;
        write_frame(5'd3, 3'd0, 16'd3, -1, 5'd0);
        repeat (50) @(posedge clk);
        check(wa_count[3] == 256, "matching frame fills its slot");
        check(done_count == 1 && done_tag_seen == 5'd3, "matching frame is reported");
        check(errors_seen == 0, "matching frame is no error");

        // write data with an older number is dropped at its header
        write_frame(5'd3, 3'd0, 16'd1, -1, 5'd0);
        repeat (50) @(posedge clk);
        check(wa_count[3] == 256, "frame of an older grant writes nothing");
        check(done_count == 1, "frame of an older grant is not reported");
        check(errors_seen == 1, "frame of an older grant is counted");

        // a grant of the tag during the frame stops its report
        write_frame(5'd5, 3'd0, 16'd2, 10, 5'd5);
        repeat (50) @(posedge clk);
        check(wa_count[5] == 256, "superseded frame still reaches its slot");
        check(done_count == 1, "superseded frame is not reported");
        check(grants_seen == 4 && grant_w2[3][15:0] == 16'd4, "regrant has number 4");
        write_frame(5'd5, 3'd0, 16'd4, -1, 5'd0);
        repeat (50) @(posedge clk);
        check(done_count == 2 && done_tag_seen == 5'd5, "frame of the new grant is reported");
        check(errors_seen == 1, "no further protocol error");

        // credit stops after the first block: one late event, then the send goes on
        first_event = events;
        frames_before = frames_good;
        fork
            present_send(5'd7, 3'd1);
            begin
                wait (data_blocks == 10);
                credit_data <= 1'b0;
            end
        join
        wait (data_blocks == 10);
        repeat (20) @(posedge clk);
        blocks_before = data_blocks;
        wait_us(8);
        check(data_blocks == blocks_before, "no block without credit");
        expect_event(first_event, 5'd7, 3'd2, 1'b1, 1'b1, last_block_cycle, 4 * US - 8, 5 * US + 12);
        credit_data <= 1'b1;
        wait (frames_good + frames_bad == frames_before + 2);
        repeat (50) @(posedge clk);
        check(frames_good == frames_before + 2, "late send completes with its data");
        expect_event(first_event + 1, 5'd7, 3'd0, 1'b0, 1'b0, 0, 0, 0);
        expect_event(first_event + 2, 5'd7, 3'd1, 1'b1, 1'b0, 0, 0, 0);
        check(events == first_event + 3, "late send has no other event");

        // no credit before the first block: dropped, and the next send is whole
        first_event = events;
        frames_before = frames_good;
        blocks_before = data_blocks;
        credit_data <= 1'b0;
        present_send(5'd9, 3'd1);
        wait_us(6);
        expect_event(first_event, 5'd9, 3'd1, 1'b1, 1'b1, take_cycle, 4 * US, 5 * US + 12);
        credit_data <= 1'b1;
        present_send(5'd10, 3'd0);
        wait (frames_good + frames_bad == frames_before + 1);
        repeat (50) @(posedge clk);
        check(frames_good == frames_before + 1 && frame_tag_log[frames_good + frames_bad - 1] == 8'd10,
              "send after a drop is whole");
        check(data_blocks == blocks_before + 36, "dropped send left no block");
        expect_event(first_event + 1, 5'd10, 3'd0, 1'b1, 1'b0, 0, 0, 0);

        // the last frame of a late send is still in the packer when the next
        // send is taken and dropped
        first_event = events;
        frames_before = frames_good;
        fork
            present_send(5'd11, 3'd0);
            begin
                wait (data_blocks == blocks_before + 36 + 34);
                credit_data <= 1'b0;
                stall_cycle = cycle;
            end
        join
        wait (data_blocks == blocks_before + 36 + 34);
        repeat (20) @(posedge clk);
        present_send(5'd12, 3'd0);
        wait_us(6);
        expect_event(first_event, 5'd11, 3'd2, 1'b1, 1'b1, last_block_cycle, 4 * US - 8, 5 * US + 12);
        expect_event(first_event + 1, 5'd12, 3'd1, 1'b1, 1'b1, take_cycle, 4 * US, 5 * US + 12);
        credit_data <= 1'b1;
        wait (frames_good + frames_bad == frames_before + 1);
        repeat (50) @(posedge clk);
        check(frames_good == frames_before + 1 && frame_tag_log[frames_good + frames_bad - 1] == 8'd11,
              "tail of the late send survives the drop");
        expect_event(first_event + 2, 5'd11, 3'd0, 1'b1, 1'b0, 0, 0, 0);
        present_send(5'd13, 3'd0);
        wait (frames_good + frames_bad == frames_before + 2);
        repeat (50) @(posedge clk);
        check(frames_good == frames_before + 2 && frame_tag_log[frames_good + frames_bad - 1] == 8'd13,
              "send after the dropped one is whole");
        expect_event(first_event + 3, 5'd13, 3'd0, 1'b1, 1'b0, 0, 0, 0);
        check(events == first_event + 4, "no other event");

        // a limit of zero turns the limit off
        set_limit(16'd0);
        first_event = events;
        frames_before = frames_good;
        credit_data <= 1'b0;
        present_send(5'd14, 3'd0);
        wait_us(20);
        check(events == first_event, "no event with the limit off");
        credit_data <= 1'b1;
        wait (frames_good + frames_bad == frames_before + 1);
        repeat (50) @(posedge clk);
        expect_event(first_event, 5'd14, 3'd0, 1'b1, 1'b0, 0, 0, 0);

        // a host link loss before the first block gives only the cut event
        set_limit(16'd4);
        first_event = events;
        credit_data <= 1'b0;
        present_send(5'd15, 3'd0);
        wait_us(1);
        link_lost <= 1'b1;
        @(posedge clk);
        link_lost <= 1'b0;
        wait_us(8);
        expect_event(first_event, 5'd15, 3'd0, 1'b1, 1'b1, 0, 0, 0);
        check(events == first_event + 1, "link loss gives one event");
        credit_data <= 1'b1;

        check(frames_bad == 0, "every frame on the link is whole");
        check(limits_seen == 0, "limit messages never reach the link");

        if (failures == 0)
            $display("PASS: host_transport, %0d events, %0d frames", events, frames_good);
        else
            $display("FAIL: host_transport, %0d failures", failures);
        $finish;
    end

endmodule
