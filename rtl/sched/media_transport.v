// ============================================================================
// media_transport.v : media link messages, sector frames and metadata
// ============================================================================
module media_transport #(
    parameter HOST_FRAMES = 2
) (
    input  wire         clk_core,
    input  wire         arst_core_n,

    // media link endpoint
    output wire         tx_valid,
    input  wire         tx_ready,
    output wire [1:0]   tx_class,
    output wire [7:0]   tx_flags,
    output wire [63:0]  tx_data,
    output wire         tx_last,
    input  wire [1:0]   tx_credit_ok,

    input  wire [2:0]   rx_valid,
    output wire [2:0]   rx_ready,
    input  wire [191:0] rx_data,
    input  wire [2:0]   rx_last,
    // only start and end of frame are used in this direction
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  rx_flags,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         link_up,
    input  wire         link_lost,

    // session
    input  wire         session_open,
    input  wire         session_opening,
    input  wire [15:0]  session_epoch,
    output reg          session_ready,

    // messages to the bridge
    input  wire         hm_valid,
    output reg          hm_ready,
    input  wire [95:0]  hm_data,
    input  wire         sm_valid,
    output reg          sm_ready,
    input  wire [95:0]  sm_data,

    // control messages from the bridge, host ids and sweep ids
    output wire         hc_valid,
    input  wire         hc_ready,
    output wire         sc_valid,
    input  wire         sc_ready,
    output wire         ctl_write_ack,
    output wire [7:0]   ctl_id,
    output wire [2:0]   ctl_index,
    output wire [1:0]   ctl_status,

    // write jobs, one per sector sent to the encrypt lane
    input  wire         wj_valid,
    output reg          wj_ready,
    input  wire [7:0]   wj_id,
    input  wire [2:0]   wj_index,
    input  wire [5:0]   wj_volume,
    input  wire [31:0]  wj_lba,
    input  wire [6:0]   wj_key_slot,
    input  wire [15:0]  wj_generation,
    input  wire [15:0]  wj_epoch,
    input  wire [4:0]   wj_slot,
    input  wire [31:0]  host_abandon,

    input  wire         enc_out_valid,
    output wire         enc_out_ready,
    input  wire [127:0] enc_out_data,
    input  wire         enc_sts_valid,
    output reg          enc_sts_ready,
    input  wire [2:0]   enc_sts_code,
    input  wire [95:0]  enc_sts_nonce,
    input  wire [127:0] enc_sts_auth,

    // write frame outcomes: 0 commit, 1 abort, 2 discarded
    output wire         hf_valid,
    input  wire         hf_ready,
    output wire         sf_valid,
    input  wire         sf_ready,
    output wire [7:0]   wf_id,
    output wire [2:0]   wf_index,
    output wire [4:0]   wf_slot,
    output wire [1:0]   wf_outcome,
    output wire [2:0]   wf_code,

    // read frames: grant check and key check
    output reg  [7:0]   rq_id,
    output reg  [2:0]   rq_index,
    input  wire         hq_ok,
    input  wire [4:0]   hq_slot,
    input  wire [31:0]  hq_lba,
    input  wire [5:0]   hq_volume,
    input  wire         sq_ok,
    input  wire [4:0]   sq_slot,
    input  wire [31:0]  sq_lba,
    input  wire [5:0]   sq_volume,

    output reg          kc_valid,
    input  wire         kc_ready,
    output reg  [5:0]   kc_volume,
    output reg  [6:0]   kc_slot,
    output wire [4:0]   kc_stage_slot,
    input  wire         kc_rsp_valid,
    input  wire [7:0]   kc_old_key,
    input  wire [7:0]   kc_new_key,
    input  wire [15:0]  kc_generation,
    input  wire         kc_loaded,

    // decrypt lane
    output wire         dec_job_valid,
    input  wire         dec_job_ready,
    output wire [6:0]   dec_job_slot,
    output wire [15:0]  dec_job_generation,
    output wire [15:0]  dec_job_volume,
    output wire [31:0]  dec_job_lba,
    output wire [7:0]   dec_job_tag,
    output wire [95:0]  dec_job_nonce,
    output wire [127:0] dec_job_auth,
    output wire         dec_in_valid,
    input  wire         dec_in_ready,
    output wire [127:0] dec_in_data,
    input  wire         dec_out_valid,
    output wire         dec_out_ready,
    input  wire [127:0] dec_out_data,
    input  wire         dec_sts_valid,
    output wire         dec_sts_ready,
    input  wire [2:0]   dec_sts_code,

    // decrypted sectors into staging
    output wire         wb_valid,
    input  wire         wb_ready,
    output wire [4:0]   wb_slot,
    output wire [7:0]   wb_index,
    output wire [127:0] wb_data,

    // read sector results: kind 0 decrypted, 1 unwritten, 2 under the new
    // key, 3 failed with the status code
    output reg          hr_valid,
    input  wire         hr_ready,
    output reg          sr_valid,
    input  wire         sr_ready,
    output reg  [7:0]   rr_id,
    output reg  [2:0]   rr_index,
    output reg  [4:0]   rr_slot,
    output reg  [1:0]   rr_kind,
    output reg  [2:0]   rr_status,

    output reg          rx_idle,
    output reg          protocol_error
);

    localparam [7:0] OP_SESSION_OPEN  = 8'h31;
    localparam [7:0] OP_SESSION_READY = 8'h41;
    localparam [7:0] OP_READ_READY    = 8'h42;
    localparam [7:0] OP_WRITE_ACK     = 8'h43;
    localparam [7:0] OP_MEDIA_WRITE   = 8'h51;
    localparam [7:0] OP_MEDIA_READ    = 8'h52;

    localparam [7:0] FLAG_SOF    = 8'h01;
    localparam [7:0] FLAG_EOF    = 8'h02;
    localparam [7:0] FLAG_COMMIT = 8'h04;
    localparam [7:0] FLAG_ABORT  = 8'h08;

    localparam [2:0] STATUS_OK          = 3'd0;
    localparam [2:0] STATUS_TAG_FAIL    = 3'd1;
    localparam [2:0] STATUS_KEY_ERROR   = 3'd2;
    localparam [2:0] STATUS_UNWRITTEN   = 3'd3;
    localparam [2:0] STATUS_MEDIA_ERROR = 3'd6;

    localparam [1:0] KIND_DECRYPTED = 2'd0;
    localparam [1:0] KIND_UNWRITTEN = 2'd1;
    localparam [1:0] KIND_NEW_KEY   = 2'd2;
    localparam [1:0] KIND_FAILED    = 2'd3;

    localparam [7:0] OP_RESTART       = 8'h7F;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    // A session restart closes the session while the link stays up. It
    // drops what a link loss drops in this unit, but the link endpoint keeps
    // its FIFOs, so frames that have begun on the link run to their end.
    reg  session_was_open;
    wire session_closed = session_was_open && !session_open;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            session_was_open <= 1'b0;
        else
            session_was_open <= session_open;
    end

    // ========================================================================
    // Class 0 receive: control messages
    // ========================================================================
    wire        control_valid;
    wire        control_ready;
    wire        control_last;
    wire [1:0]  control_flags;

    reg        control_first;
    reg        control_skip;
    reg        control_run;
    reg [3:0]  control_beat_index;

    // words w1 and w3 of a bridge message and the top of field b are unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] control_beat;
    reg  [31:0] control_words;
    /* verilator lint_on UNUSEDSIGNAL */

    skid_buffer #(.WIDTH(67)) u_control_input (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (!link_up),
        .in_valid  (rx_valid[0]),
        .in_ready  (rx_ready[0]),
        .in_way    (1'b1),
        .in_data   ({rx_last[0], rx_flags[1:0], rx_data[63:0]}),
        .out_valid (control_valid),
        .out_ready (control_ready),
        .out_data  ({control_last, control_flags, control_beat})
    );

    wire control_whole  = (control_flags == 2'b11);
    wire control_drop   = control_first ? !control_whole : control_skip;
    wire control_second = control_beat_index[0];
    wire [7:0]  opcode  = control_words[31:24];
    wire [7:0]  msg_id  = control_words[23:16];
    wire [7:0]  msg_a   = control_words[15:8];
    wire [15:0] msg_epoch = control_beat[47:32];
    wire        msg_here  = control_valid && !control_drop && control_second;
    wire        current   = session_open && (msg_epoch == session_epoch);

    wire bridge_request = (opcode == OP_READ_READY) || (opcode == OP_WRITE_ACK);
    wire host_id        = (msg_id[7:5] == 3'b000);
    wire sweep_id       = (msg_id[7:2] == 6'b010000);
    wire index_ok       = (opcode == OP_READ_READY) || (msg_a[7:3] == 5'd0);
    wire deliver        = msg_here && current && bridge_request && index_ok && (host_id || sweep_id);

    wire deliver_ready;

    // The sweep engine's restart request reaches the scheduler on the host
    // way as id 8'h7F, which no bridge message can carry there.
    reg  relay_pending;
    wire relay_valid = relay_pending && !deliver;

    skid_buffer #(.WIDTH(14), .WAYS(2)) u_control_output (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (link_lost || session_closed),
        .in_valid  (deliver || relay_valid),
        .in_ready  (deliver_ready),
        .in_way    (deliver ? {sweep_id, !sweep_id} : 2'b01),
        .in_data   (deliver ? {opcode == OP_WRITE_ACK, msg_id, msg_a[2:0], control_words[1:0]} :
                              {1'b0, OP_RESTART, 3'd0, 2'd0}),
        .out_valid ({sc_valid, hc_valid}),
        .out_ready ({sc_ready, hc_ready}),
        .out_data  ({ctl_write_ack, ctl_id, ctl_index, ctl_status})
    );

    assign control_ready = !deliver || deliver_ready;

    wire control_take = control_valid && control_ready;
    reg  control_error;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            control_first      <= 1'b1;
            control_skip       <= 1'b0;
            control_run        <= 1'b0;
            control_beat_index <= 4'd0;
            control_words      <= 32'd0;
            control_error      <= 1'b0;
            session_ready      <= 1'b0;
        end else if (link_lost) begin
            control_first      <= 1'b1;
            control_skip       <= 1'b0;
            control_run        <= 1'b0;
            control_beat_index <= 4'd0;
            control_error      <= 1'b0;
            session_ready      <= 1'b0;
        end else begin
            control_error <= 1'b0;
            session_ready <= 1'b0;
            if (control_take) begin
                control_first      <= control_last;
                control_beat_index <= control_last ? 4'd0 : control_beat_index + 4'd1;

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
                    control_words <= control_beat[63:32];

                if (msg_here) begin
                    if (opcode == OP_SESSION_READY && session_opening && msg_epoch == session_epoch)
                        session_ready <= 1'b1;
                    // unknown opcodes and unknown ids of the current session
                    if (current && opcode != 8'd0 && opcode != OP_SESSION_READY &&
                        !(bridge_request && index_ok && (host_id || sweep_id)))
                        control_error <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Classes 1 and 2 receive: MEDIA_READ frames
    // ========================================================================
    // One frame at a time goes through the unpacker, so the decrypt lane sees
    // whole sectors. The class changes only between frames, at a block
    // boundary, and host frames get HOST_FRAMES turns per sweep frame.
    wire         item_valid;
    reg          item_ready;
    wire [127:0] item_data;
    wire [8:0]   item_index;
    wire         item_entry;
    wire         item_end_ok;
    wire         item_end_bad;
    wire         unpack_error;
    wire         unpack_ready;
    wire         unpack_busy;
    wire         unpack_open;
    wire         hold_frame;
    reg          read_class;
    reg          at_boundary;
    reg          turn_started;
    reg  [1:0]   host_turns;

    wire [1:0]  read_valid;
    wire [1:0]  read_ready;
    wire [63:0] host_beat;
    wire [63:0] sweep_beat;
    wire [1:0]  read_last;
    wire [1:0]  host_flags;
    wire [1:0]  sweep_flags;

    skid_buffer #(.WIDTH(67)) u_host_input (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (!link_up),
        .in_valid  (rx_valid[1]),
        .in_ready  (rx_ready[1]),
        .in_way    (1'b1),
        .in_data   ({rx_last[1], rx_flags[9:8], rx_data[127:64]}),
        .out_valid (read_valid[0]),
        .out_ready (read_ready[0]),
        .out_data  ({read_last[0], host_flags, host_beat})
    );

    skid_buffer #(.WIDTH(67)) u_sweep_input (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (!link_up),
        .in_valid  (rx_valid[2]),
        .in_ready  (rx_ready[2]),
        .in_way    (1'b1),
        .in_data   ({rx_last[2], rx_flags[17:16], rx_data[191:128]}),
        .out_valid (read_valid[1]),
        .out_ready (read_ready[1]),
        .out_data  ({read_last[1], sweep_flags, sweep_beat})
    );

    wire [63:0] class_beat  = read_class ? sweep_beat : host_beat;
    wire        class_valid = read_valid[read_class];
    wire        class_last  = read_last[read_class];
    wire [1:0]  class_flags = read_class ? sweep_flags : host_flags;

    frame_unpacker u_read_unpacker (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .flush        (link_lost),
        .beat_valid   (class_valid && !hold_frame),
        .beat_ready   (unpack_ready),
        .beat_data    (class_beat),
        .beat_last    (class_last),
        .beat_flags   (class_flags),
        .item_valid   (item_valid),
        .item_ready   (item_ready),
        .item_data    (item_data),
        .item_index   (item_index),
        .item_entry   (item_entry),
        .item_end_ok  (item_end_ok),
        .item_end_bad (item_end_bad),
        .error        (unpack_error),
        .busy         (unpack_busy),
        .frame_open   (unpack_open)
    );

    assign read_ready = {read_class && unpack_ready && !hold_frame, !read_class && unpack_ready && !hold_frame};

    // frame consumer
    localparam [2:0] READ_IDLE    = 3'd0;
    localparam [2:0] READ_META    = 3'd1;
    localparam [2:0] READ_CHECK   = 3'd2;
    localparam [2:0] READ_JOB     = 3'd3;
    localparam [2:0] READ_DATA    = 3'd4;
    localparam [2:0] READ_PAD     = 3'd5;
    localparam [2:0] READ_DRAIN   = 3'd6;
    localparam [2:0] READ_REPORT  = 3'd7;

    reg  [2:0]   read_state;
    reg  [7:0]   read_id;
    reg          read_drop;
    reg  [2:0]   read_index;
    reg  [4:0]   read_slot;
    reg  [31:0]  read_lba;
    reg  [5:0]   read_volume;
    reg          read_media_error;
    reg  [1:0]   meta_word;
    reg  [31:0]  meta_crc;
    reg  [31:0]  crc_held;
    reg          crc_due;

    // One CRC-32 update serves the metadata check of read frames and the
    // metadata of write frames. A read word due in a cycle takes it, and
    // the write side waits.
    reg  [31:0]  fill_crc;
    reg  [31:0]  crc_word;
    wire [31:0]  crc_result = crc32_word(crc_due ? meta_crc : fill_crc, crc_due ? crc_held : crc_word);

    reg  [31:0]  meta_head;
    reg  [15:0]  meta_volume;
    reg  [31:0]  meta_lba;
    reg  [95:0]  meta_nonce;
    reg  [127:0] meta_auth;
    reg  [31:0]  meta_check;
    reg          meta_nonzero;
    reg          frame_bad;
    reg          check_waiting;
    reg  [8:0]   lane_words;
    reg  [1:0]   read_kind;
    reg  [2:0]   read_status;

    wire [7:0]  header_op     = item_data[127:120];
    wire [7:0]  header_id     = item_data[119:112];
    wire [7:0]  header_index  = item_data[111:104];
    wire [7:0]  header_status = item_data[103:96];
    wire [15:0] header_epoch  = item_data[47:32];

    // The query is held for three cycles and its answer taken in the third,
    // because the scheduler registers both the request and the answer. The
    // sweep engine answers one cycle earlier, and its answer stays.
    reg  [1:0] rq_age;
    wire       header_here  = (read_state == READ_IDLE) && item_valid && item_entry &&
                              !item_end_ok && !item_end_bad;
    wire       header_ready = (rq_age == 2'd3);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            rq_id    <= 8'd0;
            rq_index <= 3'd0;
            rq_age   <= 2'd0;
        end else begin
            rq_id    <= header_id;
            rq_index <= header_index[2:0];
            if (!header_here || header_ready)
                rq_age <= 2'd0;
            else
                rq_age <= rq_age + 2'd1;
        end
    end

    // A sweep frame must carry the LBA and volume of the sector that its id
    // and index name, so a late frame never fills a slot of another stripe.
    // The sweep answer stands from the second cycle of the query, and the
    // compare is registered ahead of the third.
    wire [31:0] header_lba    = item_data[95:64];
    wire [15:0] header_volume = item_data[63:48];
    reg         header_place;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            header_place <= 1'b0;
        else
            header_place <= (header_lba == sq_lba) && (header_volume == {10'd0, sq_volume});
    end

    wire header_host  = (header_id[7:5] == 3'b000) && !read_class;
    wire header_sweep = (header_id[7:2] == 6'b010000) && read_class;
    wire header_known = session_open && (header_epoch == session_epoch);
    wire header_ok    = (header_op == OP_MEDIA_READ) && (header_index[7:3] == 5'd0) &&
                        ((header_host && hq_ok) || (header_sweep && sq_ok && header_place));

    // metadata words, one per cycle
    wire [31:0] meta_input = item_data[127 - 32*meta_word -: 32];
    wire [3:0]  meta_position = {item_index[1:0] - 2'd1, meta_word};

    // the job table below accepts a new sector only when it has room
    wire job_room;
    wire is_sweep_read = read_id[6];

    // key check of the metadata
    wire [6:0]  meta_slot       = meta_head[22:16];
    wire [15:0] meta_generation = meta_head[15:0];
    wire        crc_good        = (meta_check == ~meta_crc);
    wire        version_good    = (meta_head[31:24] == 8'h01) && !meta_head[23];
    wire        place_good      = (meta_volume == {10'd0, read_volume}) && (meta_lba == read_lba);
    wire        loaded_as_meta  = kc_loaded && (kc_generation == meta_generation);
    wire        names_old       = kc_old_key[7] && (kc_old_key[6:0] == meta_slot) && loaded_as_meta;
    wire        names_new       = kc_new_key[7] && (kc_new_key[6:0] == meta_slot) && loaded_as_meta;

    reg [2:0] checked_status;
    reg [1:0] checked_kind;

    always @* begin
        checked_status = STATUS_OK;
        checked_kind   = KIND_DECRYPTED;
        if (read_media_error) begin
            checked_status = STATUS_MEDIA_ERROR;
            checked_kind   = KIND_FAILED;
        end else if (!meta_nonzero) begin
            checked_status = STATUS_UNWRITTEN;
            checked_kind   = KIND_UNWRITTEN;
        end else if (!crc_good || !version_good || !place_good) begin
            checked_status = STATUS_KEY_ERROR;
            checked_kind   = KIND_FAILED;
        end else if (is_sweep_read) begin
            if (names_new)
                checked_kind = KIND_NEW_KEY;
            else if (!names_old) begin
                checked_status = STATUS_KEY_ERROR;
                checked_kind   = KIND_FAILED;
            end
        end else if (!names_old && !names_new) begin
            checked_status = STATUS_KEY_ERROR;
            checked_kind   = KIND_FAILED;
        end
    end

    assign kc_stage_slot = read_slot;

    // cipher job port
    reg  job_request;
    wire job_accepted;

    skid_buffer #(.WIDTH(303)) u_cipher_job (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (job_request),
        .in_ready  (job_accepted),
        .in_way    (1'b1),
        .in_data   ({meta_slot, meta_generation, 10'd0, read_volume, read_lba, 3'd0, read_slot, meta_nonce,
                     meta_auth}),
        .out_valid (dec_job_valid),
        .out_ready (dec_job_ready),
        .out_data  ({dec_job_slot, dec_job_generation, dec_job_volume, dec_job_lba, dec_job_tag, dec_job_nonce,
                     dec_job_auth})
    );

    wire past_metadata   = (item_index[8:3] != 6'd0) || (item_index[2] && item_index[1:0] != 2'd0);
    wire read_data_item  = item_valid && item_entry && past_metadata;
    wire item_is_end     = item_valid && (item_end_ok || item_end_bad);
    wire lane_push       = (read_state == READ_DATA && read_data_item) || (read_state == READ_PAD);
    wire lane_free;
    wire lane_input_take = lane_push && lane_free;
    wire result_free;
    wire drain_result;

    skid_buffer #(.WIDTH(128)) u_lane_input (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (lane_push),
        .in_ready  (lane_free),
        .in_way    (1'b1),
        .in_data   ((read_state == READ_PAD) ? 128'd0 : item_data),
        .out_valid (dec_in_valid),
        .out_ready (dec_in_ready),
        .out_data  (dec_in_data)
    );

    always @* begin
        item_ready = 1'b0;
        case (read_state)
            READ_IDLE:   item_ready = !header_here || header_ready;
            READ_META:   item_ready = !item_entry || meta_word == 2'd3;
            READ_DATA:   item_ready = read_data_item ? lane_free : 1'b1;
            READ_DRAIN:  item_ready = 1'b1;
            default:     item_ready = 1'b0;
        endcase
    end

    wire item_take = item_valid && item_ready;
    reg  header_error;
    reg  length_error;
    reg  frame_quiet;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_state       <= READ_IDLE;
            read_id          <= 8'd0;
            read_drop        <= 1'b0;
            read_index       <= 3'd0;
            read_slot        <= 5'd0;
            read_lba         <= 32'd0;
            read_volume      <= 6'd0;
            read_media_error <= 1'b0;
            meta_word        <= 2'd0;
            meta_crc         <= 32'hFFFF_FFFF;
            crc_held         <= 32'd0;
            crc_due          <= 1'b0;
            meta_head        <= 32'd0;
            meta_volume      <= 16'd0;
            meta_lba         <= 32'd0;
            meta_nonce       <= 96'd0;
            meta_auth        <= 128'd0;
            meta_check       <= 32'd0;
            meta_nonzero     <= 1'b0;
            frame_bad        <= 1'b0;
            check_waiting    <= 1'b0;
            lane_words       <= 9'd0;
            read_kind        <= KIND_DECRYPTED;
            read_status      <= STATUS_OK;
            kc_valid         <= 1'b0;
            kc_volume        <= 6'd0;
            kc_slot          <= 7'd0;
            header_error     <= 1'b0;
            length_error     <= 1'b0;
            frame_quiet      <= 1'b0;
            job_request      <= 1'b0;
        end else begin
            header_error <= 1'b0;

            // A frame of another epoch is never counted, and a frame refused
            // at its header was counted there. An end with no header before
            // it is of a frame cut ahead of its first entry.
            length_error <= item_take && item_end_bad && (read_state == READ_IDLE || !frame_quiet);

            // each metadata word enters the CRC a cycle after it arrives
            crc_due <= 1'b0;
            if (crc_due)
                meta_crc <= crc_result;

            case (read_state)
                READ_IDLE: begin
                    if (item_take && item_entry && !item_end_ok && !item_end_bad) begin
                        read_id          <= header_id;
                        read_index       <= header_index[2:0];
                        read_slot        <= header_sweep ? sq_slot : hq_slot;
                        read_lba         <= header_sweep ? sq_lba : hq_lba;
                        read_volume      <= header_sweep ? sq_volume : hq_volume;
                        read_media_error <= (header_status != 8'd0);
                        meta_word        <= 2'd0;
                        meta_crc         <= 32'hFFFF_FFFF;
                        meta_nonzero     <= 1'b0;
                        frame_bad        <= 1'b0;
                        read_drop        <= !(header_known && header_ok);
                        frame_quiet      <= !(header_known && header_ok);
                        read_state       <= (header_known && header_ok) ? READ_META : READ_DRAIN;
                        header_error     <= header_known && !header_ok;
                    end
                end

                READ_META: begin
                    if (item_is_end) begin
                        frame_bad  <= 1'b1;
                        read_kind  <= KIND_FAILED;
                        read_state <= READ_REPORT;
                    end else if (item_valid) begin
                        meta_word <= meta_word + 2'd1;
                        crc_held  <= meta_input;
                        crc_due   <= (meta_position != 4'd15);
                        if (meta_input != 32'd0)
                            meta_nonzero <= 1'b1;
                        case (meta_position)
                            4'd0:  meta_head                <= meta_input;
                            4'd1:  meta_volume              <= meta_input[31:16];
                            4'd2:  meta_lba                 <= meta_input;
                            4'd4:  meta_nonce[95:64]        <= meta_input;
                            4'd5:  meta_nonce[63:32]        <= meta_input;
                            4'd6:  meta_nonce[31:0]         <= meta_input;
                            4'd7:  meta_auth[127:96]        <= meta_input;
                            4'd8:  meta_auth[95:64]         <= meta_input;
                            4'd9:  meta_auth[63:32]         <= meta_input;
                            4'd10: meta_auth[31:0]          <= meta_input;
                            4'd15: meta_check               <= meta_input;
                            default: ;
                        endcase
                        if (meta_position == 4'd15) begin
                            read_state    <= READ_CHECK;
                            kc_valid      <= 1'b1;
                            kc_volume     <= read_volume;
                            kc_slot       <= meta_head[22:16];
                            check_waiting <= 1'b1;
                        end
                    end
                end

                READ_CHECK: begin
                    if (kc_valid && kc_ready)
                        kc_valid <= 1'b0;
                    if (kc_rsp_valid && check_waiting) begin
                        check_waiting <= 1'b0;
                        read_status   <= checked_status;
                        read_kind     <= checked_kind;
                        if (checked_kind == KIND_DECRYPTED && !frame_bad)
                            read_state <= READ_JOB;
                        else
                            read_state <= READ_DRAIN;
                    end
                end

                READ_JOB: begin
                    if (!job_request && job_room) begin
                        job_request <= 1'b1;
                    end else if (job_request && job_accepted) begin
                        job_request <= 1'b0;
                        lane_words    <= 9'd0;
                        read_state    <= READ_DATA;
                    end
                end

                READ_DATA: begin
                    if (lane_input_take)
                        lane_words <= lane_words + 9'd1;
                    if (item_take && item_end_ok) begin
                        read_state <= READ_REPORT;
                    end else if (item_take && item_end_bad) begin
                        frame_bad  <= 1'b1;
                        read_state <= (lane_words + {8'd0, lane_input_take} == 9'd256) ? READ_REPORT : READ_PAD;
                    end
                end

                READ_PAD: begin
                    if (lane_input_take) begin
                        lane_words <= lane_words + 9'd1;
                        if (lane_words == 9'd255)
                            read_state <= READ_REPORT;
                    end
                end

                READ_DRAIN: begin
                    if (item_take && item_end_bad)
                        frame_bad <= 1'b1;
                    if (item_take && (item_end_ok || item_end_bad))
                        read_state <= read_drop ? READ_IDLE : READ_REPORT;
                end

                default: begin
                    if (read_kind == KIND_DECRYPTED || drain_result)
                        read_state <= READ_IDLE;
                end
            endcase

            // A frame of the closed session that has not ended is reported
            // failed, as a frame cut by a link loss is.
            if (session_closed && read_state != READ_IDLE && read_state != READ_REPORT)
                frame_bad <= 1'b1;
        end
    end

    // Class choice between frames. A switch that is due holds back the
    // first block of the next frame of this class, which the unpacker would
    // otherwise take in the cycle after the last block of the frame before.
    // The boundary flag is a cycle old, so no switch is made in a cycle that
    // takes a beat.
    wire switch_due = read_class ? read_valid[0] && (turn_started || !read_valid[1]) :
                                   read_valid[1] && (host_turns >= HOST_FRAMES || !read_valid[0]);
    wire class_take = class_valid && unpack_ready && !hold_frame;
    wire can_switch = (read_state == READ_IDLE) && !item_valid && !unpack_busy && at_boundary && !class_take;
    wire header_taken = item_take && (read_state == READ_IDLE) && item_entry;

    assign hold_frame = switch_due && at_boundary && !unpack_open;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_class   <= 1'b0;
            at_boundary  <= 1'b1;
            turn_started <= 1'b0;
            host_turns   <= 2'd0;
        end else begin
            if (link_lost)
                at_boundary <= 1'b1;
            else if (class_take)
                at_boundary <= class_last;

            if (header_taken) begin
                turn_started <= 1'b1;
                if (!read_class && host_turns != 2'd3)
                    host_turns <= host_turns + 2'd1;
            end

            if (can_switch && switch_due) begin
                read_class   <= !read_class;
                turn_started <= 1'b0;
                if (read_class)
                    host_turns <= 2'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decrypt jobs in the lane and their results
    // ------------------------------------------------------------------------
    // One entry per sector given to the lane, in lane order. The frame part
    // of the result is written when the frame ends, before the lane status.
    reg  [7:0] job_id     [0:3];
    reg  [2:0] job_index  [0:3];
    reg  [4:0] job_slot   [0:3];
    reg  [3:0] job_framed;
    reg  [3:0] job_bad;
    reg  [1:0] job_write;
    reg  [1:0] job_read;
    reg  [2:0] job_count;
    reg  [1:0] job_current;
    reg  [7:0] lane_out_words;

    assign job_room = (job_count != 3'd4);

    wire job_push  = (read_state == READ_JOB) && job_request && job_accepted;
    wire frame_end = (read_state == READ_REPORT) && (read_kind == KIND_DECRYPTED);

    // lane output into staging
    wire         lane_out_valid;
    wire         lane_out_ready;
    wire [127:0] lane_out_data;
    wire         staging_free;
    reg          lane_words_done;

    skid_buffer #(.WIDTH(128)) u_lane_output (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (dec_out_valid),
        .in_ready  (dec_out_ready),
        .in_way    (1'b1),
        .in_data   (dec_out_data),
        .out_valid (lane_out_valid),
        .out_ready (lane_out_ready),
        .out_data  (lane_out_data)
    );

    assign lane_out_ready = staging_free && (job_count != 3'd0) && !lane_words_done;

    wire lane_out_take = lane_out_valid && lane_out_ready;

    skid_buffer #(.WIDTH(141), .SPARE(0)) u_staging_write (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (lane_out_valid && (job_count != 3'd0) && !lane_words_done),
        .in_ready  (staging_free),
        .in_way    (1'b1),
        .in_data   ({job_slot[job_read], lane_out_words, lane_out_data}),
        .out_valid (wb_valid),
        .out_ready (wb_ready),
        .out_data  ({wb_slot, wb_index, wb_data})
    );

    // lane status
    wire       status_valid;
    wire       status_ready;
    wire [2:0] status_code;

    skid_buffer #(.WIDTH(3)) u_lane_status (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (dec_sts_valid),
        .in_ready  (dec_sts_ready),
        .in_way    (1'b1),
        .in_data   (dec_sts_code),
        .out_valid (status_valid),
        .out_ready (status_ready),
        .out_data  (status_code)
    );

    // The status takes the head job once its frame has ended and its last
    // word has been written, so the result never overtakes its data.
    assign result_free  = !hr_valid && !sr_valid;
    assign status_ready = (job_count != 3'd0) && job_framed[job_read] && result_free &&
                          lane_words_done && !wb_valid;

    wire lane_result = status_valid && status_ready;

    assign drain_result = (read_state == READ_REPORT) && (read_kind != KIND_DECRYPTED) &&
                          result_free && !lane_result;

    reg [2:0] lane_status;

    always @* begin
        case (status_code)
            3'd0:    lane_status = STATUS_OK;
            3'd1:    lane_status = STATUS_TAG_FAIL;
            3'd2:    lane_status = STATUS_KEY_ERROR;
            default: lane_status = STATUS_MEDIA_ERROR;
        endcase
        if (job_bad[job_read])
            lane_status = STATUS_MEDIA_ERROR;
    end

    integer j;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            job_framed      <= 4'd0;
            job_bad         <= 4'd0;
            job_write       <= 2'd0;
            job_read        <= 2'd0;
            job_count       <= 3'd0;
            job_current     <= 2'd0;
            lane_out_words  <= 8'd0;
            lane_words_done <= 1'b0;
            hr_valid        <= 1'b0;
            sr_valid        <= 1'b0;
            rr_id           <= 8'd0;
            rr_index        <= 3'd0;
            rr_slot         <= 5'd0;
            rr_kind         <= KIND_DECRYPTED;
            rr_status       <= STATUS_OK;
            rx_idle         <= 1'b1;
            for (j = 0; j < 4; j = j + 1) begin
                job_id[j]    <= 8'd0;
                job_index[j] <= 3'd0;
                job_slot[j]  <= 5'd0;
            end
        end else begin
            if (hr_ready)
                hr_valid <= 1'b0;
            if (sr_ready)
                sr_valid <= 1'b0;

            if (job_push) begin
                job_id[job_write]     <= read_id;
                job_index[job_write]  <= read_index;
                job_slot[job_write]   <= read_slot;
                job_framed[job_write] <= 1'b0;
                job_bad[job_write]    <= 1'b0;
                job_current           <= job_write;
                job_write             <= job_write + 2'd1;
            end

            if (frame_end) begin
                job_framed[job_current] <= 1'b1;
                job_bad[job_current]    <= frame_bad;
            end

            if (lane_out_take) begin
                lane_out_words <= lane_out_words + 8'd1;
                if (lane_out_words == 8'd255)
                    lane_words_done <= 1'b1;
            end

            if (lane_result) begin
                job_read        <= job_read + 2'd1;
                lane_words_done <= 1'b0;
                hr_valid        <= !job_id[job_read][6];
                sr_valid        <=  job_id[job_read][6];
                rr_id           <= job_id[job_read];
                rr_index        <= job_index[job_read];
                rr_slot         <= job_slot[job_read];
                rr_kind         <= (lane_status == STATUS_OK) ? KIND_DECRYPTED : KIND_FAILED;
                rr_status       <= lane_status;
            end else if (drain_result) begin
                hr_valid        <= !is_sweep_read;
                sr_valid        <=  is_sweep_read;
                rr_id           <= read_id;
                rr_index        <= read_index;
                rr_slot         <= read_slot;
                rr_kind         <= frame_bad ? KIND_FAILED : read_kind;
                rr_status       <= frame_bad ? STATUS_MEDIA_ERROR : read_status;
            end

            job_count <= job_count + {2'd0, job_push} - {2'd0, lane_result};
            rx_idle   <= (read_state == READ_IDLE) && !item_valid && !unpack_busy && (job_count == 3'd0) &&
                         result_free;
        end
    end

    // ========================================================================
    // Class 1 transmit: MEDIA_WRITE frames
    // ========================================================================
    wire         packer_in_ready;
    reg          packer_in_valid;
    reg  [127:0] packer_in_data;
    wire         data_block_ready;
    wire         data_beat_valid;
    wire         data_beat_ready;
    wire [63:0]  data_beat_data;
    wire         data_beat_last;
    wire [5:0]   data_frame_block;

    /* verilator lint_off PINCONNECTEMPTY */
    frame_packer u_write_packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (link_lost),
        .in_valid    (packer_in_valid),
        .in_ready    (packer_in_ready),
        .in_data     (packer_in_data),
        .space       (),
        .block_ready (data_block_ready),
        .beat_valid  (data_beat_valid),
        .beat_ready  (data_beat_ready),
        .beat_data   (data_beat_data),
        .beat_last   (data_beat_last),
        .frame_block (data_frame_block)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // job queue
    localparam JOB_BITS = 8 + 3 + 6 + 32 + 7 + 16 + 16 + 5;

    wire [JOB_BITS-1:0] job_head;
    wire                jobs_empty;
    wire [2:0]          jobs_count;
    reg                 job_pop;
    wire                job_take = wj_valid && wj_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(JOB_BITS), .ADDR_BITS(2)) u_jobs (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (job_take),
        .push_data ({wj_id, wj_index, wj_volume, wj_lba, wj_key_slot, wj_generation, wj_epoch, wj_slot}),
        .full      (),
        .pop       (job_pop),
        .head      (job_head),
        .empty     (jobs_empty),
        .count     (jobs_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ready from the count of the next cycle
    wire [2:0] jobs_next = jobs_count + {2'd0, job_take} - {2'd0, job_pop && !jobs_empty};

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            wj_ready <= 1'b0;
        else
            wj_ready <= (jobs_next != 3'd4);
    end

    // the job is copied out of the queue when its frame starts
    reg  [JOB_BITS-1:0] fill_job;

    wire [7:0]  fill_id         = fill_job[JOB_BITS-1 -: 8];
    wire [2:0]  fill_index      = fill_job[JOB_BITS-9 -: 3];
    wire [5:0]  fill_volume     = fill_job[JOB_BITS-12 -: 6];
    wire [31:0] fill_lba        = fill_job[JOB_BITS-18 -: 32];
    wire [6:0]  fill_key_slot   = fill_job[JOB_BITS-50 -: 7];
    wire [15:0] fill_generation = fill_job[JOB_BITS-57 -: 16];
    wire [15:0] fill_epoch      = fill_job[20:5];
    wire [4:0]  fill_slot       = fill_job[4:0];

    localparam [2:0] FILL_IDLE   = 3'd0;
    localparam [2:0] FILL_HEADER = 3'd1;
    localparam [2:0] FILL_DATA   = 3'd2;
    localparam [2:0] FILL_STATUS = 3'd3;
    localparam [2:0] FILL_CRC    = 3'd4;
    localparam [2:0] FILL_META   = 3'd5;
    localparam [2:0] FILL_RECORD = 3'd6;

    reg  [2:0]   fill_state;
    reg          fill_discard;
    reg  [7:0]   fill_words;
    reg  [3:0]   fill_step;
    reg  [2:0]   fill_code;
    reg  [95:0]  fill_nonce;
    reg  [127:0] fill_auth;

    // metadata of the frame being filled
    wire [31:0] meta_out_0 = {8'h01, 1'b0, fill_key_slot, fill_generation};
    wire [31:0] meta_out_1 = {10'd0, fill_volume, 16'd0};

    // The CRC takes each word from a register loaded a step ahead.
    wire [3:0] crc_step = fill_step + 4'd1;
    reg [31:0] crc_input;

    always @* begin
        case (crc_step)
            4'd0:    crc_input = meta_out_0;
            4'd1:    crc_input = meta_out_1;
            4'd2:    crc_input = fill_lba;
            4'd4:    crc_input = fill_nonce[95:64];
            4'd5:    crc_input = fill_nonce[63:32];
            4'd6:    crc_input = fill_nonce[31:0];
            4'd7:    crc_input = fill_auth[127:96];
            4'd8:    crc_input = fill_auth[95:64];
            4'd9:    crc_input = fill_auth[63:32];
            4'd10:   crc_input = fill_auth[31:0];
            default: crc_input = 32'd0;
        endcase
    end

    wire fill_sweep = fill_id[6];
    wire fill_abort = (fill_code != 3'd0) || (!fill_sweep && host_abandon[fill_id[4:0]]);

    wire         cipher_valid;
    wire         cipher_ready;
    wire [127:0] cipher_data;

    skid_buffer #(.WIDTH(128)) u_cipher_output (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (enc_out_valid),
        .in_ready  (enc_out_ready),
        .in_way    (1'b1),
        .in_data   (enc_out_data),
        .out_valid (cipher_valid),
        .out_ready (cipher_ready),
        .out_data  (cipher_data)
    );

    assign cipher_ready = (fill_state == FILL_DATA) && (fill_discard || packer_in_ready);

    wire cipher_take = cipher_valid && cipher_ready;

    always @* begin
        packer_in_valid = 1'b0;
        packer_in_data  = cipher_data;
        case (fill_state)
            FILL_HEADER: begin
                packer_in_valid = !fill_discard;
                packer_in_data  = {OP_MEDIA_WRITE, fill_id, 5'd0, fill_index, 6'd0, fill_sweep, !fill_sweep,
                                   fill_lba, 10'd0, fill_volume, fill_epoch, 32'd0};
            end
            FILL_DATA: packer_in_valid = cipher_valid && !fill_discard;
            FILL_META: begin
                packer_in_valid = !fill_discard;
                case (fill_step[1:0])
                    2'd0:    packer_in_data = {meta_out_0, meta_out_1, fill_lba, 32'd0};
                    2'd1:    packer_in_data = {fill_nonce, fill_auth[127:96]};
                    2'd2:    packer_in_data = {fill_auth[95:0], 32'd0};
                    default: packer_in_data = {96'd0, ~fill_crc};
                endcase
            end
            default: ;
        endcase
    end

    // records of filled frames, in frame order
    wire        record_full;
    wire        record_empty;
    wire [20:0] record_head;
    wire [1:0]  record_count;
    reg         record_pop;
    wire [1:0]  fill_outcome = fill_discard ? 2'd2 : {1'b0, fill_abort};
    wire        record_push  = (fill_state == FILL_RECORD) && !record_full;

    sched_fifo #(.WIDTH(21), .ADDR_BITS(1)) u_records (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (record_push),
        .push_data ({fill_id, fill_index, fill_slot, fill_outcome, fill_code}),
        .full      (record_full),
        .pop       (record_pop),
        .head      (record_head),
        .empty     (record_empty),
        .count     (record_count)
    );

    wire sendable = session_open && link_up && (job_head[20:5] == session_epoch);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            fill_state   <= FILL_IDLE;
            fill_discard <= 1'b0;
            fill_words   <= 8'd0;
            fill_step    <= 4'd0;
            fill_code    <= 3'd0;
            fill_nonce   <= 96'd0;
            fill_auth    <= 128'd0;
            fill_crc     <= 32'hFFFF_FFFF;
            crc_word     <= 32'd0;
            fill_job     <= {JOB_BITS{1'b0}};
            job_pop      <= 1'b0;
            enc_sts_ready <= 1'b0;
        end else begin
            job_pop <= 1'b0;
            if (link_lost)
                fill_discard <= 1'b1;

            // ready in FILL_STATUS, set as the last word is taken
            enc_sts_ready <= (fill_state == FILL_DATA && cipher_take && fill_words == 8'd255) ||
                             (fill_state == FILL_STATUS && !(enc_sts_valid && enc_sts_ready));

            case (fill_state)
                FILL_IDLE: begin
                    if (!jobs_empty && !job_pop) begin
                        fill_state   <= FILL_HEADER;
                        fill_job     <= job_head;
                        job_pop      <= 1'b1;
                        fill_discard <= !sendable || link_lost;
                        fill_words   <= 8'd0;
                    end
                end
                FILL_HEADER: begin
                    if (fill_discard || packer_in_ready)
                        fill_state <= FILL_DATA;
                end
                FILL_DATA: begin
                    if (cipher_take) begin
                        fill_words <= fill_words + 8'd1;
                        if (fill_words == 8'd255)
                            fill_state <= FILL_STATUS;
                    end
                end
                FILL_STATUS: begin
                    if (enc_sts_valid && enc_sts_ready) begin
                        fill_code  <= enc_sts_code;
                        fill_nonce <= enc_sts_nonce;
                        fill_auth  <= enc_sts_auth;
                        fill_crc   <= 32'hFFFF_FFFF;
                        crc_word   <= meta_out_0;
                        fill_step  <= 4'd0;
                        fill_state <= FILL_CRC;
                    end
                end
                // the read side has the CRC first
                FILL_CRC: begin
                    if (!crc_due) begin
                        fill_crc  <= crc_result;
                        crc_word  <= crc_input;
                        fill_step <= fill_step + 4'd1;
                        if (fill_step == 4'd14) begin
                            fill_step  <= 4'd0;
                            fill_state <= FILL_META;
                        end
                    end
                end
                FILL_META: begin
                    if (fill_discard || packer_in_ready) begin
                        fill_step <= fill_step + 4'd1;
                        if (fill_step == 4'd3)
                            fill_state <= FILL_RECORD;
                    end
                end
                default: begin
                    if (record_push)
                        fill_state <= FILL_IDLE;
                end
            endcase
        end
    end

    // Records ahead of a link loss lost their frames in the packer flush and
    // are reported as discarded.
    reg  [1:0] records_lost;
    wire       record_discarded = (record_head[4:3] == 2'd2) || (records_lost != 2'd0);
    wire       frame_sent;
    wire        outcome_full;
    wire        outcome_empty;
    wire [20:0] outcome_head;
    wire        outcome_free;

    always @* begin
        record_pop = 1'b0;
        if (!record_empty && !outcome_full)
            record_pop = record_discarded || frame_sent;
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            records_lost <= 2'd0;
        else if (link_lost)
            records_lost <= record_count + {1'b0, record_push} - {1'b0, record_pop};
        else if (record_pop && records_lost != 2'd0)
            records_lost <= records_lost - 2'd1;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(21), .ADDR_BITS(2)) u_outcomes (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (record_pop),
        .push_data ({record_head[20:5], record_discarded ? 2'd2 : record_head[4:3], record_head[2:0]}),
        .full      (outcome_full),
        .pop       (outcome_free),
        .head      (outcome_head),
        .empty     (outcome_empty),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    skid_buffer #(.WIDTH(21), .WAYS(2), .SPARE(0)) u_outcome_output (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (!outcome_empty),
        .in_ready  (outcome_free),
        .in_way    ({outcome_head[19], !outcome_head[19]}),
        .in_data   (outcome_head),
        .out_valid ({sf_valid, hf_valid}),
        .out_ready ({sf_ready, hf_ready}),
        .out_data  ({wf_id, wf_index, wf_slot, wf_outcome, wf_code})
    );

    // ========================================================================
    // Class 0 transmit: messages to the bridge
    // ========================================================================
    // One message is held at a time and the two sources take turns. A
    // message of a session that has ended is dropped here, so nothing
    // queued before a link loss reaches the next session.
    reg         message_valid;
    reg  [95:0] message_data;
    reg         prefer_sweep;
    wire        queue_ready;

    wire message_live  = (message_data[95:88] == OP_SESSION_OPEN) ||
                         (session_open && message_data[15:0] == session_epoch);
    wire message_out   = message_valid && (queue_ready || !message_live);
    wire host_take     = hm_valid && hm_ready;
    wire sweep_take    = sm_valid && sm_ready;
    wire sweep_restart = (sm_data[95:88] == OP_RESTART);
    wire restart_take  = sweep_take && sweep_restart;
    wire sweep_message = sweep_take && !sweep_restart;
    wire message_next  = (message_valid && !message_out) || host_take || sweep_message;
    wire host_waiting  = hm_valid && !host_take;
    wire sweep_waiting = sm_valid && !sweep_take;
    wire give_sweep    = sweep_waiting && (!host_waiting || prefer_sweep);

    // A restart request never waits behind a held message, which can stand
    // for as long as the bridge holds back its credit. The sweep engine
    // never replaces a restart request that it has offered.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            message_valid <= 1'b0;
            message_data  <= 96'd0;
            prefer_sweep  <= 1'b0;
            hm_ready      <= 1'b0;
            sm_ready      <= 1'b0;
        end else begin
            if (host_take || sweep_message) begin
                message_valid <= 1'b1;
                message_data  <= sweep_message ? sm_data : hm_data;
                prefer_sweep  <= host_take;
            end else if (message_out) begin
                message_valid <= 1'b0;
            end
            hm_ready <= !message_next && !give_sweep;
            sm_ready <= (!message_next && give_sweep) || (sweep_waiting && sweep_restart);
        end
    end

    // a restart request of the open session only
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            relay_pending <= 1'b0;
        else if (link_lost || session_closed)
            relay_pending <= 1'b0;
        else if (restart_take && session_open && sm_data[15:0] == session_epoch)
            relay_pending <= 1'b1;
        else if (relay_valid && deliver_ready)
            relay_pending <= 1'b0;
    end

    wire        control_block_ready;
    wire        control_beat_ready;
    wire [63:0] control_beat_data;

    control_packer u_control_packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (link_lost),
        .msg_valid   (message_valid && message_live),
        .msg_ready   (queue_ready),
        .msg_data    (message_data),
        .block_ready (control_block_ready),
        .beat_ready  (control_beat_ready),
        .beat_data   (control_beat_data)
    );

    // ========================================================================
    // Transmit block selection
    // ========================================================================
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

    wire closing_block = (data_frame_block == 6'd35);
    wire head_is_frame = !record_empty && !record_discarded;
    wire start_control = control_block_ready && tx_credit_ok[0];
    wire start_data    = data_block_ready && tx_credit_ok[1] &&
                         (!closing_block || (head_is_frame && !outcome_full));
    wire [7:0] closing_flags = FLAG_EOF | (record_head[3] ? FLAG_ABORT : FLAG_COMMIT);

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
                    beat_flags = (data_frame_block == 6'd0) ? FLAG_SOF :
                                 closing_block              ? closing_flags : 8'd0;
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
    assign frame_sent         = data_beat_ready && data_beat_last && closing_block;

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
    // Events
    // ========================================================================
    // Errors of the control class, the read frames and the unpacker can
    // fall in one cycle. Each is owed a pulse, so none is lost to another.
    reg  [1:0] errors_owed;
    wire [2:0] errors_due  = {1'b0, errors_owed} + {2'd0, control_error} + {2'd0, header_error} +
                             {2'd0, length_error} + {2'd0, unpack_error};
    wire [2:0] errors_left = (errors_due == 3'd0) ? 3'd0 : errors_due - 3'd1;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            errors_owed    <= 2'd0;
            protocol_error <= 1'b0;
        end else begin
            errors_owed    <= errors_left[2] ? 2'd3 : errors_left[1:0];
            protocol_error <= (errors_due != 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // CRC-32 of zlib, one big-endian word at a time
    // ------------------------------------------------------------------------
    function [31:0] crc32_word;
        input [31:0] crc_in;
        input [31:0] word;
        integer byte_index;
        integer bit_index;
        reg [31:0] crc;
        begin
            crc = crc_in;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                crc = crc ^ {24'd0, word[31 - 8*byte_index -: 8]};
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : (crc >> 1);
            end
            crc32_word = crc;
        end
    endfunction

endmodule
