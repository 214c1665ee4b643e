// ============================================================================
// host_model.v : DPU storage port model on the host link partner
// ============================================================================
`timescale 1ns/1ps

module host_model (
    input  wire        clk,
    input  wire [31:0] log_fd,

    // Commands from the scenario, taken on each change of push
    input  wire        push,
    input  wire [7:0]  push_tag,
    input  wire        push_write,
    input  wire [15:0] push_volume,
    input  wire [31:0] push_lba,
    input  wire [15:0] push_count,
    input  wire [31:0] push_seed,

    // Write data holds from the scenario, taken on each change of hold
    input  wire        hold,
    input  wire [7:0]  hold_tag,
    input  wire [31:0] hold_ns,

    // Peer behaviours at the host limits, taken on each change of behave:
    // kind 1 write stall, 2 stale resend, 3 credit hold, 4 credit stall,
    // 5 frame sent again, 6 over-long frame, 7 message on class 1
    input  wire        behave,
    input  wire [2:0]  behave_kind,
    input  wire [7:0]  behave_tag,
    input  wire [31:0] behave_count,
    input  wire [31:0] behave_words,
    input  wire [31:0] behave_ns,

    // Engine resets that lose its commands, and host link disruptions
    input  wire        core_lost,
    input  wire [31:0] link_downs,

    // Drain request and answer, by toggles
    input  wire        drain,
    output reg         drained,

    // Partner frame ports
    output reg         txf_valid,
    input  wire        txf_ready,
    output reg  [1:0]  txf_class,
    output reg  [31:0] txf_data,
    output reg         txf_last,
    output wire [7:0]  txf_flags,
    input  wire [2:0]  rxf_valid,
    output wire [2:0]  rxf_ready,
    input  wire [95:0] rxf_data,
    input  wire [2:0]  rxf_last,
    input  wire [2:0]  rxf_cut,
    input  wire [23:0] rxf_flags,
    input  wire [95:0] rxf_order,

    output reg  [31:0] frames_received
);

    localparam [7:0] OP_CMD_READ    = 8'h01;
    localparam [7:0] OP_CMD_WRITE   = 8'h02;
    localparam [7:0] OP_WRITE_GRANT = 8'h11;
    localparam [7:0] OP_COMPLETION  = 8'h12;
    localparam [7:0] OP_WRITE_DATA  = 8'h21;
    localparam [7:0] OP_READ_DATA   = 8'h22;

    localparam QUEUE   = 256;
    localparam SECTORS = 256;

    localparam [7:0] ST_TIMEOUT = 8'd8;

    // Class 1 is taken only while the host gives read data credit
    reg read_credit;

    initial read_credit = 1'b1;

    assign txf_flags = 8'd0;
    assign rxf_ready = {1'b0, read_credit, 1'b1};

    integer quiet_ns;
    reg     closed_loop;
    reg     any_order;

    initial begin
        quiet_ns = 100000;
        if ($value$plusargs("drain_quiet_ns=%d", quiet_ns)) ;
        closed_loop = $test$plusargs("host_closed_loop");
        any_order   = $test$plusargs("host_any_order");
    end

    task violation;
        input string message;
        begin
            $display("%0d ns host: protocol violation: %0s", $time, message);
            $fatal(1, "host model stopped the run");
        end
    endtask

    // ========================================================================
    // Scenario commands
    // ========================================================================
    reg  [7:0]  queue_tag    [0:QUEUE-1];
    reg         queue_write  [0:QUEUE-1];
    reg  [15:0] queue_volume [0:QUEUE-1];
    reg  [31:0] queue_lba    [0:QUEUE-1];
    reg  [15:0] queue_count  [0:QUEUE-1];
    reg  [31:0] queue_seed   [0:QUEUE-1];
    integer     queue_in;
    integer     queue_out;

    // Requests come as toggles. Each block compares against its own copy,
    // because Verilator may wake a change-sensitive block at time 0.
    reg push_seen;
    reg drain_seen;
    reg hold_seen;

    initial begin
        queue_in   = 0;
        queue_out  = 0;
        push_seen  = 1'b0;
        drain_seen = 1'b0;
        hold_seen  = 1'b0;
    end

    // A rate case closes the loop: the scenario waits for room before its
    // next command, so an engine below the offered rate gives a lower rate
    // instead of an overflow. Every other case fails on an overflow.
    wire room = !closed_loop || (queue_in - queue_out < QUEUE);
    reg  pause_reported;

    initial pause_reported = 1'b0;

    always @(push) if (push != push_seen) begin
        push_seen = push;
        if (queue_in - queue_out >= QUEUE)
            $fatal(1, "host: more than %0d commands waiting for tags", QUEUE);
        if (closed_loop && !pause_reported && queue_in + 1 - queue_out >= QUEUE) begin
            pause_reported = 1'b1;
            $display("%0d ns host: %0d commands waiting for tags, offer paused until one starts", $time, QUEUE);
        end
        queue_tag[queue_in % QUEUE]    = push_tag;
        queue_write[queue_in % QUEUE]  = push_write;
        queue_volume[queue_in % QUEUE] = push_volume;
        queue_lba[queue_in % QUEUE]    = push_lba;
        queue_count[queue_in % QUEUE]  = push_count;
        queue_seed[queue_in % QUEUE]   = push_seed;
        queue_in = queue_in + 1;
    end

    // ========================================================================
    // Write data holds
    // ========================================================================
    // The next grant of a held tag queues its data only hold_ns after it
    // arrives.
    reg         hold_armed   [0:255];
    integer     hold_length  [0:255];
    reg         hold_waiting [0:255];
    real        hold_until   [0:255];
    integer     h;

    // set from a held grant until the tag's last data frame has left
    reg         held_sending [0:255];

    initial
        for (h = 0; h < 256; h = h + 1) begin
            hold_armed[h]   = 1'b0;
            hold_waiting[h] = 1'b0;
            held_sending[h] = 1'b0;
        end

    always @(hold) if (hold != hold_seen) begin
        hold_seen = hold;
        hold_armed[hold_tag]  = 1'b1;
        hold_length[hold_tag] = hold_ns;
    end

    // ========================================================================
    // Peer behaviours at the host limits
    // ========================================================================
    // A write stall sends stall_frames whole frames of the next grant, then
    // stall_words words of the next frame, and the rest stall_resume ns
    // after the stop, or never when stall_resume is zero. Resumed frames go
    // out even when the command has ended, as a late host's would.
    reg         stall_armed   [0:255];
    reg         stall_active  [0:255];
    integer     stall_frames  [0:255];
    integer     stall_words   [0:255];
    integer     stall_resume  [0:255];
    reg         resume_waiting [0:255];
    real        resume_at     [0:255];
    real        held_since    [0:255];

    // A stale resend keeps the frames of a write that completed TIMEOUT
    // unsent and sends them, with their old grant number, ahead of the data
    // of the tag's next grant.
    reg         stale_armed   [0:255];
    reg         stale_ready   [0:255];
    reg  [15:0] stale_volume  [0:255];
    reg  [31:0] stale_lba     [0:255];
    reg  [31:0] stale_seed    [0:255];
    reg  [15:0] stale_count   [0:255];
    reg  [15:0] stale_grant   [0:255];

    // A credit stall stops taking class 1 once credit_blocks blocks of the
    // tag's next read data have been taken
    reg         credit_armed  [0:255];
    integer     credit_blocks [0:255];
    integer     credit_length [0:255];
    real        credit_back_at;
    real        credit_held_at;
    reg         behave_seen;

    // Malformed frames of the next grant of a tag: frame again_index sent a
    // second time, and frame long_index sent first as a frame of long_blocks
    // blocks, each with the complement of its data
    reg         again_armed   [0:255];
    integer     again_index   [0:255];
    integer     again_gap     [0:255];
    reg         long_armed    [0:255];
    integer     long_index    [0:255];
    integer     long_blocks   [0:255];

    initial begin
        for (h = 0; h < 256; h = h + 1) begin
            stall_armed[h]    = 1'b0;
            stall_active[h]   = 1'b0;
            stall_frames[h]   = 0;
            stall_words[h]    = 0;
            stall_resume[h]   = 0;
            resume_waiting[h] = 1'b0;
            stale_armed[h]    = 1'b0;
            stale_ready[h]    = 1'b0;
            credit_armed[h]   = 1'b0;
            again_armed[h]    = 1'b0;
            long_armed[h]     = 1'b0;
        end
        credit_back_at = 0.0;
        credit_held_at = 0.0;
        behave_seen    = 1'b0;
    end

    task withhold_credit;
        input integer length;
        begin
            read_credit    <= 1'b0;
            credit_held_at = $realtime;
            credit_back_at = $realtime + length;
            $display("%0d ns host: class 1 credits withheld for %0d ns", $time, length);
        end
    endtask

    always @(behave) if (behave != behave_seen) begin
        behave_seen = behave;
        case (behave_kind)
            3'd1: begin
                stall_armed[behave_tag]  = 1'b1;
                stall_frames[behave_tag] = behave_count;
                stall_words[behave_tag]  = behave_words;
                stall_resume[behave_tag] = behave_ns;
            end
            3'd2: stale_armed[behave_tag] = 1'b1;
            3'd3: withhold_credit(behave_ns);
            3'd4: begin
                credit_armed[behave_tag]  = 1'b1;
                credit_blocks[behave_tag] = behave_count;
                credit_length[behave_tag] = behave_ns;
            end
            3'd5: begin
                again_armed[behave_tag] = 1'b1;
                again_index[behave_tag] = behave_count;
                again_gap[behave_tag]   = behave_ns;
            end
            3'd6: begin
                long_armed[behave_tag]  = 1'b1;
                long_index[behave_tag]  = behave_count;
                long_blocks[behave_tag] = behave_words;
            end
            3'd7: queue_message_frame(behave_tag);
            default: $fatal(1, "host: peer behaviour kind %0d", behave_kind);
        endcase
    end

    always @(posedge clk)
        if (!read_credit && $realtime >= credit_back_at) begin
            read_credit <= 1'b1;
            $display("%0d ns host: class 1 credits given back after %0d ns", $time,
                     $rtoi($realtime - credit_held_at));
        end

    // ========================================================================
    // Commands in flight, by tag
    // ========================================================================
    reg             busy       [0:255];
    reg             is_write   [0:255];
    reg  [15:0]     volume_of  [0:255];
    reg  [31:0]     lba_of     [0:255];
    reg  [15:0]     count_of   [0:255];
    reg  [31:0]     seed_of    [0:255];
    reg             granted    [0:255];
    reg             completed  [0:255];
    reg             failed_read [0:255];
    reg  [7:0]      cpl_status [0:255];
    reg  [7:0]      cpl_index  [0:255];
    integer         received   [0:255];
    integer         downs_at_start [0:255];
    reg  [SECTORS-1:0] sector_seen [0:255];
    reg  [15:0]     grant_of   [0:255];
    integer         serial_of  [0:255];
    integer         sent_of    [0:255];
    reg  [31:0]     cpl_order  [0:255];
    integer         serials;
    integer         t;

    initial begin
        for (t = 0; t < 256; t = t + 1) begin
            busy[t]        = 1'b0;
            completed[t]   = 1'b0;
            failed_read[t] = 1'b0;
            serial_of[t]   = 0;
        end
        serials = 0;
    end

    task release_tag;
        input integer tag;
        begin
            busy[tag] = 1'b0;
            held_sending[tag] = 1'b0;
        end
    endtask

    // A core reset loses every command in flight, and a drain gives up the
    // commands that met a link disruption
    reg core_lost_seen;
    reg give_up;
    reg give_up_seen;

    initial begin
        core_lost_seen = 1'b0;
        give_up        = 1'b0;
        give_up_seen   = 1'b0;
    end

    task take_losses;
        begin
            if (core_lost != core_lost_seen) begin
                core_lost_seen = core_lost;
                for (t = 0; t < 256; t = t + 1)
                    if (busy[t]) begin
                        $display("%0d ns host: tag %0h given up, lost with the core", $time, t);
                        release_tag(t);
                    end
            end
            if (give_up != give_up_seen) begin
                give_up_seen = give_up;
                for (t = 0; t < 256; t = t + 1)
                    if (busy[t] && downs_at_start[t] != link_downs) begin
                        $display("%0d ns host: tag %0h given up after a host link disruption", $time, t);
                        release_tag(t);
                    end
            end
        end
    endtask

    // ========================================================================
    // Transmit frames
    // ========================================================================
    // Control messages go ahead of write data at every frame boundary.
    reg  [31:0] message_queue [0:4*QUEUE-1];
    integer     messages_in;
    integer     messages_out;
    reg  [7:0]  data_queue_tag   [0:QUEUE-1];
    reg  [15:0] data_queue_index [0:QUEUE-1];
    reg  [15:0] data_queue_volume [0:QUEUE-1];
    reg  [31:0] data_queue_lba    [0:QUEUE-1];
    reg  [31:0] data_queue_seed   [0:QUEUE-1];
    reg  [15:0] data_queue_grant  [0:QUEUE-1];
    integer     data_queue_serial [0:QUEUE-1];
    integer     data_queue_stop   [0:QUEUE-1];
    reg         data_queue_late   [0:QUEUE-1];
    integer     data_queue_words  [0:QUEUE-1];
    reg         data_queue_invert [0:QUEUE-1];
    integer     data_queue_gap    [0:QUEUE-1];
    reg         data_queue_message [0:QUEUE-1];
    real        data_end_at;
    integer     data_in;
    integer     data_out;

    integer     send_kind;
    integer     send_index;
    reg  [7:0]  send_tag;
    reg  [15:0] send_sector;
    reg  [31:0] pattern_state;
    integer     send_entry;

    // A data frame stopped inside keeps its place, and control frames pass it
    reg         paused;
    integer     paused_index;
    reg  [31:0] paused_pattern;
    real        paused_until;

    initial begin
        messages_in  = 0;
        messages_out = 0;
        data_in      = 0;
        data_out     = 0;
        send_kind    = 0;
        send_index   = 0;
        send_entry   = 0;
        paused       = 1'b0;
        data_end_at  = 0.0;
        txf_valid    = 1'b0;
        txf_class    = 2'd0;
        txf_data     = 32'd0;
        txf_last     = 1'b0;
    end

    task queue_message;
        input [31:0] w0;
        input [31:0] w1;
        input [31:0] w2;
        input [31:0] w3;
        begin
            message_queue[(4 * messages_in + 0) % (4 * QUEUE)] = w0;
            message_queue[(4 * messages_in + 1) % (4 * QUEUE)] = w1;
            message_queue[(4 * messages_in + 2) % (4 * QUEUE)] = w2;
            message_queue[(4 * messages_in + 3) % (4 * QUEUE)] = w3;
            messages_in = messages_in + 1;
        end
    endtask

    function [31:0] xorshift32;
        input [31:0] x_in;
        reg   [31:0] x;
        begin
            x = x_in;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift32 = x;
        end
    endfunction

    // Word of the frame being sent, send_kind 1 control and 2 write data
    task present_word;
        begin
            if (send_kind == 1) begin
                txf_class <= 2'd0;
                txf_data  <= (send_index < 4) ? message_queue[(4 * messages_out + send_index) % (4 * QUEUE)] : 32'd0;
                txf_last  <= (send_index == 28);
            end else begin
                txf_class <= 2'd1;
                if (data_queue_message[send_entry % QUEUE])
                    txf_data <= (send_index == 0) ? {OP_CMD_READ, send_tag, 16'd0} : 32'd0;
                else
                    case (send_index)
                        0: txf_data <= {OP_WRITE_DATA, send_tag, send_sector[7:0], 8'd0};
                        1: txf_data <= data_queue_lba[send_entry % QUEUE] + send_sector;
                        2: txf_data <= {data_queue_volume[send_entry % QUEUE], data_queue_grant[send_entry % QUEUE]};
                        3: txf_data <= 32'd0;
                        default: begin
                            if (send_index < 1028) begin
                                pattern_state = xorshift32(pattern_state);
                                txf_data <= pattern_state ^ {32{data_queue_invert[send_entry % QUEUE]}};
                            end else begin
                                txf_data <= 32'd0;
                            end
                        end
                    endcase
                txf_last <= (send_index == data_queue_words[send_entry % QUEUE] - 1);
            end
            txf_valid <= 1'b1;
        end
    endtask

    always @(posedge clk) begin
        if (txf_valid && txf_ready) begin
            if (txf_last) begin
                if (send_kind == 1) begin
                    messages_out = messages_out + 1;
                end else begin
                    data_out = data_out + 1;
                    data_end_at = $realtime;
                    if (data_queue_serial[send_entry % QUEUE] == serial_of[send_tag]) begin
                        sent_of[send_tag] = sent_of[send_tag] + 1;
                        if (send_sector + 1 == count_of[send_tag])
                            held_sending[send_tag] = 1'b0;
                        if (stall_active[send_tag] && stall_frames[send_tag] == sent_of[send_tag] &&
                            stall_words[send_tag] == 0 && held_sending[send_tag])
                            stop_write(send_tag);
                    end
                end
                send_kind = 0;
            end else begin
                send_index = send_index + 1;
                if (send_kind == 2 && send_index == data_queue_stop[send_entry % QUEUE]) begin
                    // Stop inside the frame: the words so far stay queued
                    // in the partner, which sends only whole blocks.
                    paused         = 1'b1;
                    paused_index   = send_index;
                    paused_pattern = pattern_state;
                    paused_until   = (stall_resume[send_tag] == 0) ? -1.0 : $realtime + stall_resume[send_tag];
                    $display("%0d ns host: WRITE_DATA of tag %0h sector %0d stopped after %0d words", $time,
                             send_tag, send_sector, send_index);
                    data_queue_stop[send_entry % QUEUE] = -1;
                    data_queue_late[send_entry % QUEUE] = 1'b1;
                    if (stall_resume[send_tag] != 0)
                        stop_write(send_tag);
                    send_kind = 0;
                end
            end
        end

        if (send_kind == 0) begin
            send_index = 0;
            if (messages_out != messages_in) begin
                send_kind = 1;
            end else if (paused) begin
                if (paused_until >= 0.0 && $realtime >= paused_until) begin
                    paused        = 1'b0;
                    send_kind     = 2;
                    send_index    = paused_index;
                    pattern_state = paused_pattern;
                    $display("%0d ns host: WRITE_DATA of tag %0h sector %0d resumed", $time, send_tag, send_sector);
                end
            end else begin
                // Data of commands given up meanwhile is not sent, unless
                // it is sent late on purpose
                while (data_out != data_in && !data_queue_late[data_out % QUEUE] &&
                       !(busy[data_queue_tag[data_out % QUEUE]] &&
                         data_queue_serial[data_out % QUEUE] == serial_of[data_queue_tag[data_out % QUEUE]]))
                    data_out = data_out + 1;
                if (data_out != data_in && $realtime >= data_end_at + data_queue_gap[data_out % QUEUE]) begin
                    send_kind     = 2;
                    send_entry    = data_out;
                    send_tag      = data_queue_tag[data_out % QUEUE];
                    send_sector   = data_queue_index[data_out % QUEUE];
                    pattern_state = data_queue_seed[data_out % QUEUE] + send_sector;
                end
            end
        end

        if (send_kind == 0)
            txf_valid <= 1'b0;
        else if (!txf_valid || txf_ready)
            present_word;
    end

    // ========================================================================
    // Command start
    // ========================================================================
    integer head;
    reg [15:0] count_field;

    // Queue moves of +host_any_order
    integer pick;
    integer passed;
    reg     pick_found;
    reg     overlaps;
    reg [7:0]  moved_tag;
    reg        moved_write;
    reg [15:0] moved_volume;
    reg [31:0] moved_lba;
    reg [15:0] moved_count;
    reg [31:0] moved_seed;

    function same_range;
        input integer a;
        input integer b;
        begin
            same_range = queue_volume[a] == queue_volume[b] &&
                         queue_lba[a] < queue_lba[b] + queue_count[b] &&
                         queue_lba[b] < queue_lba[a] + queue_count[a];
        end
    endfunction

    // The first queued command whose tag is free and whose range meets none
    // of the commands ahead of it moves to the head. The commands it passes
    // all have busy tags, so no two commands of one tag change places.
    task bring_forward;
        begin
            pick_found = 1'b0;
            for (pick = queue_out + 1; pick < queue_in && !pick_found; pick = pick + 1)
                if (!busy[queue_tag[pick % QUEUE]]) begin
                    overlaps = 1'b0;
                    for (passed = queue_out; passed < pick; passed = passed + 1)
                        if (same_range(pick % QUEUE, passed % QUEUE))
                            overlaps = 1'b1;
                    if (!overlaps) begin
                        pick_found   = 1'b1;
                        moved_tag    = queue_tag[pick % QUEUE];
                        moved_write  = queue_write[pick % QUEUE];
                        moved_volume = queue_volume[pick % QUEUE];
                        moved_lba    = queue_lba[pick % QUEUE];
                        moved_count  = queue_count[pick % QUEUE];
                        moved_seed   = queue_seed[pick % QUEUE];
                        for (passed = pick; passed > queue_out; passed = passed - 1) begin
                            queue_tag[passed % QUEUE]    = queue_tag[(passed - 1) % QUEUE];
                            queue_write[passed % QUEUE]  = queue_write[(passed - 1) % QUEUE];
                            queue_volume[passed % QUEUE] = queue_volume[(passed - 1) % QUEUE];
                            queue_lba[passed % QUEUE]    = queue_lba[(passed - 1) % QUEUE];
                            queue_count[passed % QUEUE]  = queue_count[(passed - 1) % QUEUE];
                            queue_seed[passed % QUEUE]   = queue_seed[(passed - 1) % QUEUE];
                        end
                        queue_tag[queue_out % QUEUE]    = moved_tag;
                        queue_write[queue_out % QUEUE]  = moved_write;
                        queue_volume[queue_out % QUEUE] = moved_volume;
                        queue_lba[queue_out % QUEUE]    = moved_lba;
                        queue_count[queue_out % QUEUE]  = moved_count;
                        queue_seed[queue_out % QUEUE]   = moved_seed;
                    end
                end
        end
    endtask

    task start_command;
        begin
        if (queue_out != queue_in) begin
            head = queue_out % QUEUE;
            if (any_order && busy[queue_tag[head]])
                bring_forward;
            if (!busy[queue_tag[head]]) begin
                t = queue_tag[head];
                busy[t]       = 1'b1;
                is_write[t]   = queue_write[head];
                volume_of[t]  = queue_volume[head];
                lba_of[t]     = queue_lba[head];
                count_of[t]   = queue_count[head];
                seed_of[t]    = queue_seed[head];
                serials       = serials + 1;
                serial_of[t]  = serials;
                sent_of[t]    = 0;
                stall_active[t] = 1'b0;
                granted[t]    = 1'b0;
                completed[t]  = 1'b0;
                received[t]   = 0;
                sector_seen[t] = {SECTORS{1'b0}};
                downs_at_start[t] = link_downs;
                count_field = queue_count[head] - 16'd1;
                failed_read[t] = 1'b0;
                queue_message({queue_write[head] ? OP_CMD_WRITE : OP_CMD_READ, queue_tag[head],
                               count_field[7:0], 8'd0},
                              queue_lba[head], {queue_volume[head], 16'd0}, 32'd0);
                queue_out = queue_out + 1;
            end
        end
        end
    endtask

    // ========================================================================
    // Receive frames
    // ========================================================================
    reg  [31:0] control_frame [0:28];
    integer     control_index;
    reg  [31:0] data_header [0:3];
    reg  [31:0] sector_words [0:1023];
    integer     data_index;
    reg  [31:0] word;
    integer     m;
    integer     grant_index;
    integer     first_late;
    reg  [7:0]  opcode;
    reg  [7:0]  tag;
    integer     sector;

    initial begin
        control_index   = 0;
        data_index      = 0;
        frames_received = 32'd0;
    end

    task finish_command;
        input integer tag_in;
        begin
            $fdisplay(log_fd, "CPL %0d %0h %0h %0h", $time, tag_in, cpl_status[tag_in], cpl_index[tag_in]);
            release_tag(tag_in);
        end
    endtask

    task queue_frame;
        input integer tag_in;
        input integer index;
        input integer stop;
        input         late;
        begin
            if (data_in - data_out >= QUEUE)
                $fatal(1, "host: more than %0d data frames queued", QUEUE);
            data_queue_tag[data_in % QUEUE]    = tag_in;
            data_queue_index[data_in % QUEUE]  = index;
            data_queue_volume[data_in % QUEUE] = volume_of[tag_in];
            data_queue_lba[data_in % QUEUE]    = lba_of[tag_in];
            data_queue_seed[data_in % QUEUE]   = seed_of[tag_in];
            data_queue_grant[data_in % QUEUE]  = grant_of[tag_in];
            data_queue_serial[data_in % QUEUE] = serial_of[tag_in];
            data_queue_stop[data_in % QUEUE]   = stop;
            data_queue_late[data_in % QUEUE]   = late;
            data_queue_words[data_in % QUEUE]  = 1028;
            data_queue_invert[data_in % QUEUE] = 1'b0;
            data_queue_gap[data_in % QUEUE]    = 0;
            data_queue_message[data_in % QUEUE] = 1'b0;
            data_in = data_in + 1;
        end
    endtask

    task queue_data;
        input integer tag_in;
        begin
            for (grant_index = 0; grant_index < count_of[tag_in]; grant_index = grant_index + 1) begin
                if (long_armed[tag_in] && long_index[tag_in] == grant_index) begin
                    long_armed[tag_in] = 1'b0;
                    queue_frame(tag_in, grant_index, -1, 1'b0);
                    data_queue_words[(data_in - 1) % QUEUE]  = 29 * long_blocks[tag_in];
                    data_queue_invert[(data_in - 1) % QUEUE] = 1'b1;
                    $display("%0d ns host: WRITE_DATA of tag %0h sector %0d queued first as a frame of %0d blocks",
                             $time, tag_in, grant_index, long_blocks[tag_in]);
                end
                queue_frame(tag_in, grant_index, -1, 1'b0);
                if (again_armed[tag_in] && again_index[tag_in] == grant_index) begin
                    again_armed[tag_in] = 1'b0;
                    queue_frame(tag_in, grant_index, -1, 1'b0);
                    data_queue_invert[(data_in - 1) % QUEUE] = 1'b1;
                    data_queue_gap[(data_in - 1) % QUEUE]    = again_gap[tag_in];
                    $display("%0d ns host: WRITE_DATA of tag %0h sector %0d queued again %0d ns behind the first",
                             $time, tag_in, grant_index, again_gap[tag_in]);
                end
            end
        end
    endtask

    // A CMD_READ message in a one-block frame on class 1, which the engine
    // must discard. It belongs to no command, so it is sent as a late frame.
    task queue_message_frame;
        input integer tag_in;
        begin
            queue_frame(tag_in, 0, -1, 1'b1);
            data_queue_serial[(data_in - 1) % QUEUE]  = -1;
            data_queue_words[(data_in - 1) % QUEUE]   = 29;
            data_queue_message[(data_in - 1) % QUEUE] = 1'b1;
            $display("%0d ns host: CMD_READ of tag %0h queued as a class 1 frame", $time, tag_in);
        end
    endtask

    // Frames of a stalled grant up to its stop
    task queue_stalled;
        input integer tag_in;
        begin
            for (grant_index = 0; grant_index < count_of[tag_in] && grant_index <= stall_frames[tag_in];
                 grant_index = grant_index + 1)
                if (grant_index < stall_frames[tag_in])
                    queue_frame(tag_in, grant_index, -1, 1'b0);
                else if (stall_words[tag_in] > 0)
                    queue_frame(tag_in, grant_index, stall_words[tag_in], 1'b0);
            if (stall_frames[tag_in] == 0 && stall_words[tag_in] == 0)
                stop_write(tag_in);
        end
    endtask

    // The stop of a stalled write with whole frames: its resume is timed
    // from here
    task stop_write;
        input integer tag_in;
        begin
            if (stall_words[tag_in] == 0)
                $display("%0d ns host: data of tag %0h stopped after %0d whole frames%0s", $time, tag_in,
                         stall_frames[tag_in], stall_resume[tag_in] == 0 ? ", for good" : "");
            if (stall_resume[tag_in] != 0) begin
                resume_waiting[tag_in] = 1'b1;
                resume_at[tag_in]      = $realtime + stall_resume[tag_in];
            end
        end
    endtask

    // The rest of a stalled write, late
    task queue_resumed;
        input integer tag_in;
        begin
            first_late = stall_frames[tag_in] + (stall_words[tag_in] > 0 ? 1 : 0);
            for (grant_index = first_late; grant_index < count_of[tag_in]; grant_index = grant_index + 1)
                queue_frame(tag_in, grant_index, -1, 1'b1);
        end
    endtask

    // Frames of a timed-out grant, sent again under their old grant number
    task queue_stale;
        input integer tag_in;
        begin
            for (grant_index = 0; grant_index < stale_count[tag_in]; grant_index = grant_index + 1) begin
                queue_frame(tag_in, grant_index, -1, 1'b1);
                data_queue_volume[(data_in - 1) % QUEUE] = stale_volume[tag_in];
                data_queue_lba[(data_in - 1) % QUEUE]    = stale_lba[tag_in];
                data_queue_seed[(data_in - 1) % QUEUE]   = stale_seed[tag_in];
                data_queue_grant[(data_in - 1) % QUEUE]  = stale_grant[tag_in];
                data_queue_serial[(data_in - 1) % QUEUE] = -1;
            end
            $display("%0d ns host: %0d stale frames of tag %0h queued under grant number %0d", $time,
                     stale_count[tag_in], tag_in, stale_grant[tag_in]);
            stale_ready[tag_in] = 1'b0;
        end
    endtask

    task take_message;
        input [31:0] w0;
        input [31:0] w2;
        begin
            opcode = w0[31:24];
            tag    = w0[23:16];
            if (opcode == OP_WRITE_GRANT) begin
                if (!busy[tag])
                    $display("%0d ns host: WRITE_GRANT for tag %0h, which is not in flight, ignored", $time, tag);
                else if (!is_write[tag] || granted[tag] || completed[tag])
                    violation($sformatf("WRITE_GRANT for tag %0h, which is not a write waiting for its grant", tag));
                else begin
                    count_field = count_of[tag] - 16'd1;
                    if (w0[15:8] != count_field[7:0])
                        violation($sformatf("WRITE_GRANT for tag %0h names %0d sectors, the command %0d",
                                            tag, w0[15:8] + 1, count_of[tag]));
                    granted[tag]  = 1'b1;
                    grant_of[tag] = w2[15:0];
                    $fdisplay(log_fd, "GRANT %0d %0h %0h", $time, tag, w2[15:0]);
                    if (stale_ready[tag])
                        queue_stale(tag);
                    if (stall_armed[tag]) begin
                        stall_armed[tag]  = 1'b0;
                        stall_active[tag] = 1'b1;
                        held_sending[tag] = 1'b1;
                        held_since[tag]   = $realtime;
                        queue_stalled(tag);
                    end else if (hold_armed[tag]) begin
                        hold_armed[tag]   = 1'b0;
                        hold_waiting[tag] = 1'b1;
                        held_sending[tag] = 1'b1;
                        hold_until[tag]   = $realtime + hold_length[tag];
                        held_since[tag]   = $realtime;
                        $display("%0d ns host: data of tag %0h held for %0d ns", $time, tag, hold_length[tag]);
                    end else begin
                        queue_data(tag);
                    end
                end
            end else if (opcode == OP_COMPLETION) begin
                if (!busy[tag])
                    $display("%0d ns host: COMPLETION for tag %0h, which is not in flight, ignored", $time, tag);
                else if (!is_write[tag] && w0[7:0] != 8'd0 && received[tag] != 0 && w0[7:0] != 8'd4)
                    violation($sformatf("read tag %0h fails with status %0h after %0d of its data frames",
                                        tag, w0[7:0], received[tag]));
                else if (completed[tag])
                    violation($sformatf("second COMPLETION for tag %0h", tag));
                else begin
                    completed[tag]  = 1'b1;
                    cpl_status[tag] = w0[7:0];
                    cpl_index[tag]  = w0[15:8];
                    cpl_order[tag]  = rxf_order[31:0];
                    if (is_write[tag] && w0[7:0] == ST_TIMEOUT && stale_armed[tag] && held_sending[tag]) begin
                        stale_armed[tag]  = 1'b0;
                        stale_ready[tag]  = 1'b1;
                        stale_volume[tag] = volume_of[tag];
                        stale_lba[tag]    = lba_of[tag];
                        stale_seed[tag]   = seed_of[tag];
                        stale_count[tag]  = count_of[tag];
                        stale_grant[tag]  = grant_of[tag];
                    end
                    if (!is_write[tag] && w0[7:0] == ST_TIMEOUT)
                        $display("%0d ns host: read tag %0h completed TIMEOUT, %0d ns after class 1 credits were last withheld",
                                 $time, tag, $rtoi($realtime - credit_held_at));
                    // A good read completes only after all its data, which
                    // may still sit in the class 1 queue of the partner
                    if (!is_write[tag] && w0[7:0] != 8'd0)
                        failed_read[tag] = 1'b1;
                    if (is_write[tag] || w0[7:0] != 8'd0 || received[tag] == count_of[tag])
                        finish_command(tag);
                end
            end else begin
                violation($sformatf("opcode %02h in a control frame to the host", opcode));
            end
        end
    endtask

    task take_read_data;
        begin
            opcode = data_header[0][31:24];
            tag    = data_header[0][23:16];
            sector = data_header[0][15:8];
            if (opcode != OP_READ_DATA)
                violation($sformatf("data frame with opcode %02h to the host", opcode));
            if (failed_read[tag]) begin
                violation($sformatf("READ_DATA for tag %0h after its failing COMPLETION", tag));
            end else if (!busy[tag]) begin
                $display("%0d ns host: READ_DATA for tag %0h, which is not in flight, ignored", $time, tag);
            end else begin
                if (is_write[tag])
                    violation($sformatf("READ_DATA for write tag %0h", tag));
                if (sector >= count_of[tag] || sector_seen[tag][sector])
                    violation($sformatf("READ_DATA for tag %0h sector %0d of %0d, repeated or out of range",
                                        tag, sector, count_of[tag]));
                if (data_header[1] != lba_of[tag] + sector || data_header[2] != {volume_of[tag], 16'd0})
                    violation($sformatf("READ_DATA for tag %0h sector %0d names LBA %0h volume %0h, the command %0h and %0h",
                                        tag, sector, data_header[1], data_header[2][31:16],
                                        lba_of[tag] + sector, volume_of[tag]));
                // A completion goes in a later block than its read's data
                if (completed[tag] && rxf_order[63:32] > cpl_order[tag])
                    violation($sformatf("COMPLETION of read tag %0h went ahead of its sector %0d", tag, sector));
                sector_seen[tag][sector] = 1'b1;
                received[tag] = received[tag] + 1;
                $fwrite(log_fd, "RDATA %0d %0h %0h ", $time, tag, sector);
                for (m = 0; m < 1024; m = m + 1)
                    $fwrite(log_fd, "%08h", sector_words[m]);
                $fwrite(log_fd, "\n");
                if (completed[tag] && received[tag] == count_of[tag])
                    finish_command(tag);
            end
        end
    endtask

    always @(posedge clk) begin
        take_losses;
        start_command;

        // stalled writes resumed, late
        for (h = 0; h < 256; h = h + 1)
            if (resume_waiting[h] && $realtime >= resume_at[h]) begin
                resume_waiting[h] = 1'b0;
                if (busy[h] && !completed[h])
                    $display("%0d ns host: data of tag %0h resumed", $time, h);
                else
                    $display("%0d ns host: data of tag %0h resumed after its command has ended", $time, h);
                queue_resumed(h);
            end

        // held data released, unless its command has ended meanwhile
        for (h = 0; h < 256; h = h + 1)
            if (hold_waiting[h] && $realtime >= hold_until[h]) begin
                hold_waiting[h] = 1'b0;
                if (busy[h] && !completed[h]) begin
                    $display("%0d ns host: held data of tag %0h released", $time, h);
                    queue_data(h);
                end else begin
                    $display("%0d ns host: held data of tag %0h not sent, its command has ended", $time, h);
                end
            end

        // Control frames, up to 7 messages each
        if (rxf_valid[0]) begin
            word = rxf_data[31:0];
            if (rxf_cut[0]) begin
                if (rxf_last[0])
                    control_index = 0;
            end else begin
                control_frame[control_index] = word;
                control_index = control_index + 1;
                if (rxf_last[0]) begin
                    if (control_index != 29)
                        violation($sformatf("control frame of %0d words", control_index));
                    frames_received = frames_received + 1;
                    for (m = 0; m < 7; m = m + 1)
                        if (control_frame[4 * m][31:24] != 8'd0)
                            take_message(control_frame[4 * m], control_frame[4 * m + 2]);
                    control_index = 0;
                end else if (control_index == 29) begin
                    violation("control frame longer than one block");
                end
            end
        end

        // Read data frames
        if (rxf_valid[1] && read_credit) begin
            word = rxf_data[63:32];
            if (rxf_cut[1]) begin
                if (rxf_last[1])
                    data_index = 0;
            end else begin
                if (data_index < 4)
                    data_header[data_index] = word;
                if (data_index == 0 && credit_held_at > 0.0 && received[word[23:16]] == 0 && busy[word[23:16]])
                    $display("%0d ns host: first READ_DATA of tag %0h taken %0d ns after class 1 credits were last withheld",
                             $time, word[23:16], $rtoi($realtime - credit_held_at));
                else if (data_index < 1028)
                    sector_words[data_index - 4] = word;
                data_index = data_index + 1;
                if (data_index % 29 == 0 && credit_armed[data_header[0][23:16]] &&
                    data_index / 29 == credit_blocks[data_header[0][23:16]]) begin
                    credit_armed[data_header[0][23:16]] = 1'b0;
                    $display("%0d ns host: read data of tag %0h sector %0d stopped after %0d blocks", $time,
                             data_header[0][23:16], data_header[0][15:8], data_index / 29);
                    withhold_credit(credit_length[data_header[0][23:16]]);
                end
                if (rxf_last[1]) begin
                    if (data_index != 36 * 29)
                        violation($sformatf("read data frame of %0d words", data_index));
                    frames_received = frames_received + 1;
                    take_read_data;
                    data_index = 0;
                end
            end
        end
    end

    // ========================================================================
    // Drain
    // ========================================================================
    // Every command must complete, except that a command which met a host
    // link disruption or a core reset may have been lost; such a command is
    // given up once the host link has been quiet for quiet_ns. A stalled
    // write's late frames must have left too, so a drain ends with class 1
    // free for the next segment's writes.
    real    last_activity;
    real    last_give_up;
    integer seen_frames;
    integer pending;

    initial begin
        drained       = 1'b0;
        last_activity = 0.0;
        last_give_up  = 0.0;
        seen_frames   = 0;
    end

    always @(posedge clk) begin
        if (frames_received != seen_frames || txf_valid) begin
            seen_frames   = frames_received;
            last_activity = $realtime;
        end
    end

    always @(drain) if (drain != drain_seen) begin
        drain_seen = drain;
        forever begin
            pending = (queue_in != queue_out) ? 1 : 0;
            for (t = 0; t < 256; t = t + 1)
                if (busy[t] || resume_waiting[t])
                    pending = pending + 1;

            // Late frames of a stalled write are the host's own work too
            if (paused)
                pending = pending + 1;
            for (t = data_out; t < data_in; t = t + 1)
                if (data_queue_late[t % QUEUE])
                    pending = pending + 1;
            if (pending == 0)
                break;
            if ($realtime - last_activity > quiet_ns && $realtime - last_give_up > quiet_ns) begin
                give_up      = ~give_up;
                last_give_up = $realtime;
            end
            #100;
        end
        drained = drain;
    end

endmodule
