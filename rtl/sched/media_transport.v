// ============================================================================
// media_transport.v : media link messages, sector frames and metadata
// ============================================================================
module media_transport #(
    parameter HOST_FRAMES = 2
) (
    input  wire         clk_core,
    input  wire         arst_core_n,

    // media link endpoint
    output reg          tx_valid,
    input  wire         tx_ready,
    output reg  [1:0]   tx_class,
    output reg  [7:0]   tx_flags,
    output reg  [63:0]  tx_data,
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
    output wire         hm_ready,
    input  wire [95:0]  hm_data,
    input  wire         sm_valid,
    output wire         sm_ready,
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
    output wire         wj_ready,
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
    output wire         enc_sts_ready,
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
    output wire [7:0]   rq_id,
    output wire [2:0]   rq_index,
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
    output reg          dec_job_valid,
    input  wire         dec_job_ready,
    output reg  [6:0]   dec_job_slot,
    output reg  [15:0]  dec_job_generation,
    output reg  [15:0]  dec_job_volume,
    output reg  [31:0]  dec_job_lba,
    output reg  [7:0]   dec_job_tag,
    output reg  [95:0]  dec_job_nonce,
    output reg  [127:0] dec_job_auth,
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
    output wire         hr_valid,
    input  wire         hr_ready,
    output wire         sr_valid,
    input  wire         sr_ready,
    output reg  [7:0]   rr_id,
    output reg  [2:0]   rr_index,
    output reg  [4:0]   rr_slot,
    output reg  [1:0]   rr_kind,
    output reg  [2:0]   rr_status,

    output wire         rx_idle,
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

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    // ========================================================================
    // Class 0 receive: control messages
    // ========================================================================
    wire [1:0]  control_flags = rx_flags[1:0];

    reg        control_first;
    reg        control_skip;
    reg        control_run;
    reg [3:0]  control_beat_index;

    // words w1 and w3 of a bridge message and the top of field b are unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] control_beat = rx_data[63:0];
    reg  [31:0] control_words;
    /* verilator lint_on UNUSEDSIGNAL */

    wire control_whole  = (control_flags == 2'b11);
    wire control_drop   = control_first ? !control_whole : control_skip;
    wire control_second = control_beat_index[0];
    wire [7:0]  opcode  = control_words[31:24];
    wire [7:0]  msg_id  = control_words[23:16];
    wire [7:0]  msg_a   = control_words[15:8];
    wire [15:0] msg_epoch = control_beat[47:32];
    wire        msg_here  = rx_valid[0] && !control_drop && control_second;
    wire        current   = session_open && (msg_epoch == session_epoch);

    wire bridge_request = (opcode == OP_READ_READY) || (opcode == OP_WRITE_ACK);
    wire host_id        = (msg_id[7:5] == 3'b000);
    wire sweep_id       = (msg_id[7:2] == 6'b010000);
    wire index_ok       = (opcode == OP_READ_READY) || (msg_a[7:3] == 5'd0);
    wire deliver        = msg_here && current && bridge_request && index_ok && (host_id || sweep_id);

    assign hc_valid      = deliver && host_id && rst_n;
    assign sc_valid      = deliver && sweep_id && rst_n;
    assign ctl_write_ack = (opcode == OP_WRITE_ACK);
    assign ctl_id        = msg_id;
    assign ctl_index     = msg_a[2:0];
    assign ctl_status    = control_words[1:0];

    assign rx_ready[0] = rst_n && (!deliver || (host_id ? hc_ready : sc_ready));

    wire control_take = rx_valid[0] && rx_ready[0];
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
        end else begin
            control_error <= 1'b0;
            session_ready <= 1'b0;
            if (control_take) begin
                control_first      <= rx_last[0];
                control_beat_index <= rx_last[0] ? 4'd0 : control_beat_index + 4'd1;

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
    reg          read_class;
    reg          at_boundary;
    reg          turn_started;
    reg  [1:0]   host_turns;

    wire [63:0] class_beat  = read_class ? rx_data[191:128] : rx_data[127:64];
    wire        class_valid = read_class ? rx_valid[2] : rx_valid[1];
    wire        class_last  = read_class ? rx_last[2] : rx_last[1];
    wire [1:0]  class_flags = read_class ? rx_flags[17:16] : rx_flags[9:8];

    frame_unpacker u_read_unpacker (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .flush        (link_lost),
        .beat_valid   (class_valid),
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
        .error        (unpack_error)
    );

    assign rx_ready[1] = rst_n && !read_class && unpack_ready;
    assign rx_ready[2] = rst_n &&  read_class && unpack_ready;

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

    assign rq_id    = header_id;
    assign rq_index = header_index[2:0];

    wire header_host  = (header_id[7:5] == 3'b000) && !read_class;
    wire header_sweep = (header_id[7:2] == 6'b010000) && read_class;
    wire header_known = session_open && (header_epoch == session_epoch);
    wire header_ok    = (header_op == OP_MEDIA_READ) && (header_index[7:3] == 5'd0) &&
                        ((header_host && hq_ok) || (header_sweep && sq_ok));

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

    wire lane_input_take = dec_in_valid && dec_in_ready;
    wire read_data_item  = item_valid && item_entry && (item_index >= 9'd5);
    wire item_is_end     = item_valid && (item_end_ok || item_end_bad);
    wire result_free;
    wire drain_result;

    assign dec_in_valid = rst_n && ((read_state == READ_DATA && read_data_item) || (read_state == READ_PAD));
    assign dec_in_data  = (read_state == READ_PAD) ? 128'd0 : item_data;

    always @* begin
        item_ready = 1'b0;
        case (read_state)
            READ_IDLE:   item_ready = 1'b1;
            READ_META:   item_ready = !item_entry || meta_word == 2'd3;
            READ_DATA:   item_ready = read_data_item ? dec_in_ready : 1'b1;
            READ_DRAIN:  item_ready = 1'b1;
            default:     item_ready = 1'b0;
        endcase
    end

    wire item_take = item_valid && item_ready;
    reg  header_error;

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
            dec_job_valid    <= 1'b0;
        end else begin
            header_error <= 1'b0;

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
                        if (meta_position != 4'd15)
                            meta_crc <= crc32_word(meta_crc, meta_input);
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
                        if (checked_kind == KIND_DECRYPTED)
                            read_state <= READ_JOB;
                        else
                            read_state <= READ_DRAIN;
                    end
                end

                READ_JOB: begin
                    if (!dec_job_valid && job_room) begin
                        dec_job_valid      <= 1'b1;
                        dec_job_slot       <= meta_slot;
                        dec_job_generation <= meta_generation;
                        dec_job_volume     <= {10'd0, read_volume};
                        dec_job_lba        <= read_lba;
                        dec_job_tag        <= {3'd0, read_slot};
                        dec_job_nonce      <= meta_nonce;
                        dec_job_auth       <= meta_auth;
                    end else if (dec_job_valid && dec_job_ready) begin
                        dec_job_valid <= 1'b0;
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
        end
    end

    // class choice between frames
    wire can_switch = (read_state == READ_IDLE) && !item_valid && at_boundary;
    wire header_taken = item_take && (read_state == READ_IDLE) && item_entry;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_class   <= 1'b0;
            at_boundary  <= 1'b1;
            turn_started <= 1'b0;
            host_turns   <= 2'd0;
        end else begin
            if (class_valid && unpack_ready)
                at_boundary <= class_last;

            if (header_taken) begin
                turn_started <= 1'b1;
                if (!read_class && host_turns != 2'd3)
                    host_turns <= host_turns + 2'd1;
            end

            if (can_switch) begin
                if (!read_class && rx_valid[2] && (host_turns >= HOST_FRAMES || !rx_valid[1])) begin
                    read_class   <= 1'b1;
                    turn_started <= 1'b0;
                end else if (read_class && rx_valid[1] && (turn_started || !rx_valid[2])) begin
                    read_class   <= 1'b0;
                    turn_started <= 1'b0;
                    host_turns   <= 2'd0;
                end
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

    wire job_push  = (read_state == READ_JOB) && dec_job_valid && dec_job_ready;
    wire frame_end = (read_state == READ_REPORT) && (read_kind == KIND_DECRYPTED);

    assign wb_valid      = dec_out_valid && (job_count != 3'd0) && rst_n;
    assign wb_slot       = job_slot[job_read];
    assign wb_index      = lane_out_words;
    assign wb_data       = dec_out_data;
    assign dec_out_ready = wb_ready && (job_count != 3'd0) && rst_n;

    // the lane status takes the head job once its frame has ended
    reg        result_valid;
    reg        result_sweep;

    assign result_free   = !result_valid;
    assign dec_sts_ready = (job_count != 3'd0) && job_framed[job_read] && result_free && rst_n;

    wire lane_result = dec_sts_valid && dec_sts_ready;

    assign drain_result = (read_state == READ_REPORT) && (read_kind != KIND_DECRYPTED) &&
                          result_free && !lane_result;

    reg [2:0] lane_status;

    always @* begin
        case (dec_sts_code)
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
            job_framed     <= 4'd0;
            job_bad        <= 4'd0;
            job_write      <= 2'd0;
            job_read       <= 2'd0;
            job_count      <= 3'd0;
            job_current    <= 2'd0;
            lane_out_words <= 8'd0;
            result_valid   <= 1'b0;
            result_sweep   <= 1'b0;
            rr_id          <= 8'd0;
            rr_index       <= 3'd0;
            rr_slot        <= 5'd0;
            rr_kind        <= KIND_DECRYPTED;
            rr_status      <= STATUS_OK;
            for (j = 0; j < 4; j = j + 1) begin
                job_id[j]    <= 8'd0;
                job_index[j] <= 3'd0;
                job_slot[j]  <= 5'd0;
            end
        end else begin
            if (result_valid && (result_sweep ? sr_ready : hr_ready))
                result_valid <= 1'b0;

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

            if (dec_out_valid && dec_out_ready)
                lane_out_words <= lane_out_words + 8'd1;

            if (lane_result) begin
                job_read       <= job_read + 2'd1;
                lane_out_words <= 8'd0;
                result_valid   <= 1'b1;
                result_sweep   <= job_id[job_read][6];
                rr_id          <= job_id[job_read];
                rr_index       <= job_index[job_read];
                rr_slot        <= job_slot[job_read];
                rr_kind        <= (lane_status == STATUS_OK) ? KIND_DECRYPTED : KIND_FAILED;
                rr_status      <= lane_status;
            end else if (drain_result) begin
                result_valid   <= 1'b1;
                result_sweep   <= is_sweep_read;
                rr_id          <= read_id;
                rr_index       <= read_index;
                rr_slot        <= read_slot;
                rr_kind        <= frame_bad ? KIND_FAILED : read_kind;
                rr_status      <= frame_bad ? STATUS_MEDIA_ERROR : read_status;
            end

            job_count <= job_count + {2'd0, job_push} - {2'd0, lane_result};
        end
    end

    assign hr_valid = result_valid && !result_sweep && rst_n;
    assign sr_valid = result_valid &&  result_sweep && rst_n;

    assign rx_idle = (read_state == READ_IDLE) && !item_valid && (job_count == 3'd0) && !result_valid;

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
    wire                jobs_full;
    reg                 job_pop;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(JOB_BITS), .ADDR_BITS(2)) u_jobs (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (wj_valid),
        .push_data ({wj_id, wj_index, wj_volume, wj_lba, wj_key_slot, wj_generation, wj_epoch, wj_slot}),
        .full      (jobs_full),
        .pop       (job_pop),
        .head      (job_head),
        .empty     (jobs_empty),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign wj_ready = !jobs_full && rst_n;

    wire [7:0]  fill_id         = job_head[JOB_BITS-1 -: 8];
    wire [2:0]  fill_index      = job_head[JOB_BITS-9 -: 3];
    wire [5:0]  fill_volume     = job_head[JOB_BITS-12 -: 6];
    wire [31:0] fill_lba        = job_head[JOB_BITS-18 -: 32];
    wire [6:0]  fill_key_slot   = job_head[JOB_BITS-50 -: 7];
    wire [15:0] fill_generation = job_head[JOB_BITS-57 -: 16];
    wire [15:0] fill_epoch      = job_head[20:5];
    wire [4:0]  fill_slot       = job_head[4:0];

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
    reg  [31:0]  fill_crc;

    // metadata of the frame being filled
    wire [31:0] meta_out_0 = {8'h01, 1'b0, fill_key_slot, fill_generation};
    wire [31:0] meta_out_1 = {10'd0, fill_volume, 16'd0};

    reg [31:0] crc_input;

    always @* begin
        case (fill_step)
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

    assign enc_out_ready = rst_n && (fill_state == FILL_DATA) && (fill_discard || packer_in_ready);
    assign enc_sts_ready = rst_n && (fill_state == FILL_STATUS);

    always @* begin
        packer_in_valid = 1'b0;
        packer_in_data  = enc_out_data;
        case (fill_state)
            FILL_HEADER: begin
                packer_in_valid = !fill_discard;
                packer_in_data  = {OP_MEDIA_WRITE, fill_id, 5'd0, fill_index, 6'd0, fill_sweep, !fill_sweep,
                                   fill_lba, 10'd0, fill_volume, fill_epoch, 32'd0};
            end
            FILL_DATA: packer_in_valid = enc_out_valid && !fill_discard;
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

    wire sendable = session_open && link_up && (fill_epoch == session_epoch);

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
            job_pop      <= 1'b0;
        end else begin
            job_pop <= 1'b0;
            if (link_lost)
                fill_discard <= 1'b1;

            case (fill_state)
                FILL_IDLE: begin
                    if (!jobs_empty && !job_pop) begin
                        fill_state   <= FILL_HEADER;
                        fill_discard <= !sendable || link_lost;
                        fill_words   <= 8'd0;
                    end
                end
                FILL_HEADER: begin
                    if (fill_discard || packer_in_ready)
                        fill_state <= FILL_DATA;
                end
                FILL_DATA: begin
                    if (enc_out_valid && enc_out_ready) begin
                        fill_words <= fill_words + 8'd1;
                        if (fill_words == 8'd255)
                            fill_state <= FILL_STATUS;
                    end
                end
                FILL_STATUS: begin
                    if (enc_sts_valid) begin
                        fill_code  <= enc_sts_code;
                        fill_nonce <= enc_sts_nonce;
                        fill_auth  <= enc_sts_auth;
                        fill_crc   <= 32'hFFFF_FFFF;
                        fill_step  <= 4'd0;
                        fill_state <= FILL_CRC;
                    end
                end
                FILL_CRC: begin
                    fill_crc  <= crc32_word(fill_crc, crc_input);
                    fill_step <= fill_step + 4'd1;
                    if (fill_step == 4'd14) begin
                        fill_step  <= 4'd0;
                        fill_state <= FILL_META;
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
                    if (record_push) begin
                        fill_state <= FILL_IDLE;
                        job_pop    <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Records ahead of a link loss lost their frames in the packer flush and
    // are reported as discarded.
    reg  [1:0] records_lost;
    wire       record_discarded = (record_head[4:3] == 2'd2) || (records_lost != 2'd0);
    wire       frame_sent;
    wire       outcome_full;
    wire       outcome_empty;
    wire [20:0] outcome_head;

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
        .pop       (outcome_head[19] ? sf_ready : hf_ready),
        .head      (outcome_head),
        .empty     (outcome_empty),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign hf_valid   = !outcome_empty && !outcome_head[19] && rst_n;
    assign sf_valid   = !outcome_empty &&  outcome_head[19] && rst_n;
    assign wf_id      = outcome_head[20:13];
    assign wf_index   = outcome_head[12:10];
    assign wf_slot    = outcome_head[9:5];
    assign wf_outcome = outcome_head[4:3];
    assign wf_code    = outcome_head[2:0];

    // ========================================================================
    // Class 0 transmit: messages to the bridge
    // ========================================================================
    // A message of a session that has ended is dropped here, so nothing
    // queued before a link loss reaches the next session.
    reg         prefer_sweep;
    wire        pick_sweep = sm_valid && (!hm_valid || prefer_sweep);
    wire [95:0] pick_data  = pick_sweep ? sm_data : hm_data;
    wire        pick_valid = hm_valid || sm_valid;
    wire        pick_live  = (pick_data[95:88] == OP_SESSION_OPEN) ||
                             (session_open && pick_data[15:0] == session_epoch);
    wire        queue_ready;

    assign hm_ready = rst_n && !pick_sweep && (queue_ready || !pick_live);
    assign sm_ready = rst_n &&  pick_sweep && (queue_ready || !pick_live);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            prefer_sweep <= 1'b0;
        else if (pick_valid && (queue_ready || !pick_live))
            prefer_sweep <= !pick_sweep;
    end

    wire        control_block_ready;
    wire        control_beat_ready;
    wire [63:0] control_beat_data;

    control_packer u_control_packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (link_lost),
        .msg_valid   (pick_valid && pick_live),
        .msg_ready   (queue_ready),
        .msg_data    (pick_data),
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

    reg  [1:0] owner;
    reg  [3:0] tx_beat;

    wire closing_block = (data_frame_block == 6'd35);
    wire head_is_frame = !record_empty && !record_discarded;
    wire start_control = control_block_ready && tx_credit_ok[0];
    wire start_data    = data_block_ready && tx_credit_ok[1] &&
                         (!closing_block || (head_is_frame && !outcome_full));
    wire [7:0] closing_flags = FLAG_EOF | (record_head[3] ? FLAG_ABORT : FLAG_COMMIT);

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
                    tx_flags = (data_frame_block == 6'd0) ? FLAG_SOF :
                               closing_block              ? closing_flags : 8'd0;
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
    assign frame_sent         = data_beat_ready && data_beat_last && closing_block;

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
        if (!rst_n)
            protocol_error <= 1'b0;
        else
            protocol_error <= control_error || header_error || unpack_error;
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
