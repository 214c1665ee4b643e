// ============================================================================
// host_transport.v : host link messages and sector frames
// ============================================================================
module host_transport (
    input  wire         clk_core,
    input  wire         arst_core_n,

    // host link endpoint
    output reg          tx_valid,
    input  wire         tx_ready,
    output reg  [1:0]   tx_class,
    output reg  [7:0]   tx_flags,
    output reg  [63:0]  tx_data,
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
    output wire [4:0]   wd_query_tag,
    output wire [2:0]   wd_query_index,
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
    output wire         rs_ready,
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
    output wire         vf_req_ready,
    input  wire [4:0]   vf_req_slot,
    output reg          vf_rsp_valid,
    input  wire         vf_rsp_ready,
    output reg  [4:0]   vf_rsp_slot,
    output reg          vf_rsp_error,

    output wire         rb_req_valid,
    input  wire         rb_req_ready,
    output wire [4:0]   rb_req_slot,
    output wire [7:0]   rb_req_index,
    input  wire         rb_rsp_valid,
    input  wire [127:0] rb_rsp_data,
    input  wire         rb_rsp_error,

    output reg          protocol_error,
    output reg          read_frame_sent
);

    localparam [7:0] OP_CMD_READ   = 8'h01;
    localparam [7:0] OP_CMD_WRITE  = 8'h02;
    localparam [7:0] OP_WRITE_DATA = 8'h21;
    localparam [7:0] OP_READ_DATA  = 8'h22;

    localparam [7:0] FLAG_SOF = 8'h01;
    localparam [7:0] FLAG_EOF = 8'h02;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    // ========================================================================
    // Class 0 receive: control blocks
    // ========================================================================
    // field b of a command and word w3 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] control_beat = rx_data[63:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  control_flags = rx_flags[1:0];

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
    wire offer_command  = rx_valid[0] && !control_drop && control_second && is_command;

    assign cmd_valid  = offer_command && rst_n;
    assign cmd_write  = (opcode == OP_CMD_WRITE);
    assign cmd_tag    = control_words[47:40];
    assign cmd_count  = control_words[39:32];
    assign cmd_lba    = control_words[31:0];
    assign cmd_volume = control_beat[63:48];

    assign rx_ready[0] = rst_n && (!offer_command || cmd_ready);

    wire control_take = rx_valid[0] && rx_ready[0];
    reg  control_error;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            control_first      <= 1'b1;
            control_skip       <= 1'b0;
            control_run        <= 1'b0;
            control_beat_index <= 4'd0;
            control_words      <= 56'd0;
            control_error      <= 1'b0;
        end else begin
            control_error <= 1'b0;
            if (control_take) begin
                control_first      <= rx_last[0];
                control_beat_index <= rx_last[0] ? 4'd0 : control_beat_index + 4'd1;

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

    wire write_beat_ready;

    assign rx_ready[1] = write_beat_ready && rst_n;

    frame_unpacker u_write_unpacker (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .flush        (link_lost),
        .beat_valid   (rx_valid[1]),
        .beat_ready   (write_beat_ready),
        .beat_data    (rx_data[127:64]),
        .beat_last    (rx_last[1]),
        .beat_flags   (rx_flags[9:8]),
        .item_valid   (item_valid),
        .item_ready   (item_ready),
        .item_data    (item_data),
        .item_index   (item_index),
        .item_entry   (item_entry),
        .item_end_ok  (item_end_ok),
        .item_end_bad (item_end_bad),
        .error        (unpack_error)
    );

    localparam [1:0] WRITE_IDLE    = 2'd0;
    localparam [1:0] WRITE_STORE   = 2'd1;
    localparam [1:0] WRITE_DISCARD = 2'd2;

    reg [1:0] write_state;
    reg [4:0] write_slot;
    reg [4:0] write_tag;
    reg [2:0] write_sector;

    wire header_ok = (item_data[127:120] == OP_WRITE_DATA) && (item_data[119:117] == 3'd0) &&
                     (item_data[111:107] == 5'd0) && wd_query_ok;

    assign wd_query_tag   = item_data[116:112];
    assign wd_query_index = item_data[106:104];

    wire is_data  = item_entry && (item_index != 9'd0) && (item_index <= 9'd256);
    wire storing  = (write_state == WRITE_STORE);

    assign wa_valid = item_valid && storing && is_data && rst_n;
    assign wa_slot  = write_slot;
    assign wa_index = item_index[7:0] - 8'd1;
    assign wa_data  = item_data;

    always @* begin
        item_ready = 1'b1;
        if (wa_valid)
            item_ready = wa_ready;
        else if (storing && item_end_ok)
            item_ready = !wd_done_valid || wd_done_ready;
    end

    wire item_take = item_valid && item_ready;
    reg  header_error;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            write_state   <= WRITE_IDLE;
            write_slot    <= 5'd0;
            write_tag     <= 5'd0;
            write_sector  <= 3'd0;
            wd_done_valid <= 1'b0;
            wd_done_tag   <= 5'd0;
            wd_done_index <= 3'd0;
            header_error  <= 1'b0;
        end else begin
            header_error <= 1'b0;
            if (wd_done_valid && wd_done_ready)
                wd_done_valid <= 1'b0;

            if (item_take) begin
                if (item_end_ok || item_end_bad) begin
                    if (storing && item_end_ok) begin
                        wd_done_valid <= 1'b1;
                        wd_done_tag   <= write_tag;
                        wd_done_index <= write_sector;
                    end
                    write_state <= WRITE_IDLE;
                end else if (write_state == WRITE_IDLE && item_entry) begin
                    write_slot   <= wd_query_slot;
                    write_tag    <= wd_query_tag;
                    write_sector <= wd_query_index;
                    write_state  <= header_ok ? WRITE_STORE : WRITE_DISCARD;
                    header_error <= !header_ok;
                end
            end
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

    frame_packer u_read_packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (link_lost),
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
    reg [1:0]  tx_in_flight;
    reg [2:0]  purpose_tx;
    reg [2:0]  purpose_check;

    reg abort_pending;

    assign rs_ready       = rst_n && (send_state == SEND_IDLE) && !link_lost && !abort_pending;
    assign rs_query_tag   = send_tag;
    assign rs_query_index = send_sector;

    wire tx_response = rb_rsp_valid && purpose_tx[2];
    wire want_tx_read = (send_state == SEND_DATA) && !send_issued[8] &&
                        ({3'd0, tx_in_flight} < packer_space);

    // frames handed to the packer, waiting for their last block
    wire        record_full;
    wire        record_empty;
    wire [8:0]  record_head;
    wire        record_push = (send_state == SEND_HEADER) && packer_in_valid && packer_in_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(9), .ADDR_BITS(1)) u_records (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (link_lost),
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
        end else if (send_state == SEND_HEADER && !record_full) begin
            packer_in_valid = 1'b1;
            packer_in_data  = {OP_READ_DATA, 3'd0, send_tag, 5'd0, send_sector, 8'd0,
                               send_lba + {29'd0, send_sector}, 10'd0, send_volume, 16'd0, 32'd0};
        end else if (send_state == SEND_PAD && tx_in_flight == 2'd0 && !purpose_tx[2]) begin
            packer_in_valid = 1'b1;
            packer_in_data  = 128'd0;
        end
    end

    wire tx_read_take = want_tx_read && rb_req_ready;

    // sent events, one per frame and one for a job cut by a link loss
    wire       event_full;
    wire       event_empty;
    wire [9:0] event_head;
    wire       frame_finished = data_beat_valid && data_beat_ready && data_beat_last &&
                                (data_frame_block == 6'd35) && !record_empty;
    wire       abort_event    = abort_pending && !frame_finished && !event_full;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(10), .ADDR_BITS(2)) u_events (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (frame_finished || abort_event),
        .push_data (abort_event ? {send_tag, 3'd0, 2'b11} : {record_head, 1'b0}),
        .full      (event_full),
        .pop       (sent_ready),
        .head      (event_head),
        .empty     (event_empty),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign sent_valid   = !event_empty && rst_n;
    assign sent_tag     = event_head[9:5];
    assign sent_index   = event_head[4:2];
    assign sent_last    = event_head[1];
    assign sent_dropped = event_head[0];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            send_state   <= SEND_IDLE;
            send_tag     <= 5'd0;
            send_count   <= 3'd0;
            send_lba     <= 32'd0;
            send_volume  <= 6'd0;
            send_sector  <= 3'd0;
            send_issued  <= 9'd0;
            send_pad     <= 3'd0;
            tx_in_flight  <= 2'd0;
            abort_pending <= 1'b0;
        end else begin
            if (link_lost)
                tx_in_flight <= 2'd0;
            else
                tx_in_flight <= tx_in_flight + {1'b0, tx_read_take} - {1'b0, tx_response};

            if (abort_event)
                abort_pending <= 1'b0;

            if (link_lost && send_state != SEND_IDLE) begin
                send_state    <= SEND_IDLE;
                abort_pending <= 1'b1;
            end else begin
                case (send_state)
                    SEND_IDLE: begin
                        if (rs_valid) begin
                            send_state  <= SEND_HEADER;
                            send_tag    <= rs_tag;
                            send_count  <= rs_count;
                            send_lba    <= rs_lba;
                            send_volume <= rs_volume;
                            send_sector <= 3'd0;
                        end
                    end
                    SEND_HEADER: begin
                        if (!tx_response && !record_full && packer_in_ready) begin
                            send_state  <= SEND_DATA;
                            send_issued <= 9'd0;
                        end
                    end
                    SEND_DATA: begin
                        if (tx_read_take)
                            send_issued <= send_issued + 9'd1;
                        if (send_issued[8]) begin
                            send_state <= SEND_PAD;
                            send_pad   <= 3'd0;
                        end
                    end
                    default: begin
                        if (packer_in_valid && !tx_response && packer_in_ready) begin
                            send_pad <= send_pad + 3'd1;
                            if (send_pad == 3'd3) begin
                                if (send_sector == send_count) begin
                                    send_state <= SEND_IDLE;
                                end else begin
                                    send_state  <= SEND_HEADER;
                                    send_sector <= send_sector + 3'd1;
                                end
                            end
                        end
                    end
                endcase
            end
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
    reg  [1:0]  check_in_flight;
    reg         check_failed;

    assign vf_req_ready = rst_n;

    wire check_response = rb_rsp_valid && purpose_check[2];
    wire want_check     = check_busy && !check_issued[8] && !want_tx_read;
    wire check_take     = want_check && rb_req_ready;

    reg [4:0] lowest_pending;
    integer   p;

    always @* begin
        lowest_pending = 5'd0;
        for (p = 23; p >= 0; p = p - 1)
            if (check_pending[p])
                lowest_pending = p[4:0];
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            check_pending   <= 24'd0;
            check_busy      <= 1'b0;
            check_slot      <= 5'd0;
            check_issued    <= 9'd0;
            check_in_flight <= 2'd0;
            check_failed    <= 1'b0;
            vf_rsp_valid    <= 1'b0;
            vf_rsp_slot     <= 5'd0;
            vf_rsp_error    <= 1'b0;
        end else begin
            if (vf_rsp_valid && vf_rsp_ready)
                vf_rsp_valid <= 1'b0;

            check_in_flight <= check_in_flight + {1'b0, check_take} - {1'b0, check_response};
            if (check_response && rb_rsp_error)
                check_failed <= 1'b1;

            if (!check_busy && check_pending != 24'd0) begin
                check_busy    <= 1'b1;
                check_slot    <= lowest_pending;
                check_issued  <= 9'd0;
                check_failed  <= 1'b0;
                check_pending[lowest_pending] <= 1'b0;
            end else if (check_busy) begin
                if (check_take)
                    check_issued <= check_issued + 9'd1;
                if (check_issued[8] && check_in_flight == 2'd0 && !check_response && !vf_rsp_valid) begin
                    check_busy   <= 1'b0;
                    vf_rsp_valid <= 1'b1;
                    vf_rsp_slot  <= check_slot;
                    vf_rsp_error <= check_failed;
                end
            end

            if (vf_req_valid)
                check_pending[vf_req_slot] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Staging read port b
    // ------------------------------------------------------------------------
    assign rb_req_valid = (want_tx_read || want_check) && rst_n;
    assign rb_req_slot  = want_tx_read ? rs_query_slot : check_slot;
    assign rb_req_index = want_tx_read ? send_issued[7:0] : check_issued[7:0];

    // Responses come exactly three cycles after their request. A link loss
    // clears the transmit marks, so late words of a cut frame are dropped.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            purpose_tx    <= 3'd0;
            purpose_check <= 3'd0;
        end else begin
            purpose_tx    <= {purpose_tx[1:0], tx_read_take} & (link_lost ? 3'd0 : 3'b111);
            purpose_check <= {purpose_check[1:0], check_take};
        end
    end

    // ========================================================================
    // Transmit block selection
    // ========================================================================
    wire        control_block_ready;
    wire        control_beat_ready;
    wire [63:0] control_beat_data;

    wire control_msg_ready;

    assign msg_ready = control_msg_ready && rst_n;

    control_packer u_control_packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (link_lost),
        .msg_valid   (msg_valid),
        .msg_ready   (control_msg_ready),
        .msg_data    (msg_data),
        .block_ready (control_block_ready),
        .beat_ready  (control_beat_ready),
        .beat_data   (control_beat_data)
    );

    localparam [1:0] OWNER_NONE    = 2'd0;
    localparam [1:0] OWNER_CONTROL = 2'd1;
    localparam [1:0] OWNER_DATA    = 2'd2;
    localparam [1:0] OWNER_PAD     = 2'd3;

    reg  [1:0] owner;
    reg  [3:0] tx_beat;

    wire start_control = control_block_ready && tx_credit_ok[0];
    wire start_data    = data_block_ready && tx_credit_ok[1] && !event_full;

    always @* begin
        tx_valid = 1'b0;
        tx_class = 2'd0;
        tx_flags = 8'd0;
        tx_data  = 64'd0;
        case (owner)
            OWNER_NONE: begin
                if (start_control) begin
                    tx_valid = 1'b1;
                    tx_flags = FLAG_SOF | FLAG_EOF;
                    tx_data  = control_beat_data;
                end else if (start_data && data_beat_valid) begin
                    tx_valid = 1'b1;
                    tx_class = 2'd1;
                    tx_flags = (data_frame_block == 6'd0)  ? FLAG_SOF :
                               (data_frame_block == 6'd35) ? FLAG_EOF : 8'd0;
                    tx_data  = data_beat_data;
                end
            end
            OWNER_CONTROL: begin
                tx_valid = 1'b1;
                tx_data  = control_beat_data;
            end
            OWNER_DATA: begin
                tx_valid = data_beat_valid;
                tx_class = 2'd1;
                tx_data  = data_beat_data;
            end
            default: tx_valid = 1'b1;
        endcase
        if (!rst_n)
            tx_valid = 1'b0;
    end

    assign tx_last = (tx_beat == 4'd14);

    wire tx_take = tx_valid && tx_ready;

    assign control_beat_ready = tx_take && (owner == OWNER_CONTROL || (owner == OWNER_NONE && start_control));
    assign data_beat_ready    = tx_take && (owner == OWNER_DATA ||
                                            (owner == OWNER_NONE && !start_control && start_data));

    // A block that has begun must be completed, because the endpoint counts
    // beats; after a flush the rest of the block is sent as zeros.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            owner   <= OWNER_NONE;
            tx_beat <= 4'd0;
        end else begin
            if (tx_take) begin
                tx_beat <= tx_last ? 4'd0 : tx_beat + 4'd1;
                if (tx_last)
                    owner <= OWNER_NONE;
                else if (owner == OWNER_NONE)
                    owner <= start_control ? OWNER_CONTROL : OWNER_DATA;
            end
            if (link_lost && owner != OWNER_NONE && !(tx_take && tx_last))
                owner <= OWNER_PAD;
        end
    end

    // ========================================================================
    // Events
    // ========================================================================
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            protocol_error  <= 1'b0;
            read_frame_sent <= 1'b0;
        end else begin
            protocol_error  <= control_error || header_error || unpack_error;
            read_frame_sent <= frame_finished;
        end
    end

endmodule
