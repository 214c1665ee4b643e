// ============================================================================
// bridge_model.v : media bridge model with a sector store
// ============================================================================
`timescale 1ns/1ps

module bridge_model #(
    parameter MAX_SECTORS = 4096,
    parameter MAX_WRITES  = 64
) (
    input  wire        clk,
    input  wire [31:0] log_fd,

    // Latency overrides from the scenario, taken on each change of push
    input  wire        push,
    input  wire [31:0] push_lba,
    input  wire [31:0] push_delay_ns,

    // Sweep read frames to drop, taken on each change of drop
    input  wire        drop,
    input  wire [31:0] drop_lba,

    // Held answers from the scenario, taken on each change of hold
    input  wire        hold,
    input  wire [3:0]  hold_kind,
    input  wire [31:0] hold_lba,
    input  wire [31:0] hold_ns,

    // Final image, written on each change of dump
    input  wire        dump,
    output reg         dumped,

    // Partner frame ports
    output reg         txf_valid,
    input  wire        txf_ready,
    output reg  [1:0]  txf_class,
    output reg  [31:0] txf_data,
    output reg         txf_last,
    output wire [7:0]  txf_flags,
    input  wire [2:0]  rxf_valid,
    output reg  [2:0]  rxf_ready,
    input  wire [95:0] rxf_data,
    input  wire [2:0]  rxf_last,
    input  wire [2:0]  rxf_cut,
    input  wire [23:0] rxf_flags,
    input  wire [95:0] rxf_order,

    output reg  [31:0] frames_received
);

    localparam [7:0] OP_SESSION_OPEN  = 8'h31;
    localparam [7:0] OP_READ_REQ      = 8'h32;
    localparam [7:0] OP_READ_GRANT    = 8'h33;
    localparam [7:0] OP_SESSION_READY = 8'h41;
    localparam [7:0] OP_READ_READY    = 8'h42;
    localparam [7:0] OP_WRITE_ACK     = 8'h43;
    localparam [7:0] OP_MEDIA_WRITE   = 8'h51;
    localparam [7:0] OP_MEDIA_READ    = 8'h52;

    localparam STATUS_OK        = 8'd0;
    localparam STATUS_DISCARDED = 8'd2;

    localparam QUEUE     = 512;
    localparam OVERRIDES = 256;

    assign txf_flags = 8'd0;

    task violation;
        input string message;
        begin
            $display("%0d ns bridge: protocol violation: %0s", $time, message);
            $fatal(1, "bridge model stopped the run");
        end
    endtask

    // ========================================================================
    // Latency settings
    // ========================================================================
    integer read_ns;
    integer read_min_ns;
    integer read_max_ns;
    integer write_min_ns;
    integer write_max_ns;
    integer random_state;

    initial begin
        read_ns      = 2000;
        write_min_ns = 500;
        write_max_ns = 3000;
        random_state = 32'h0B1D_6E05;
        if ($value$plusargs("media_read_ns=%d", read_ns)) ;
        read_min_ns = read_ns;
        read_max_ns = read_ns;
        if ($value$plusargs("media_read_min_ns=%d", read_min_ns)) ;
        if ($value$plusargs("media_read_max_ns=%d", read_max_ns)) ;
        if (read_max_ns < read_min_ns)
            $fatal(1, "bridge: media_read_max_ns is below media_read_min_ns");
        if ($value$plusargs("media_write_min_ns=%d", write_min_ns)) ;
        if ($value$plusargs("media_write_max_ns=%d", write_max_ns)) ;
        if ($value$plusargs("seed=%d", random_state)) ;
        if (write_max_ns < write_min_ns)
            $fatal(1, "bridge: media_write_max_ns is below media_write_min_ns");
    end

    reg  [31:0] override_lba   [0:OVERRIDES-1];
    integer     override_delay [0:OVERRIDES-1];
    reg         override_live  [0:OVERRIDES-1];
    integer     overrides;
    integer     o;

    // Requests come as toggles. Each block compares against its own copy,
    // because Verilator may wake a change-sensitive block at time 0.
    reg push_seen;
    reg dump_seen;
    reg drop_seen;

    reg  [31:0] drop_target [0:OVERRIDES-1];
    reg         drop_live   [0:OVERRIDES-1];
    integer     drops;

    initial begin
        overrides = 0;
        drops     = 0;
        push_seen = 1'b0;
        dump_seen = 1'b0;
        drop_seen = 1'b0;
    end

    always @(drop) if (drop != drop_seen) begin
        drop_seen = drop;
        if (drops == OVERRIDES)
            $fatal(1, "bridge: more than %0d dropped frames", OVERRIDES);
        drop_target[drops] = drop_lba;
        drop_live[drops]   = 1'b1;
        drops = drops + 1;
    end

    // The first unused drop of lba is used up
    function integer take_drop;
        input [31:0] lba;
        integer      found;
        begin
            found = 0;
            for (o = 0; o < drops; o = o + 1)
                if (!found && drop_live[o] && drop_target[o] == lba) begin
                    found = 1;
                    drop_live[o] = 1'b0;
                end
            take_drop = found;
        end
    endfunction

    always @(push) if (push != push_seen) begin
        push_seen = push;
        if (overrides == OVERRIDES)
            $fatal(1, "bridge: more than %0d latency overrides", OVERRIDES);
        override_lba[overrides]   = push_lba;
        override_delay[overrides] = push_delay_ns;
        override_live[overrides]  = 1'b1;
        overrides = overrides + 1;
    end

    // Latency of one access to lba, or -1 without an override; the first
    // unused override of that LBA is used up
    function integer take_override;
        input [31:0] lba;
        integer      found;
        begin
            found = -1;
            for (o = 0; o < overrides; o = o + 1)
                if (found < 0 && override_live[o] && override_lba[o] == lba) begin
                    found = override_delay[o];
                    override_live[o] = 1'b0;
                end
            take_override = found;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Held answers
    // ------------------------------------------------------------------------
    // Each B line holds one answer of the next access of its kind and LBA
    // for its time. An answer still held at a SESSION_OPEN goes out at once,
    // under its own epoch and ahead of SESSION_READY, which is the latest a
    // bridge can answer. A B line that no access used fails the run at the
    // final image, so a case that misses its window does not pass.
    localparam HOLD_READY       = 4'd0;
    localparam HOLD_ACK         = 4'd1;
    localparam HOLD_SWEEP_READY = 4'd2;
    localparam HOLD_SWEEP_ACK   = 4'd3;
    localparam HOLD_SWEEP_FRAME = 4'd4;
    localparam HOLD_SWEEP_STALE = 4'd5;
    localparam HOLD_ABORT_OK    = 4'd6;
    localparam STRAY_FRAME      = 4'd7;

    reg  [3:0]  held_kind [0:OVERRIDES-1];
    reg  [31:0] held_lba  [0:OVERRIDES-1];
    integer     held_ns   [0:OVERRIDES-1];
    reg         held_live [0:OVERRIDES-1];
    integer     holds;
    reg         hold_seen;
    integer     h;

    initial begin
        holds     = 0;
        hold_seen = 1'b0;
    end

    // A stray MEDIA_READ frame of the current epoch, for a request id that
    // need not be outstanding, comes through the hold port with hold_lba as
    // its id and hold_ns as its length in blocks
    reg         stray_pending;
    reg  [7:0]  stray_id;
    integer     stray_blocks;

    initial stray_pending = 1'b0;

    always @(hold) if (hold != hold_seen && hold_kind == STRAY_FRAME) begin
        hold_seen     = hold;
        stray_pending = 1'b1;
        stray_id      = hold_lba[7:0];
        stray_blocks  = hold_ns;
    end else if (hold != hold_seen) begin
        hold_seen = hold;
        if (holds == OVERRIDES)
            $fatal(1, "bridge: more than %0d held answers", OVERRIDES);
        held_kind[holds] = hold_kind;
        held_lba[holds]  = hold_lba;
        held_ns[holds]   = hold_ns;
        held_live[holds] = 1'b1;
        holds = holds + 1;
    end

    // Hold time of the first unused hold of that kind and LBA, or -1
    function integer take_hold;
        input [3:0]  kind;
        input [31:0] lba;
        integer      found;
        begin
            found = -1;
            for (h = 0; h < holds; h = h + 1)
                if (found < 0 && held_live[h] && held_kind[h] == kind && held_lba[h] == lba) begin
                    found = held_ns[h];
                    held_live[h] = 1'b0;
                end
            take_hold = found;
        end
    endfunction

    function integer next_random;
        input integer bound;
        reg   [31:0]  x;
        begin
            x = random_state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            random_state = x;
            next_random = (bound <= 0) ? 0 : ({1'b0, x[30:0]} % bound);
        end
    endfunction

    // ========================================================================
    // Sector store
    // ========================================================================
    reg  [15:0] store_volume [0:MAX_SECTORS-1];
    reg  [31:0] store_lba    [0:MAX_SECTORS-1];
    reg  [31:0] store_meta   [0:MAX_SECTORS*16-1];
    reg  [31:0] store_data   [0:MAX_SECTORS*1024-1];
    integer     sectors;
    integer     s;

    function integer find_sector;
        input [15:0] volume;
        input [31:0] lba;
        integer      found;
        begin
            found = -1;
            for (s = 0; s < sectors; s = s + 1)
                if (found < 0 && store_volume[s] == volume && store_lba[s] == lba)
                    found = s;
            find_sector = found;
        end
    endfunction

    function integer place_sector;
        input [15:0] volume;
        input [31:0] lba;
        integer      found;
        begin
            found = find_sector(volume, lba);
            if (found < 0) begin
                if (sectors == MAX_SECTORS)
                    $fatal(1, "bridge: store full at %0d sectors", MAX_SECTORS);
                found = sectors;
                store_volume[found] = volume;
                store_lba[found]    = lba;
                sectors = sectors + 1;
            end
            place_sector = found;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Initial image
    // ------------------------------------------------------------------------
    // Sector lines are read a character at a time, because 8192 hex digits
    // exceed the argument width that Verilator allows in $fscanf.
    reg  [8*256-1:0] media_path;
    reg  [8*1024-1:0] skipped;
    integer     media_fd;
    integer     character;
    integer     fields;
    integer     digit;
    integer     nibble;
    integer     line_number;
    reg  [15:0] load_volume;
    reg  [31:0] load_lba;
    reg  [31:0] load_word;
    integer     entry;

    function integer hex_digit;
        input integer ch;
        begin
            if (ch >= "0" && ch <= "9")
                hex_digit = ch - "0";
            else if (ch >= "a" && ch <= "f")
                hex_digit = ch - "a" + 10;
            else if (ch >= "A" && ch <= "F")
                hex_digit = ch - "A" + 10;
            else
                hex_digit = -1;
        end
    endfunction

    task read_hex_words;
        input integer base;
        input integer count;
        input integer to_meta;
        begin
            character = $fgetc(media_fd);
            if (character != " ")
                $fatal(1, "bridge: media line %0d: expected a space before the sector image", line_number);
            for (digit = 0; digit < 8 * count; digit = digit + 1) begin
                character = $fgetc(media_fd);
                nibble    = hex_digit(character);
                if (nibble < 0)
                    $fatal(1, "bridge: media line %0d: bad hex digit", line_number);
                load_word = {load_word[27:0], nibble[3:0]};
                if (digit % 8 == 7) begin
                    if (to_meta)
                        store_meta[base + digit / 8] = load_word;
                    else
                        store_data[base + digit / 8] = load_word;
                end
            end
        end
    endtask

    initial begin
        sectors     = 0;
        line_number = 0;
        if ($value$plusargs("media=%s", media_path)) begin
            media_fd = $fopen(media_path, "r");
            if (media_fd == 0)
                $fatal(1, "bridge: cannot open media image %0s", media_path);
            character = $fgetc(media_fd);
            while (character != -1) begin
                if (character == "\n") begin
                    line_number = line_number + 1;
                    character = $fgetc(media_fd);
                end else if (character == " " || character == 8'd9 || character == 8'd13) begin
                    character = $fgetc(media_fd);
                end else if (character == "#") begin
                    fields = $fgets(skipped, media_fd);
                    line_number = line_number + 1;
                    character = $fgetc(media_fd);
                end else if (character == "S") begin
                    line_number = line_number + 1;
                    fields = $fscanf(media_fd, " %h %h", load_volume, load_lba);
                    if (fields != 2)
                        $fatal(1, "bridge: media line %0d: expected S <volume> <lba> <metadata> <data>", line_number);
                    if (find_sector(load_volume, load_lba) >= 0)
                        $fatal(1, "bridge: media line %0d: sector listed twice", line_number);
                    entry = place_sector(load_volume, load_lba);
                    read_hex_words(entry * 16, 16, 1);
                    read_hex_words(entry * 1024, 1024, 0);
                    character = $fgetc(media_fd);
                    while (character == " " || character == 8'd9 || character == 8'd13)
                        character = $fgetc(media_fd);
                    if (character != "\n" && character != -1)
                        $fatal(1, "bridge: media line %0d: text after the sector data", line_number);
                end else begin
                    $fatal(1, "bridge: media line %0d: unparsed line", line_number + 1);
                end
            end
            $fclose(media_fd);
            $display("bridge: %0d sectors loaded from %0s", sectors, media_path);
        end
    end

    // ========================================================================
    // Session, reads and writes
    // ========================================================================
    reg         session_open;
    reg  [15:0] epoch;
    integer     sessions;

    reg         read_busy   [0:255];
    reg         read_ready  [0:255];
    real        read_due    [0:255];
    reg  [15:0] read_volume [0:255];
    reg  [31:0] read_lba    [0:255];
    reg  [15:0] read_epoch  [0:255];
    integer     read_sent_count [0:255];
    integer     read_count  [0:255];
    reg  [1:0]  read_class  [0:255];
    reg  [7:0]  read_granted [0:255];
    reg         read_held   [0:255];

    reg         write_busy   [0:MAX_WRITES-1];
    real        write_due    [0:MAX_WRITES-1];
    reg  [7:0]  write_id     [0:MAX_WRITES-1];
    reg  [7:0]  write_index  [0:MAX_WRITES-1];
    reg  [15:0] write_volume [0:MAX_WRITES-1];
    reg  [31:0] write_lba    [0:MAX_WRITES-1];
    reg  [15:0] write_epoch  [0:MAX_WRITES-1];
    reg  [7:0]  write_status [0:MAX_WRITES-1];
    reg  [7:0]  write_report [0:MAX_WRITES-1];
    reg         write_held   [0:MAX_WRITES-1];
    reg  [7:0]  write_class  [0:MAX_WRITES-1];
    reg  [31:0] write_words  [0:MAX_WRITES*1040-1];

    // frame being received
    reg  [31:0] write_header [0:3];
    reg  [31:0] write_buffer [0:1039];
    integer     write_word;
    reg         write_open;

    // Late sweep read frames, sent with the header of their own grant
    localparam LATE = 16;

    reg         late_busy   [0:LATE-1];
    reg         late_stale  [0:LATE-1];
    reg         late_ready  [0:LATE-1];
    real        late_due    [0:LATE-1];
    reg  [7:0]  late_id     [0:LATE-1];
    reg  [7:0]  late_index  [0:LATE-1];
    reg  [15:0] late_volume [0:LATE-1];
    reg  [31:0] late_lba    [0:LATE-1];
    reg  [15:0] late_epoch  [0:LATE-1];
    reg  [1:0]  late_class  [0:LATE-1];
    reg  [15:0] previous_epoch;
    reg         had_session;
    integer     late;

    real        next_due;
    integer     r;
    integer     wslot;
    integer     k;
    integer     delay;
    integer     worst;

    initial begin
        session_open    = 1'b0;
        epoch           = 16'd0;
        sessions        = 0;
        write_word      = 0;
        write_open      = 1'b0;
        next_due        = 1.0e30;
        frames_received = 32'd0;
        for (r = 0; r < 256; r = r + 1)
            read_busy[r] = 1'b0;
        for (wslot = 0; wslot < MAX_WRITES; wslot = wslot + 1)
            write_busy[wslot] = 1'b0;
        for (late = 0; late < LATE; late = late + 1) begin
            late_busy[late]  = 1'b0;
            late_ready[late] = 1'b0;
        end
        previous_epoch = 16'd0;
        had_session    = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Transmit queues
    // ------------------------------------------------------------------------
    reg  [31:0] message_queue [0:4*QUEUE-1];
    integer     messages_in;
    integer     messages_out;
    reg  [7:0]  frame_queue_id    [0:QUEUE-1];
    reg  [7:0]  frame_queue_index [0:QUEUE-1];
    integer     frames_in;
    integer     frames_out;

    // frame being sent, send_kind 1 control and 2 read data
    integer     send_kind;
    integer     send_index;
    reg  [7:0]  send_id;
    reg  [7:0]  send_sector;
    integer     send_entry;
    integer     send_late;
    integer     late_pick;
    integer     pick;

    initial begin
        messages_in  = 0;
        messages_out = 0;
        frames_in    = 0;
        frames_out   = 0;
    end

    task queue_message;
        input [31:0] w0;
        input [31:0] w1;
        input [31:0] w2;
        begin
            if (messages_in - messages_out >= QUEUE)
                $fatal(1, "bridge: control queue full");
            message_queue[(4 * messages_in + 0) % (4 * QUEUE)] = w0;
            message_queue[(4 * messages_in + 1) % (4 * QUEUE)] = w1;
            message_queue[(4 * messages_in + 2) % (4 * QUEUE)] = w2;
            message_queue[(4 * messages_in + 3) % (4 * QUEUE)] = 32'd0;
            messages_in = messages_in + 1;
        end
    endtask

    // A late frame goes ahead of the queued read frames, so that its time
    // after the grant is set by its hold and not by the queue
    task queue_late_frame;
        input integer which;
        begin
            $display("%0d ns bridge: late sweep read frame of LBA %0h (id %0h index %0d, epoch %0h) sent", $time,
                     late_lba[which], late_id[which], late_index[which], late_epoch[which]);
            late_ready[which] = 1'b1;
        end
    endtask

    task complete_write;
        input integer slot_in;
        begin
            if (write_status[slot_in] == STATUS_OK) begin
                entry = place_sector(write_volume[slot_in], write_lba[slot_in]);
                for (k = 0; k < 1024; k = k + 1)
                    store_data[entry * 1024 + k] = write_words[slot_in * 1040 + k];
                for (k = 0; k < 16; k = k + 1)
                    store_meta[entry * 16 + k] = write_words[slot_in * 1040 + 1024 + k];
            end
            $fwrite(log_fd, "MWRITE %0d %0h %0h %0h ", $time, write_volume[slot_in], write_lba[slot_in],
                    write_status[slot_in]);
            for (k = 0; k < 16; k = k + 1)
                $fwrite(log_fd, "%08h", write_words[slot_in * 1040 + 1024 + k]);
            $fwrite(log_fd, "\n");
            if (write_held[slot_in])
                $display("%0d ns bridge: held WRITE_ACK of LBA %0h (id %0h, epoch %0h) sent with status %0d", $time,
                         write_lba[slot_in], write_id[slot_in], write_epoch[slot_in], write_report[slot_in]);
            queue_message({OP_WRITE_ACK, write_id[slot_in], write_index[slot_in], write_report[slot_in]},
                          write_lba[slot_in], {write_volume[slot_in], write_epoch[slot_in]});
            write_busy[slot_in] = 1'b0;
        end
    endtask

    task run_timers;
        begin
            next_due = 1.0e30;
            for (r = 0; r < 256; r = r + 1) begin
                if (read_busy[r] && !read_ready[r]) begin
                    if (read_due[r] <= $realtime) begin
                        read_ready[r] = 1'b1;
                        queue_message({OP_READ_READY, r[7:0], 8'd0, 8'd0}, read_lba[r],
                                      {read_volume[r], read_epoch[r]});
                    end else if (read_due[r] < next_due) begin
                        next_due = read_due[r];
                    end
                end
            end
            for (wslot = 0; wslot < MAX_WRITES; wslot = wslot + 1) begin
                if (write_busy[wslot]) begin
                    if (write_due[wslot] <= $realtime)
                        complete_write(wslot);
                    else if (write_due[wslot] < next_due)
                        next_due = write_due[wslot];
                end
            end
            for (late = 0; late < LATE; late = late + 1) begin
                if (late_busy[late] && !late_stale[late] && !late_ready[late]) begin
                    if (late_due[late] <= $realtime) begin
                        queue_late_frame(late);
                    end else if (late_due[late] < next_due) begin
                        next_due = late_due[late];
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Messages from the engine
    // ------------------------------------------------------------------------
    reg  [7:0]  opcode;
    reg  [7:0]  id;
    reg  [7:0]  field_a;
    reg  [7:0]  field_b;
    integer     late_found;
    reg  [15:0] message_volume;
    reg  [15:0] message_epoch;

    task take_message;
        input [31:0] w0;
        input [31:0] w1;
        input [31:0] w2;
        begin
            opcode         = w0[31:24];
            id             = w0[23:16];
            field_a        = w0[15:8];
            field_b        = w0[7:0];
            message_volume = w2[31:16];
            message_epoch  = w2[15:0];

            if (opcode == OP_SESSION_OPEN) begin
                // Earlier writes are finished or cancelled and acknowledged
                // first, and reads of the old session are dropped
                for (wslot = 0; wslot < MAX_WRITES; wslot = wslot + 1)
                    if (write_busy[wslot])
                        complete_write(wslot);
                if (write_open) begin
                    write_open = 1'b0;
                    discard_open_write;
                end
                for (r = 0; r < 256; r = r + 1) begin
                    if (read_busy[r] && !read_ready[r] && read_held[r]) begin
                        $display("%0d ns bridge: held READ_READY of id %0h (LBA %0h, epoch %0h) sent late at SESSION_OPEN",
                                 $time, r, read_lba[r], read_epoch[r]);
                        queue_message({OP_READ_READY, r[7:0], 8'd0, 8'd0}, read_lba[r], {read_volume[r], read_epoch[r]});
                    end
                    read_busy[r] = 1'b0;
                end
                for (late = 0; late < LATE; late = late + 1)
                    if (late_busy[late] && !(send_kind == 2 && send_late == late)) begin
                        $display("%0d ns bridge: late sweep read frame of LBA %0h dropped at SESSION_OPEN", $time,
                                 late_lba[late]);
                        late_busy[late]  = 1'b0;
                        late_ready[late] = 1'b0;
                    end

                // Read frames queued in the old session are dropped, apart
                // from one already being sent, because a frame takes its
                // header from its request id when it starts and the id may
                // belong to a new request by then.
                if (frames_in != frames_out + (send_kind == 2 && send_late < 0))
                    $display("%0d ns bridge: %0d queued read frames of the old session dropped", $time,
                             frames_in - frames_out - (send_kind == 2 && send_late < 0));
                frames_in = frames_out + (send_kind == 2 && send_late < 0);
                $display("%0d ns bridge: SESSION_OPEN epoch %0h", $time, message_epoch);
                $fdisplay(log_fd, "SESSION %0d %0h", $time, message_epoch);
                if (session_open)
                    previous_epoch = epoch;
                had_session  = session_open;
                epoch        = message_epoch;
                session_open = 1'b1;
                sessions     = sessions + 1;
                queue_message({OP_SESSION_READY, 24'd0}, 32'd0, {16'd0, epoch});
            end else if (opcode == OP_READ_REQ || opcode == OP_READ_GRANT) begin
                if (!session_open)
                    violation($sformatf("message %02h before SESSION_OPEN", opcode));
                if (message_epoch != epoch)
                    violation($sformatf("message %02h carries epoch %0h, the session is %0h",
                                        opcode, message_epoch, epoch));
                if (opcode == OP_READ_REQ) begin
                    if (read_busy[id])
                        violation($sformatf("READ_REQ for request id %0h, which is still in use", id));
                    if (field_b != 8'd1 && field_b != 8'd2)
                        violation($sformatf("READ_REQ id %0h for class %0d", id, field_b));
                    if (field_a > 8'd7)
                        violation($sformatf("READ_REQ id %0h for %0d sectors", id, field_a + 1));
                    read_busy[id]    = 1'b1;
                    read_sent_count[id] = 0;
                    read_ready[id]   = 1'b0;
                    read_volume[id]  = message_volume;
                    read_lba[id]     = w1;
                    read_epoch[id]   = message_epoch;
                    read_count[id]   = field_a + 1;
                    read_class[id]   = field_b[1:0];
                    read_granted[id] = 8'd0;
                    read_held[id]    = 1'b0;
                    worst = -1;
                    for (k = 0; k < read_count[id]; k = k + 1) begin
                        delay = take_override(w1 + k);
                        if (delay > worst)
                            worst = delay;
                    end
                    for (k = 0; k < read_count[id]; k = k + 1) begin
                        delay = take_hold((field_b == 8'd1) ? HOLD_READY : HOLD_SWEEP_READY, w1 + k);
                        if (delay >= 0) begin
                            $display("%0d ns bridge: READ_READY of id %0h (LBA %0h) held %0d ns", $time, id, w1 + k,
                                     delay);
                            read_held[id] = 1'b1;
                            if (delay > worst)
                                worst = delay;
                        end
                    end

                    // A sector is read again only after the WRITE_ACK of its
                    // aborted write, which may be held
                    if (field_b == 8'd2)
                        for (wslot = 0; wslot < MAX_WRITES; wslot = wslot + 1)
                            if (write_busy[wslot] && write_held[wslot] && write_class[wslot] == 8'd2 &&
                                write_volume[wslot] == message_volume && write_lba[wslot] >= w1 &&
                                write_lba[wslot] < w1 + read_count[id])
                                violation($sformatf("sweep READ_REQ id %0h for LBA %0h while the WRITE_ACK of its write is held",
                                                    id, write_lba[wslot]));
                    // A fixed latency draws nothing, so the write latencies
                    // of a case keep their sequence
                    if (worst < 0)
                        worst = (read_max_ns > read_min_ns) ? read_min_ns + next_random(read_max_ns - read_min_ns + 1)
                                                            : read_min_ns;
                    read_due[id] = $realtime + worst;
                    if (read_due[id] < next_due)
                        next_due = read_due[id];

                    // A zero latency is answered in the cycle of the request's last word
                    if (read_due[id] <= $realtime)
                        run_timers;
                end else begin
                    if (!read_busy[id] || !read_ready[id])
                        violation($sformatf("READ_GRANT for request id %0h, which is not ready", id));
                    if (field_a + field_b + 1 > read_count[id])
                        violation($sformatf("READ_GRANT id %0h sectors %0d..%0d of %0d", id, field_a,
                                            field_a + field_b, read_count[id]));
                    for (k = field_a; k <= field_a + field_b; k = k + 1) begin
                        if (read_granted[id][k])
                            violation($sformatf("READ_GRANT id %0h grants sector %0d twice", id, k));
                        read_granted[id][k] = 1'b1;

                        // A stale frame of an earlier grant of this id and
                        // index goes just ahead of the new one
                        for (late = 0; late < LATE; late = late + 1)
                            if (late_busy[late] && late_stale[late] && !late_ready[late] && late_id[late] == id &&
                                late_index[late] == k)
                                queue_late_frame(late);

                        // A held frame counts as sent, as a dropped one does
                        delay = -1;
                        late_found = 0;
                        if (read_class[id] == 2'd2) begin
                            delay = take_hold(HOLD_SWEEP_FRAME, read_lba[id] + k);
                            late_found = (delay >= 0);
                            if (!late_found) begin
                                delay = take_hold(HOLD_SWEEP_STALE, read_lba[id] + k);
                                late_found = (delay >= 0) ? 2 : 0;
                            end
                        end
                        if (late_found != 0) begin
                            late = 0;
                            while (late < LATE && late_busy[late])
                                late = late + 1;
                            if (late == LATE)
                                $fatal(1, "bridge: more than %0d late frames", LATE);
                            late_busy[late]   = 1'b1;
                            late_stale[late]  = (late_found == 2);
                            late_due[late]    = $realtime + delay;
                            late_id[late]     = id;
                            late_index[late]  = k;
                            late_volume[late] = read_volume[id];
                            late_lba[late]    = read_lba[id] + k;
                            late_epoch[late]  = read_epoch[id];
                            late_class[late]  = read_class[id];
                            if (late_found == 1 && late_due[late] < next_due)
                                next_due = late_due[late];
                            // One display per branch, because Icarus refuses a ternary of a
                            // literal and a string, and prints a ternary of two strings empty.
                            if (late_found == 2)
                                $display("%0d ns bridge: sweep read frame of LBA %0h (id %0h index %0d) held until the next grant of its id and index",
                                         $time, read_lba[id] + k, id, k);
                            else
                                $display("%0d ns bridge: sweep read frame of LBA %0h (id %0h index %0d) held %0d ns", $time,
                                         read_lba[id] + k, id, k, delay);
                            read_sent_count[id] = read_sent_count[id] + 1;
                            if (read_sent_count[id] == read_count[id]) begin
                                read_busy[id] = 1'b0;
                                read_sent_count[id] = 0;
                            end
                        end else if (read_class[id] == 2'd2 && take_drop(read_lba[id] + k)) begin
                            $display("%0d ns bridge: sweep read frame of LBA %0h (id %0h) dropped", $time,
                                     read_lba[id] + k, id);
                            read_sent_count[id] = read_sent_count[id] + 1;
                            if (read_sent_count[id] == read_count[id]) begin
                                read_busy[id] = 1'b0;
                                read_sent_count[id] = 0;
                            end
                        end else begin
                        if (frames_in - frames_out >= QUEUE)
                            $fatal(1, "bridge: read frame queue full");
                        frame_queue_id[frames_in % QUEUE]    = id;
                        frame_queue_index[frames_in % QUEUE] = k;
                        frames_in = frames_in + 1;
                        end
                    end
                end
            end else begin
                violation($sformatf("opcode %02h in a control frame to the bridge", opcode));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Media write frames
    // ------------------------------------------------------------------------
    task discard_open_write;
        begin
            if (write_word >= 4) begin
                // A cut frame may end before its metadata, so none is logged
                $fdisplay(log_fd, "MWRITE %0d %0h %0h %0h %h", $time, write_header[2][31:16], write_header[1],
                          STATUS_DISCARDED, 512'd0);
                queue_message({OP_WRITE_ACK, write_header[0][23:16], write_header[0][15:8], STATUS_DISCARDED},
                              write_header[1], write_header[2]);
            end
            write_word = 0;
        end
    endtask

    task finish_write_frame;
        input [7:0] block_flags;
        begin
            if (write_word != 1044)
                violation($sformatf("MEDIA_WRITE frame of %0d words, 1044 expected", write_word));
            if (write_header[0][31:24] != OP_MEDIA_WRITE)
                violation($sformatf("data frame with opcode %02h to the bridge", write_header[0][31:24]));
            if (block_flags[2] == block_flags[3])
                violation($sformatf("MEDIA_WRITE ends with flags %02h, neither commit nor abort", block_flags));

            // A frame that the engine was sending at a session restart ends
            // after the SESSION_OPEN and is discarded under its own epoch
            if (session_open && had_session && write_header[2][15:0] == previous_epoch &&
                write_header[2][15:0] != epoch) begin
                $display("%0d ns bridge: MEDIA_WRITE of LBA %0h with the old epoch %0h discarded", $time,
                         write_header[1], write_header[2][15:0]);
                $fwrite(log_fd, "MWRITE %0d %0h %0h %0h ", $time, write_header[2][31:16], write_header[1],
                        STATUS_DISCARDED);
                for (k = 0; k < 16; k = k + 1)
                    $fwrite(log_fd, "%08h", write_buffer[1024 + k]);
                $fwrite(log_fd, "\n");
                queue_message({OP_WRITE_ACK, write_header[0][23:16], write_header[0][15:8], STATUS_DISCARDED},
                              write_header[1], write_header[2]);
                write_word = 0;
            end else begin
            if (!session_open || write_header[2][15:0] != epoch)
                violation($sformatf("MEDIA_WRITE with epoch %0h, the session is %0h", write_header[2][15:0], epoch));

            wslot = -1;
            for (k = 0; k < MAX_WRITES; k = k + 1)
                if (wslot < 0 && !write_busy[k])
                    wslot = k;
            if (wslot < 0)
                $fatal(1, "bridge: more than %0d writes pending", MAX_WRITES);

            write_busy[wslot]   = 1'b1;
            write_id[wslot]     = write_header[0][23:16];
            write_index[wslot]  = write_header[0][15:8];
            write_volume[wslot] = write_header[2][31:16];
            write_lba[wslot]    = write_header[1];
            write_epoch[wslot]  = write_header[2][15:0];
            write_status[wslot] = block_flags[2] ? STATUS_OK : STATUS_DISCARDED;
            write_report[wslot] = write_status[wslot];
            write_class[wslot]  = write_header[0][7:0];
            for (k = 0; k < 1040; k = k + 1)
                write_words[wslot * 1040 + k] = write_buffer[k];

            // A sweep write held for its re-read must not meet a newer write
            if (write_class[wslot] == 8'd2)
                for (k = 0; k < MAX_WRITES; k = k + 1)
                    if (k != wslot && write_busy[k] && write_held[k] && write_class[k] == 8'd2 &&
                        write_volume[k] == write_volume[wslot] && write_lba[k] == write_lba[wslot])
                        violation($sformatf("sweep MEDIA_WRITE of LBA %0h while the WRITE_ACK of its last write is held",
                                            write_lba[wslot]));

            // An abort is answered at once, a commit after the media latency
            delay = take_override(write_header[1]);
            if (delay < 0)
                delay = write_min_ns + next_random(write_max_ns - write_min_ns + 1);
            write_due[wslot] = block_flags[2] ? $realtime + delay : $realtime;

            // Held WRITE_ACK, and an abort answered with status 0
            write_held[wslot] = 1'b0;
            delay = take_hold((write_class[wslot] == 8'd1) ? HOLD_ACK : HOLD_SWEEP_ACK, write_header[1]);
            if (delay < 0 && !block_flags[2] && write_class[wslot] == 8'd2) begin
                delay = take_hold(HOLD_ABORT_OK, write_header[1]);
                if (delay >= 0)
                    write_report[wslot] = STATUS_OK;
            end
            if (delay >= 0) begin
                write_held[wslot] = 1'b1;
                write_due[wslot]  = $realtime + delay;
                $display("%0d ns bridge: WRITE_ACK of LBA %0h (id %0h, %0s) held %0d ns", $time, write_header[1],
                         write_header[0][23:16], block_flags[2] ? "commit" : "abort", delay);
            end
            if (write_due[wslot] < next_due)
                next_due = write_due[wslot];
            write_word = 0;
            if (write_due[wslot] <= $realtime)
                run_timers;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Receive, in the order of the link across both classes
    // ------------------------------------------------------------------------
    reg  [31:0] control_block [0:28];
    integer     control_word;
    reg         take_control;
    reg  [31:0] word;
    integer     m;

    initial begin
        control_word = 0;
        rxf_ready    = 3'b000;
    end

    always @(posedge clk) begin
        if ($realtime >= next_due)
            run_timers;

        if (rxf_valid[0] && rxf_ready[0]) begin
            word = rxf_data[31:0];
            if (rxf_cut[0]) begin
                if (rxf_last[0])
                    control_word = 0;
            end else begin
                control_block[control_word] = word;
                control_word = control_word + 1;
                if (rxf_last[0]) begin
                    if (control_word != 29)
                        violation($sformatf("control frame of %0d words", control_word));
                    frames_received = frames_received + 1;
                    for (m = 0; m < 7; m = m + 1)
                        if (control_block[4 * m][31:24] != 8'd0)
                            take_message(control_block[4 * m], control_block[4 * m + 1], control_block[4 * m + 2]);
                    control_word = 0;
                end else if (control_word == 29) begin
                    violation("control frame longer than one block");
                end
            end
        end

        if (rxf_valid[1] && rxf_ready[1]) begin
            word = rxf_data[63:32];
            if (rxf_cut[1]) begin
                if (rxf_last[1] && write_open) begin
                    write_open = 1'b0;
                    discard_open_write;
                end
            end else begin
                write_open = 1'b1;
                if (write_word < 4)
                    write_header[write_word] = word;
                else if (write_word < 1044)
                    write_buffer[write_word - 4] = word;
                write_word = write_word + 1;
                if (rxf_last[1]) begin
                    frames_received = frames_received + 1;
                    write_open = 1'b0;
                    finish_write_frame(rxf_flags[15:8]);
                end
            end
        end

        // One word a cycle, from the class whose head block came first
        take_control = rxf_valid[0] && (!rxf_valid[1] || rxf_order[31:0] < rxf_order[63:32]);
        rxf_ready <= {1'b0, !take_control && rxf_valid[1], take_control};
    end

    // ========================================================================
    // Transmit
    // ========================================================================
    initial begin
        send_kind  = 0;
        send_index = 0;
        send_late  = -1;
        txf_valid  = 1'b0;
        txf_class  = 2'd0;
        txf_data   = 32'd0;
        txf_last   = 1'b0;
    end

    task present_word;
        begin
            if (send_kind == 1) begin
                txf_class <= 2'd0;
                txf_data  <= (send_index < 4) ? message_queue[(4 * messages_out + send_index) % (4 * QUEUE)] : 32'd0;
                txf_last  <= (send_index == 28);
            end else if (send_kind == 3) begin
                txf_class <= 2'd2;
                case (send_index)
                    0:       txf_data <= {OP_MEDIA_READ, stray_id, 16'd0};
                    2:       txf_data <= {16'd0, epoch};
                    default: txf_data <= 32'd0;
                endcase
                txf_last <= (send_index == 29 * stray_blocks - 1);
            end else begin
                txf_class <= (send_late >= 0) ? late_class[send_late] : read_class[send_id];
                case (send_index)
                    0: txf_data <= {OP_MEDIA_READ, send_id, send_sector, 8'd0};
                    1: txf_data <= (send_late >= 0) ? late_lba[send_late] : read_lba[send_id] + send_sector;
                    2: txf_data <= (send_late >= 0) ? {late_volume[send_late], late_epoch[send_late]}
                                                    : {read_volume[send_id], read_epoch[send_id]};
                    3: txf_data <= 32'd0;
                    default: begin
                        if (send_entry < 0)
                            txf_data <= 32'd0;
                        else if (send_index < 20)
                            txf_data <= store_meta[send_entry * 16 + send_index - 4];
                        else
                            txf_data <= store_data[send_entry * 1024 + send_index - 20];
                    end
                endcase
                txf_last <= (send_index == 1043);
            end
            txf_valid <= 1'b1;
        end
    endtask

    always @(posedge clk) begin
        if (txf_valid && txf_ready) begin
            if (txf_last) begin
                if (send_kind == 1)
                    messages_out = messages_out + 1;
                else if (send_kind == 3) begin
                    stray_pending = 1'b0;
                    $display("%0d ns bridge: stray MEDIA_READ frame of id %0h, %0d blocks, sent", $time, stray_id,
                             stray_blocks);
                end else if (send_late >= 0) begin
                    late_busy[send_late]  = 1'b0;
                    late_ready[send_late] = 1'b0;
                end else begin
                    frames_out = frames_out + 1;
                    read_sent_count[send_id] = read_sent_count[send_id] + 1;
                    if (read_sent_count[send_id] == read_count[send_id]) begin
                        read_busy[send_id] = 1'b0;
                        read_sent_count[send_id] = 0;
                    end
                end
                send_kind = 0;
            end else begin
                send_index = send_index + 1;
            end
        end

        if (send_kind == 0) begin
            send_index = 0;
            late_pick = -1;
            for (pick = 0; pick < LATE; pick = pick + 1)
                if (late_pick < 0 && late_busy[pick] && late_ready[pick])
                    late_pick = pick;
            if (messages_out != messages_in) begin
                send_kind = 1;
            end else if (stray_pending && session_open) begin
                send_kind = 3;
            end else if (late_pick >= 0) begin
                send_kind   = 2;
                send_late   = late_pick;
                send_id     = late_id[send_late];
                send_sector = late_index[send_late];
                send_entry  = find_sector(late_volume[send_late], late_lba[send_late]);
            end else if (frames_out != frames_in) begin
                send_kind   = 2;
                send_id     = frame_queue_id[frames_out % QUEUE];
                send_sector = frame_queue_index[frames_out % QUEUE];
                send_late   = -1;
                send_entry  = find_sector(read_volume[send_id], read_lba[send_id] + send_sector);
            end
        end

        if (send_kind == 0)
            txf_valid <= 1'b0;
        else if (!txf_valid || txf_ready)
            present_word;
    end

    // ========================================================================
    // Final image
    // ========================================================================
    // Every sector with metadata, preloaded or written, in volume and LBA
    // order
    integer order [0:MAX_SECTORS-1];
    integer i;
    integer j;
    integer swap;
    reg     has_meta;

    integer unused_holds;

    initial begin
        dumped       = 1'b0;
        unused_holds = 0;
    end

    always @(dump) if (dump != dump_seen) begin
        dump_seen = dump;
        for (h = 0; h < holds; h = h + 1)
            if (held_live[h]) begin
                $display("%0d ns FAIL: bridge: held answer %0d of kind %0d for LBA %0h was never used", $time, h,
                         held_kind[h], held_lba[h]);
                unused_holds = unused_holds + 1;
            end
        for (late = 0; late < LATE; late = late + 1)
            if (late_busy[late] && late_stale[late]) begin
                $display("%0d ns FAIL: bridge: stale frame of LBA %0h (id %0h index %0d) met no later grant", $time,
                         late_lba[late], late_id[late], late_index[late]);
                unused_holds = unused_holds + 1;
            end
        for (i = 0; i < sectors; i = i + 1)
            order[i] = i;
        for (i = 1; i < sectors; i = i + 1) begin
            j = i;
            while (j > 0 && {store_volume[order[j-1]], store_lba[order[j-1]]} >
                            {store_volume[order[j]], store_lba[order[j]]}) begin
                swap       = order[j];
                order[j]   = order[j-1];
                order[j-1] = swap;
                j = j - 1;
            end
        end
        for (i = 0; i < sectors; i = i + 1) begin
            has_meta = 1'b0;
            for (k = 0; k < 16; k = k + 1)
                if (store_meta[order[i] * 16 + k] != 32'd0)
                    has_meta = 1'b1;
            if (has_meta) begin
                $fwrite(log_fd, "MEDIA %0h %0h ", store_volume[order[i]], store_lba[order[i]]);
                for (k = 0; k < 16; k = k + 1)
                    $fwrite(log_fd, "%08h", store_meta[order[i] * 16 + k]);
                $fwrite(log_fd, " ");
                for (k = 0; k < 1024; k = k + 1)
                    $fwrite(log_fd, "%08h", store_data[order[i] * 1024 + k]);
                $fwrite(log_fd, "\n");
            end
        end
        if (unused_holds > 0)
            $fatal(1, "bridge: %0d held answers or stale frames never used", unused_holds);
        dumped = dump;
    end

endmodule
