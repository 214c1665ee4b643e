// ============================================================================
// host_transport.v : host link messages and sector frames
// ============================================================================
module host_transport (
    input  wire         clk_core,
    input  wire         arst_core_n,

    // host link endpoint
    output wire         tx_valid,
    input  wire         tx_ready,
    output wire [1:0]   tx_class,
    output wire [7:0]   tx_flags,
    output wire [63:0]  tx_data,
    output wire         tx_last,
    input  wire [1:0]   tx_credit_ok,

    input  wire [1:0]   rx_valid,
    output wire [1:0]   rx_ready,
    input  wire [127:0] rx_data,
    input  wire [1:0]   rx_last,
    // only start and end of frame are used on the host link
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  rx_flags,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         link_lost,

    // host commands
    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire         cmd_write,
    output wire [7:0]   cmd_tag,
    output wire [7:0]   cmd_count,
    output wire [31:0]  cmd_lba,
    output wire [15:0]  cmd_volume,

    // write data
    output reg  [4:0]   wd_query_tag,
    output reg  [2:0]   wd_query_index,
    input  wire         wd_query_ok,
    input  wire [4:0]   wd_query_slot,
    output reg          wd_done_valid,
    input  wire         wd_done_ready,
    output reg  [4:0]   wd_done_tag,
    output reg  [2:0]   wd_done_index,

    output wire         wa_valid,
    input  wire         wa_ready,
    output wire [4:0]   wa_slot,
    output wire [7:0]   wa_index,
    output wire [127:0] wa_data,

    // messages to the host
    input  wire         msg_valid,
    output wire         msg_ready,
    input  wire [95:0]  msg_data,

    // read data
    input  wire         rs_valid,
    output reg          rs_ready,
    input  wire [4:0]   rs_tag,
    input  wire [2:0]   rs_count,
    input  wire [31:0]  rs_lba,
    input  wire [5:0]   rs_volume,
    output wire [4:0]   rs_query_tag,
    output wire [2:0]   rs_query_index,
    input  wire [4:0]   rs_query_slot,
    output wire         sent_valid,
    input  wire         sent_ready,
    output wire [4:0]   sent_tag,
    output wire [2:0]   sent_index,
    output wire         sent_last,
    output wire         sent_dropped,

    // staging check of decrypted sectors
    input  wire         vf_req_valid,
    output reg          vf_req_ready,
    input  wire [4:0]   vf_req_slot,
    output reg          vf_rsp_valid,
    input  wire         vf_rsp_ready,
    output reg  [4:0]   vf_rsp_slot,
    output reg          vf_rsp_error,

    output reg          rb_req_valid,
    input  wire         rb_req_ready,
    output reg  [4:0]   rb_req_slot,
    output reg  [7:0]   rb_req_index,
    input  wire         rb_rsp_valid,
    input  wire [127:0] rb_rsp_data,
    input  wire         rb_rsp_error,

    output reg          protocol_error,
    output reg          read_frame_sent
);

    localparam [7:0] OP_CMD_READ    = 8'h01;
    localparam [7:0] OP_CMD_WRITE   = 8'h02;
    localparam [7:0] OP_WRITE_GRANT = 8'h11;
    localparam [7:0] OP_WRITE_DATA  = 8'h21;
    localparam [7:0] OP_READ_DATA   = 8'h22;
    localparam [7:0] OP_READ_LIMIT  = 8'h7E;

    localparam [7:0] FLAG_SOF = 8'h01;
    localparam [7:0] FLAG_EOF = 8'h02;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    // ========================================================================
    // Class 0 receive: control blocks
    // ========================================================================
    wire        control_valid;
    wire        control_ready;
    wire        control_last;
    wire [1:0]  control_flags;
    // field b of a command and word w3 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] control_beat;
    /* verilator lint_on UNUSEDSIGNAL */

    skid_buffer #(.WIDTH(67)) u_control_input (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (link_lost),
        .in_valid  (rx_valid[0]),
        .in_ready  (rx_ready[0]),
        .in_way    (1'b1),
        .in_data   ({rx_last[0], rx_flags[1:0], rx_data[63:0]}),
        .out_valid (control_valid),
        .out_ready (control_ready),
        .out_data  ({control_last, control_flags, control_beat})
    );

    reg        control_first;
    reg        control_skip;
    reg        control_run;
    reg [3:0]  control_beat_index;
    reg [55:0] control_words;

    wire control_whole  = (control_flags[1:0] == 2'b11);
    wire control_drop   = control_first ? !control_whole : control_skip;
    wire control_second = control_beat_index[0];
    wire [7:0] opcode   = control_words[55:48];
    wire is_command     = (opcode == OP_CMD_READ) || (opcode == OP_CMD_WRITE);
    wire offer_command  = control_valid && !control_drop && control_second && is_command;
    wire command_ready;

    // commands taken before a link loss are dropped with it
    skid_buffer #(.WIDTH(65)) u_command_output (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (link_lost),
        .in_valid  (offer_command),
        .in_ready  (command_ready),
        .in_way    (1'b1),
        .in_data   ({opcode == OP_CMD_WRITE, control_words[47:0], control_beat[63:48]}),
        .out_valid (cmd_valid),
        .out_ready (cmd_ready),
        .out_data  ({cmd_write, cmd_tag, cmd_count, cmd_lba, cmd_volume})
    );

    assign control_ready = !offer_command || command_ready;

    wire control_take = control_valid && control_ready;
    reg  control_error;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            control_first      <= 1'b1;
            control_skip       <= 1'b0;
            control_run        <= 1'b0;
            control_beat_index <= 4'd0;
            control_words      <= 56'd0;
            control_error      <= 1'b0;
        end else if (link_lost) begin
            control_first      <= 1'b1;
            control_skip       <= 1'b0;
            control_run        <= 1'b0;
            control_beat_index <= 4'd0;
            control_error      <= 1'b0;
        end else begin
            control_error <= 1'b0;
            if (control_take) begin
                control_first      <= control_last;
                control_beat_index <= control_last ? 4'd0 : control_beat_index + 4'd1;

                // one count per discarded frame
                if (control_first) begin
                    control_skip <= !control_whole;
                    if (!control_whole) begin
                        control_error <= !control_run || control_flags[0];
                        control_run   <= !control_flags[1];
                    end else begin
                        control_run <= 1'b0;
                    end
                end

                if (!control_drop && !control_second && control_beat_index != 4'd14)
                    control_words <= {control_beat[63:40], control_beat[31:0]};
                if (!control_drop && control_second && opcode != 8'd0 && !is_command)
                    control_error <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Class 1 receive: WRITE_DATA frames into staging
    // ========================================================================
    wire         item_valid;
    reg          item_ready;
    wire [127:0] item_data;
    wire [8:0]   item_index;
    wire         item_entry;
    wire         item_end_ok;
    wire         item_end_bad;
    wire         unpack_error;

    wire        write_beat_valid;
    wire        write_beat_ready;
    wire [63:0] write_beat;
    wire        write_beat_last;
    wire [1:0]  write_beat_flags;

    skid_buffer #(.WIDTH(67)) u_write_input (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (link_lost),
        .in_valid  (rx_valid[1]),
        .in_ready  (rx_ready[1]),
        .in_way    (1'b1),
        .in_data   ({rx_last[1], rx_flags[9:8], rx_data[127:64]}),
        .out_valid (write_beat_valid),
        .out_ready (write_beat_ready),
        .out_data  ({write_beat_last, write_beat_flags, write_beat})
    );

    /* verilator lint_off PINCONNECTEMPTY */
    frame_unpacker u_write_unpacker (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .flush        (link_lost),
        .beat_valid   (write_beat_valid),
        .beat_ready   (write_beat_ready),
        .beat_data    (write_beat),
        .beat_last    (write_beat_last),
        .beat_flags   (write_beat_flags),
        .item_valid   (item_valid),
        .item_ready   (item_ready),
        .item_data    (item_data),
        .item_index   (item_index),
        .item_entry   (item_entry),
        .item_end_ok  (item_end_ok),
        .item_end_bad (item_end_bad),
        .error        (unpack_error),
        .busy         (),
        .frame_open   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    localparam [1:0] WRITE_IDLE    = 2'd0;
    localparam [1:0] WRITE_STORE   = 2'd1;
    localparam [1:0] WRITE_DISCARD = 2'd2;

    reg [1:0] write_state;
    reg [4:0] write_slot;
    reg [2:0] write_sector;

    // grant number check
    wire        grant_hit;
    reg  [4:0]  frame_tag;
    reg  [15:0] frame_number;
    reg         frame_granted;

    wire header_ok = (item_data[127:120] == OP_WRITE_DATA) && (item_data[119:117] == 3'd0) &&
                     (item_data[111:107] == 5'd0) && wd_query_ok && frame_granted && !grant_hit;

    // The query is held for three cycles and its answer taken in the third,
    // because the scheduler registers both the request and the answer.
    reg  [1:0] wd_query_age;
    wire       header_here  = (write_state == WRITE_IDLE) && item_valid && item_entry &&
                              !item_end_ok && !item_end_bad;
    wire       header_ready = (wd_query_age == 2'd3);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            wd_query_tag   <= 5'd0;
            wd_query_index <= 3'd0;
            wd_query_age   <= 2'd0;
        end else begin
            wd_query_tag   <= item_data[116:112];
            wd_query_index <= item_data[106:104];
            if (!header_here || header_ready)
                wd_query_age <= 2'd0;
            else
                wd_query_age <= wd_query_age + 2'd1;
        end
    end

    wire is_data  = item_entry && (item_index != 9'd0) && (item_index <= 9'd256);
    wire storing  = (write_state == WRITE_STORE);
    wire wa_push  = item_valid && storing && is_data;
    wire wa_free;

    skid_buffer #(.WIDTH(141), .SPARE(0)) u_staging_write (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (wa_push),
        .in_ready  (wa_free),
        .in_way    (1'b1),
        .in_data   ({write_slot, item_index[7:0] - 8'd1, item_data}),
        .out_valid (wa_valid),
        .out_ready (wa_ready),
        .out_data  ({wa_slot, wa_index, wa_data})
    );

    // the sector is reported only after its last word has left
    always @* begin
        item_ready = 1'b1;
        if (wa_push)
            item_ready = wa_free;
        else if (storing && item_end_ok)
            item_ready = (!wd_done_valid || wd_done_ready) && !wa_valid;
        else if (header_here)
            item_ready = header_ready;
    end

    wire item_take = item_valid && item_ready;
    reg  header_error;
    reg  length_error;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            write_state   <= WRITE_IDLE;
            write_slot    <= 5'd0;
            write_sector  <= 3'd0;
            wd_done_valid <= 1'b0;
            wd_done_tag   <= 5'd0;
            wd_done_index <= 3'd0;
            header_error  <= 1'b0;
            length_error  <= 1'b0;
        end else begin
            header_error <= 1'b0;
            length_error <= 1'b0;
            if (wd_done_valid && wd_done_ready)
                wd_done_valid <= 1'b0;

            if (item_take) begin
                if (item_end_ok || item_end_bad) begin
                    // a frame refused at its header has been counted there
                    length_error <= item_end_bad && (write_state != WRITE_DISCARD);
                    // A frame whose tag has been granted again since its
                    // header belongs to a timed-out grant, so it is not reported.
                    if (storing && item_end_ok && frame_granted && !grant_hit) begin
                        wd_done_valid <= 1'b1;
                        wd_done_tag   <= frame_tag;
                        wd_done_index <= write_sector;
                    end
                    write_state <= WRITE_IDLE;
                end else if (write_state == WRITE_IDLE && item_entry) begin
                    write_slot   <= wd_query_slot;
                    write_sector <= wd_query_index;
                    write_state  <= header_ok ? WRITE_STORE : WRITE_DISCARD;
                    header_error <= !header_ok;
                end
            end
        end
    end

    // ========================================================================
    // Grant numbers and the read limit
    // ========================================================================
    wire       message_take = msg_valid && msg_ready;
    wire       is_grant     = (msg_data[95:88] == OP_WRITE_GRANT);
    wire       is_limit     = (msg_data[95:88] == OP_READ_LIMIT);
    wire       grant_take   = message_take && is_grant;
    wire [4:0] grant_tag    = msg_data[84:80];

    reg  [15:0] grant_next;
    reg  [15:0] grant_number [0:31];
    reg  [15:0] read_limit;

    assign grant_hit = grant_take && (grant_tag == frame_tag);

    always @(posedge clk_core) begin
        if (grant_take)
            grant_number[grant_tag] <= grant_next;
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            grant_next <= 16'd1;
            read_limit <= 16'd1000;
        end else begin
            if (grant_take)
                grant_next <= grant_next + 16'd1;
            if (message_take && is_limit)
                read_limit <= msg_data[47:32];
        end
    end

    // The frame's tag and number follow the item while no frame is open and
    // are held through the frame. A grant of the tag in the same cycle is
    // not yet in the table, so it clears the match directly.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            frame_tag     <= 5'd0;
            frame_number  <= 16'd0;
            frame_granted <= 1'b0;
        end else begin
            if (write_state == WRITE_IDLE) begin
                frame_tag    <= item_data[116:112];
                frame_number <= item_data[47:32];
            end
            frame_granted <= (grant_number[frame_tag] == frame_number) && !grant_hit;
        end
    end

    // ========================================================================
    // Class 1 transmit: READ_DATA frames from staging
    // ========================================================================
    wire         packer_in_ready;
    reg          packer_in_valid;
    reg  [127:0] packer_in_data;
    wire [4:0]   packer_space;
    wire         data_block_ready;
    wire         data_beat_valid;
    wire         data_beat_ready;
    wire [63:0]  data_beat_data;
    wire         data_beat_last;
    wire [5:0]   data_frame_block;
    wire         read_cut;

    frame_packer u_read_packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (read_cut),
        .in_valid    (packer_in_valid),
        .in_ready    (packer_in_ready),
        .in_data     (packer_in_data),
        .space       (packer_space),
        .block_ready (data_block_ready),
        .beat_valid  (data_beat_valid),
        .beat_ready  (data_beat_ready),
        .beat_data   (data_beat_data),
        .beat_last   (data_beat_last),
        .frame_block (data_frame_block)
    );

    // job and sector sequencing
    localparam [1:0] SEND_IDLE   = 2'd0;
    localparam [1:0] SEND_HEADER = 2'd1;
    localparam [1:0] SEND_DATA   = 2'd2;
    localparam [1:0] SEND_PAD    = 2'd3;

    reg [1:0]  send_state;
    reg [4:0]  send_tag;
    reg [2:0]  send_count;
    reg [31:0] send_lba;
    reg [5:0]  send_volume;
    reg [2:0]  send_sector;
    reg [8:0]  send_issued;
    reg [2:0]  send_pad;
    reg        send_settled;
    reg        send_answered;
    reg [4:0]  send_slot;
    reg [2:0]  tx_in_flight;
    reg [2:0]  purpose_tx;
    reg [2:0]  purpose_check;
    reg        abort_pending;

    // read credit limit
    reg        wait_armed;
    reg        wait_first;
    reg        wait_over;
    reg        notice_pending;
    reg        notice_late;
    wire       send_started = (send_state != SEND_HEADER) || (send_sector != 3'd0);
    wire       send_drop    = wait_over && wait_first && !link_lost;
    wire       send_late    = wait_over && !wait_first && !link_lost;

    assign read_cut = link_lost || (send_drop && send_started);

    assign rs_query_tag   = send_tag;
    assign rs_query_index = send_sector;

    wire rs_take      = rs_valid && rs_ready;
    wire tx_response  = rb_rsp_valid && purpose_tx[2];
    wire request_free = !rb_req_valid || rb_req_ready;
    wire want_tx_read = (send_state == SEND_DATA) && !send_issued[8] &&
                        ({2'd0, tx_in_flight} < packer_space);
    wire tx_read_load = want_tx_read && request_free;

    // frames handed to the packer, waiting for their last block
    wire        record_full;
    wire        record_empty;
    wire [8:0]  record_head;
    // The first frame of a send enters the packer only once the last send has
    // left it, so a send dropped at its limit can be flushed alone.
    wire        header_push = (send_state == SEND_HEADER) && send_answered && !record_full && !wait_over &&
                              (send_sector != 3'd0 || record_empty);
    wire        pad_push    = (send_state == SEND_PAD) && (tx_in_flight == 3'd0) && !purpose_tx[2];
    wire        record_push = header_push && !tx_response && packer_in_ready;
    wire        pad_take    = pad_push && packer_in_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(9), .ADDR_BITS(1)) u_records (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (read_cut),
        .push      (record_push),
        .push_data ({send_tag, send_sector, send_sector == send_count}),
        .full      (record_full),
        .pop       (data_beat_valid && data_beat_ready && data_beat_last && data_frame_block == 6'd35),
        .head      (record_head),
        .empty     (record_empty),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @* begin
        packer_in_valid = 1'b0;
        packer_in_data  = rb_rsp_data;
        if (tx_response) begin
            packer_in_valid = 1'b1;
        end else if (header_push) begin
            packer_in_valid = 1'b1;
            packer_in_data  = {OP_READ_DATA, 3'd0, send_tag, 5'd0, send_sector, 8'd0,
                               send_lba + {29'd0, send_sector}, 10'd0, send_volume, 16'd0, 32'd0};
        end else if (pad_push) begin
            packer_in_valid = 1'b1;
            packer_in_data  = 128'd0;
        end
    end

    // sent events, one per frame, one for a job cut by a link loss and one for
    // a send past its limit
    wire       event_full;
    wire       event_empty;
    wire [9:0] event_head;
    wire       event_free;
    wire [2:0] event_count;
    wire       frame_finished = data_beat_valid && data_beat_ready && data_beat_last &&
                                (data_frame_block == 6'd35) && !record_empty;
    reg        frame_event;
    reg  [8:0] frame_record;
    wire       abort_event    = abort_pending && !frame_event && !event_full && !notice_pending;

    // A notice leaves room for the frame event of a block still being sent.
    wire       event_room     = !event_count[2] && (event_count[1:0] != 2'd3);
    wire       notice_event   = notice_pending && !frame_event && event_room;
    wire       notice_next    = send_drop || send_late || (notice_pending && !notice_event);

    // the frame event waits a cycle, so the beat path stops at a flop
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            frame_event  <= 1'b0;
            frame_record <= 9'd0;
        end else begin
            frame_event  <= frame_finished;
            frame_record <= record_head;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(10), .ADDR_BITS(2)) u_events (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (frame_event || abort_event || notice_event),
        .push_data (frame_event ? {frame_record, 1'b0} :
                                  {send_tag, 1'b0, notice_event && notice_late, notice_event && !notice_late, 2'b11}),
        .full      (event_full),
        .pop       (event_free),
        .head      (event_head),
        .empty     (event_empty),
        .count     (event_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    skid_buffer #(.WIDTH(10), .SPARE(0)) u_sent_output (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (!event_empty),
        .in_ready  (event_free),
        .in_way    (1'b1),
        .in_data   (event_head),
        .out_valid (sent_valid),
        .out_ready (sent_ready),
        .out_data  ({sent_tag, sent_index, sent_last, sent_dropped})
    );

    // A job taken in the cycle of a link loss is reported cut at once.
    reg [1:0] send_state_next;
    reg       abort_next;

    always @* begin
        send_state_next = send_state;
        abort_next      = abort_pending && !abort_event;
        if (link_lost && (send_state != SEND_IDLE || rs_take)) begin
            send_state_next = SEND_IDLE;
            abort_next      = 1'b1;
        end else if (send_drop) begin
            send_state_next = SEND_IDLE;
        end else begin
            case (send_state)
                SEND_IDLE:   if (rs_take)         send_state_next = SEND_HEADER;
                SEND_HEADER: if (record_push)     send_state_next = SEND_DATA;
                SEND_DATA:   if (send_issued[8])  send_state_next = SEND_PAD;
                default: begin
                    if (pad_take && send_pad == 3'd3)
                        send_state_next = (send_sector == send_count) ? SEND_IDLE : SEND_HEADER;
                end
            endcase
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            send_state    <= SEND_IDLE;
            abort_pending <= 1'b0;
            rs_ready      <= 1'b0;
            send_tag      <= 5'd0;
            send_count    <= 3'd0;
            send_lba      <= 32'd0;
            send_volume   <= 6'd0;
            send_sector   <= 3'd0;
            send_settled  <= 1'b0;
            send_answered <= 1'b0;
            send_slot     <= 5'd0;
            send_issued   <= 9'd0;
            send_pad      <= 3'd0;
        end else begin
            send_state    <= send_state_next;
            abort_pending <= abort_next;
            rs_ready      <= (send_state_next == SEND_IDLE) && !abort_next && !notice_next && !wait_armed;

            if (rs_take) begin
                send_tag      <= rs_tag;
                send_count    <= rs_count;
                send_lba      <= rs_lba;
                send_volume   <= rs_volume;
                send_sector   <= 3'd0;
                send_settled  <= 1'b0;
                send_answered <= 1'b0;
            end

            // The slot query is answered two cycles after the header's tag
            // and sector settle.
            case (send_state)
                SEND_HEADER: begin
                    send_settled  <= 1'b1;
                    send_answered <= send_settled;
                    if (record_push) begin
                        send_slot   <= rs_query_slot;
                        send_issued <= 9'd0;
                    end
                end
                SEND_DATA: begin
                    if (tx_read_load)
                        send_issued <= send_issued + 9'd1;
                    send_pad <= 3'd0;
                end
                SEND_PAD: begin
                    if (pad_take) begin
                        send_pad <= send_pad + 3'd1;
                        if (send_pad == 3'd3) begin
                            send_sector   <= send_sector + 3'd1;
                            send_settled  <= 1'b0;
                            send_answered <= 1'b0;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // ========================================================================
    // Staging check of decrypted sectors
    // ========================================================================
    // Every host read sector is read back once after decryption, so a
    // double-bit error fails the command before any of its data is sent.
    reg  [23:0] check_pending;
    reg         check_busy;
    reg  [4:0]  check_slot;
    reg  [8:0]  check_issued;
    reg  [2:0]  check_in_flight;
    reg         check_failed;

    wire check_response = rb_rsp_valid && purpose_check[2];
    wire want_check     = check_busy && !check_issued[8] && !want_tx_read;
    wire check_load     = want_check && request_free;

    // The lowest pending slot is registered. It can miss a request of the
    // cycle before, which only changes the order of the checks.
    reg [4:0] lowest_found;
    reg [4:0] lowest_pending;
    reg       any_pending;
    integer   p;

    always @* begin
        lowest_found = 5'd0;
        for (p = 23; p >= 0; p = p - 1)
            if (check_pending[p])
                lowest_found = p[4:0];
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            check_pending   <= 24'd0;
            check_busy      <= 1'b0;
            check_slot      <= 5'd0;
            check_issued    <= 9'd0;
            check_in_flight <= 3'd0;
            check_failed    <= 1'b0;
            vf_req_ready    <= 1'b0;
            lowest_pending  <= 5'd0;
            any_pending     <= 1'b0;
            vf_rsp_valid    <= 1'b0;
            vf_rsp_slot     <= 5'd0;
            vf_rsp_error    <= 1'b0;
        end else begin
            vf_req_ready   <= 1'b1;
            lowest_pending <= lowest_found;
            any_pending    <= (check_pending != 24'd0);
            if (vf_rsp_valid && vf_rsp_ready)
                vf_rsp_valid <= 1'b0;

            check_in_flight <= check_in_flight + {2'd0, check_load} - {2'd0, check_response};
            if (check_response && rb_rsp_error)
                check_failed <= 1'b1;

            if (!check_busy && any_pending) begin
                check_busy    <= 1'b1;
                check_slot    <= lowest_pending;
                check_issued  <= 9'd0;
                check_failed  <= 1'b0;
                check_pending[lowest_pending] <= 1'b0;
            end else if (check_busy) begin
                if (check_load)
                    check_issued <= check_issued + 9'd1;
                if (check_issued[8] && check_in_flight == 3'd0 && !check_response && !vf_rsp_valid) begin
                    check_busy   <= 1'b0;
                    vf_rsp_valid <= 1'b1;
                    vf_rsp_slot  <= check_slot;
                    vf_rsp_error <= check_failed;
                end
            end

            if (vf_req_valid && vf_req_ready)
                check_pending[vf_req_slot] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Staging read port b
    // ------------------------------------------------------------------------
    // Responses come exactly three cycles after the request is taken. A link
    // loss clears the transmit marks, so late words of a cut frame are
    // dropped, and so is a transmit request still waiting at the port.
    reg request_tx;
    reg request_check;

    wire request_take = rb_req_valid && rb_req_ready;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            rb_req_valid  <= 1'b0;
            rb_req_slot   <= 5'd0;
            rb_req_index  <= 8'd0;
            request_tx    <= 1'b0;
            request_check <= 1'b0;
            tx_in_flight  <= 3'd0;
            purpose_tx    <= 3'd0;
            purpose_check <= 3'd0;
        end else begin
            if (request_free) begin
                rb_req_valid  <= tx_read_load || check_load;
                rb_req_slot   <= want_tx_read ? send_slot : check_slot;
                rb_req_index  <= want_tx_read ? send_issued[7:0] : check_issued[7:0];
                request_tx    <= tx_read_load && !read_cut;
                request_check <= check_load;
            end else if (read_cut) begin
                request_tx <= 1'b0;
            end

            if (read_cut)
                tx_in_flight <= 3'd0;
            else
                tx_in_flight <= tx_in_flight + {2'd0, tx_read_load} - {2'd0, tx_response};

            purpose_tx    <= {purpose_tx[1:0], request_take && request_tx} & (read_cut ? 3'd0 : 3'b111);
            purpose_check <= {purpose_check[1:0], request_take && request_check};
        end
    end

    // ========================================================================
    // Transmit block selection
    // ========================================================================
    wire        control_block_ready;
    wire        control_beat_ready;
    wire [63:0] control_beat_data;

    control_packer u_control_packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (link_lost),
        .msg_valid   (msg_valid && !is_limit),
        .msg_ready   (msg_ready),
        .msg_data    ({msg_data[95:16], is_grant ? grant_next : msg_data[15:0]}),
        .block_ready (control_block_ready),
        .beat_ready  (control_beat_ready),
        .beat_data   (control_beat_data)
    );

    localparam [1:0] OWNER_NONE    = 2'd0;
    localparam [1:0] OWNER_CONTROL = 2'd1;
    localparam [1:0] OWNER_DATA    = 2'd2;
    localparam [1:0] OWNER_PAD     = 2'd3;

    reg  [1:0]  owner;
    reg  [3:0]  tx_beat;
    reg         beat_valid;
    reg  [1:0]  beat_class;
    reg  [7:0]  beat_flags;
    reg  [63:0] beat_data;
    wire        beat_last = (tx_beat == 4'd14);
    wire        beat_ready;

    wire start_control = control_block_ready && tx_credit_ok[0];
    wire start_data    = data_block_ready && tx_credit_ok[1] && !event_full && !wait_over && !notice_pending;

    always @* begin
        beat_valid = 1'b0;
        beat_class = 2'd0;
        beat_flags = 8'd0;
        beat_data  = 64'd0;
        case (owner)
            OWNER_CONTROL: begin
                beat_valid = 1'b1;
                beat_flags = (tx_beat == 4'd0) ? FLAG_SOF | FLAG_EOF : 8'd0;
                beat_data  = control_beat_data;
            end
            OWNER_DATA: begin
                beat_valid = data_beat_valid;
                beat_class = 2'd1;
                if (tx_beat == 4'd0)
                    beat_flags = (data_frame_block == 6'd0)  ? FLAG_SOF :
                                 (data_frame_block == 6'd35) ? FLAG_EOF : 8'd0;
                beat_data  = data_beat_data;
            end
            OWNER_PAD: beat_valid = 1'b1;
            default: ;
        endcase
    end

    skid_buffer #(.WIDTH(75)) u_tx_output (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (beat_valid),
        .in_ready  (beat_ready),
        .in_way    (1'b1),
        .in_data   ({beat_class, beat_flags, beat_data, beat_last}),
        .out_valid (tx_valid),
        .out_ready (tx_ready),
        .out_data  ({tx_class, tx_flags, tx_data, tx_last})
    );

    wire beat_take = beat_valid && beat_ready;

    assign control_beat_ready = beat_take && (owner == OWNER_CONTROL);
    assign data_beat_ready    = beat_take && (owner == OWNER_DATA);

    // The owner of the next block is chosen in a cycle of its own. A block
    // that has begun must be completed, because the endpoint counts beats,
    // so after a flush the rest of the block is sent as zeros.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            owner   <= OWNER_NONE;
            tx_beat <= 4'd0;
        end else begin
            if (beat_take) begin
                tx_beat <= beat_last ? 4'd0 : tx_beat + 4'd1;
                if (beat_last)
                    owner <= OWNER_NONE;
            end

            if (owner == OWNER_NONE && !link_lost)
                owner <= start_control ? OWNER_CONTROL : start_data ? OWNER_DATA : OWNER_NONE;

            if (link_lost && owner != OWNER_NONE && !(beat_take && beat_last))
                owner <= (tx_beat == 4'd0 && !beat_take) ? OWNER_NONE : OWNER_PAD;
        end
    end

    // ========================================================================
    // Read credit limit
    // ========================================================================
    // A send is timed from its take to its first block and then from block
    // to block, in whole microseconds, and is timed out between the limit
    // and one microsecond after it. Before its first block the send is
    // dropped, afterwards it is only reported late and goes on.
    reg  [6:0]  tick_count;
    reg  [15:0] wait_left;

    wire microsecond = (tick_count == 7'd89);
    wire block_start = (owner == OWNER_NONE) && !link_lost && !start_control && start_data && send_started;
    wire last_block  = (data_frame_block == 6'd35) && record_head[0];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            tick_count     <= 7'd0;
            wait_left      <= 16'd0;
            wait_armed     <= 1'b0;
            wait_first     <= 1'b0;
            wait_over      <= 1'b0;
            notice_pending <= 1'b0;
            notice_late    <= 1'b0;
        end else begin
            tick_count <= microsecond ? 7'd0 : tick_count + 7'd1;

            if (link_lost || wait_over) begin
                wait_armed <= 1'b0;
                wait_over  <= 1'b0;
            end else if (rs_take) begin
                wait_armed <= (read_limit != 16'd0);
                wait_first <= 1'b1;
                wait_left  <= read_limit;
            end else if (block_start) begin
                wait_armed <= wait_armed && !last_block && (read_limit != 16'd0);
                wait_first <= 1'b0;
                wait_left  <= read_limit;
            end else if (wait_armed && microsecond) begin
                if (wait_left == 16'd0)
                    wait_over <= 1'b1;
                else
                    wait_left <= wait_left - 16'd1;
            end

            if (notice_event)
                notice_pending <= 1'b0;
            if (send_drop || send_late) begin
                notice_pending <= 1'b1;
                notice_late    <= send_late;
            end
        end
    end

    // ========================================================================
    // Events
    // ========================================================================
    // Errors of the control class, the write frames and the unpacker can
    // fall in one cycle. Each is owed a pulse, so none is lost to another.
    reg  [1:0] errors_owed;
    wire [2:0] errors_due  = {1'b0, errors_owed} + {2'd0, control_error} + {2'd0, header_error} +
                             {2'd0, length_error} + {2'd0, unpack_error};
    wire [2:0] errors_left = (errors_due == 3'd0) ? 3'd0 : errors_due - 3'd1;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            errors_owed     <= 2'd0;
            protocol_error  <= 1'b0;
            read_frame_sent <= 1'b0;
        end else begin
            errors_owed     <= errors_left[2] ? 2'd3 : errors_left[1:0];
            protocol_error  <= (errors_due != 3'd0);
            read_frame_sent <= frame_event;
        end
    end

endmodule
