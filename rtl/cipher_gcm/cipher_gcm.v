// ============================================================================
// cipher_gcm.v : AES-256-GCM cipher unit, two counter-mode lanes
// ============================================================================

module cipher_gcm (
    input  wire         clk,
    input  wire         rst_n,

    // Encrypt lane
    input  wire         enc_job_valid,
    output wire         enc_job_ready,
    input  wire [6:0]   enc_job_slot,
    input  wire [15:0]  enc_job_generation,
    input  wire [15:0]  enc_job_volume,
    input  wire [31:0]  enc_job_lba,
    input  wire [7:0]   enc_job_tag,
    input  wire         enc_in_valid,
    output wire         enc_in_ready,
    input  wire [127:0] enc_in_data,
    input  wire         enc_in_error,
    output wire         enc_out_valid,
    input  wire         enc_out_ready,
    output wire [127:0] enc_out_data,
    output wire         enc_sts_valid,
    input  wire         enc_sts_ready,
    output wire [7:0]   enc_sts_tag,
    output wire [2:0]   enc_sts_code,
    output wire [95:0]  enc_sts_nonce,
    output wire [127:0] enc_sts_auth,

    // Decrypt lane
    input  wire         dec_job_valid,
    output wire         dec_job_ready,
    input  wire [6:0]   dec_job_slot,
    input  wire [15:0]  dec_job_generation,
    input  wire [15:0]  dec_job_volume,
    input  wire [95:0]  dec_job_nonce,
    input  wire [127:0] dec_job_auth,
    input  wire [31:0]  dec_job_lba,
    input  wire [7:0]   dec_job_tag,
    input  wire         dec_in_valid,
    output wire         dec_in_ready,
    input  wire [127:0] dec_in_data,
    output wire         dec_out_valid,
    input  wire         dec_out_ready,
    output wire [127:0] dec_out_data,
    output wire         dec_sts_valid,
    input  wire         dec_sts_ready,
    output wire [7:0]   dec_sts_tag,
    output wire [2:0]   dec_sts_code,
    output wire [95:0]  dec_sts_nonce,
    output wire [127:0] dec_sts_auth,

    // Round-key read port
    output wire         rk_req_valid,
    input  wire         rk_req_ready,
    output wire [6:0]   rk_req_slot,
    output wire [4:0]   rk_req_index,
    input  wire         rk_rsp_valid,
    input  wire [127:0] rk_rsp_data,
    input  wire         rk_rsp_parity_error,

    // Cipher register window
    input  wire         creg_valid,
    input  wire         creg_write,
    input  wire [7:0]   creg_addr,
    input  wire [31:0]  creg_wdata,
    output wire         creg_ack,
    output wire [31:0]  creg_rdata,
    output wire [7:0]   cipher_event
);

    // ------------------------------------------------------------------------
    // Write counters and register window
    // ------------------------------------------------------------------------

    wire        counter_take;
    wire [6:0]  counter_slot;
    wire        counter_done;
    wire        counter_ok;
    wire [63:0] counter_value;

    gcm_nonce u_nonce (
        .clk          (clk),
        .rst_n        (rst_n),
        .take         (counter_take),
        .take_slot    (counter_slot),
        .take_done    (counter_done),
        .take_ok      (counter_ok),
        .take_counter (counter_value),
        .creg_valid   (rst_n && creg_valid),
        .creg_write   (creg_write),
        .creg_addr    (creg_addr),
        .creg_wdata   (creg_wdata),
        .creg_ack     (creg_ack),
        .creg_rdata   (creg_rdata)
    );

    reg exhausted;

    always @(posedge clk) begin
        if (!rst_n)
            exhausted <= 1'b0;
        else
            exhausted <= counter_done && !counter_ok;
    end

    assign cipher_event = {7'd0, rst_n && exhausted};

    // ------------------------------------------------------------------------
    // Round-key arbitration
    // ------------------------------------------------------------------------

    wire         enc_fetch_valid;
    wire [6:0]   enc_fetch_slot;
    wire [4:0]   enc_fetch_index;
    wire         dec_fetch_valid;
    wire [6:0]   dec_fetch_slot;
    wire [4:0]   dec_fetch_index;

    reg          req_valid_q;
    reg  [6:0]   req_slot_q;
    reg  [4:0]   req_index_q;
    reg          req_owner_q;
    reg          last_owner;

    wire req_open  = !req_valid_q || rk_req_ready;
    wire pick_dec  = dec_fetch_valid && (!enc_fetch_valid || !last_owner);
    wire enc_grant = req_open && enc_fetch_valid && !pick_dec;
    wire dec_grant = req_open && pick_dec;

    assign rk_req_valid = rst_n && req_valid_q;
    assign rk_req_slot  = req_slot_q;
    assign rk_req_index = req_index_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
            last_owner  <= 1'b0;
        end else if (req_open) begin
            req_valid_q <= enc_fetch_valid || dec_fetch_valid;
            if (enc_fetch_valid || dec_fetch_valid)
                last_owner <= pick_dec;
        end
        if (req_open) begin
            req_owner_q <= pick_dec;
            req_slot_q  <= pick_dec ? dec_fetch_slot : enc_fetch_slot;
            req_index_q <= pick_dec ? dec_fetch_index : enc_fetch_index;
        end
    end

    // Responses come exactly three cycles after acceptance. A missing
    // response is reported as a parity error so that its job fails.
    reg  [2:0]   track_valid;
    reg  [2:0]   track_owner;
    reg  [11:0]  track_round;
    reg          rsp_valid_q;
    reg          rsp_owner_q;
    reg  [3:0]   rsp_round_q;
    reg  [127:0] rsp_data_q;
    reg          rsp_error_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            track_valid <= 3'd0;
            rsp_valid_q <= 1'b0;
        end else begin
            track_valid <= {track_valid[1:0], req_valid_q && rk_req_ready};
            rsp_valid_q <= track_valid[2];
        end
        track_owner <= {track_owner[1:0], req_owner_q};
        track_round <= {track_round[7:0], req_index_q[3:0]};
        rsp_owner_q <= track_owner[2];
        rsp_round_q <= track_round[11:8];
        rsp_data_q  <= rk_rsp_data;
        rsp_error_q <= rk_rsp_parity_error || !rk_rsp_valid;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire        dec_counter_take;
    wire [6:0]  dec_counter_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    gcm_lane #(.DECRYPT(0)) u_enc (
        .clk            (clk),
        .rst_n          (rst_n),
        .job_valid      (enc_job_valid),
        .job_ready      (enc_job_ready),
        .job_slot       (enc_job_slot),
        .job_generation (enc_job_generation),
        .job_volume     (enc_job_volume),
        .job_lba        (enc_job_lba),
        .job_tag        (enc_job_tag),
        .job_nonce      (96'd0),
        .job_auth       (128'd0),
        .in_valid       (enc_in_valid),
        .in_ready       (enc_in_ready),
        .in_data        (enc_in_data),
        .in_error       (enc_in_error),
        .out_valid      (enc_out_valid),
        .out_ready      (enc_out_ready),
        .out_data       (enc_out_data),
        .sts_valid      (enc_sts_valid),
        .sts_ready      (enc_sts_ready),
        .sts_tag        (enc_sts_tag),
        .sts_code       (enc_sts_code),
        .sts_nonce      (enc_sts_nonce),
        .sts_auth       (enc_sts_auth),
        .fetch_valid    (enc_fetch_valid),
        .fetch_grant    (enc_grant),
        .fetch_slot     (enc_fetch_slot),
        .fetch_index    (enc_fetch_index),
        .key_valid      (rsp_valid_q && !rsp_owner_q),
        .key_round      (rsp_round_q),
        .key_data       (rsp_data_q),
        .key_error      (rsp_error_q),
        .counter_take   (counter_take),
        .counter_slot   (counter_slot),
        .counter_done   (counter_done),
        .counter_ok     (counter_ok),
        .counter_value  (counter_value)
    );

    gcm_lane #(.DECRYPT(1)) u_dec (
        .clk            (clk),
        .rst_n          (rst_n),
        .job_valid      (dec_job_valid),
        .job_ready      (dec_job_ready),
        .job_slot       (dec_job_slot),
        .job_generation (dec_job_generation),
        .job_volume     (dec_job_volume),
        .job_lba        (dec_job_lba),
        .job_tag        (dec_job_tag),
        .job_nonce      (dec_job_nonce),
        .job_auth       (dec_job_auth),
        .in_valid       (dec_in_valid),
        .in_ready       (dec_in_ready),
        .in_data        (dec_in_data),
        .in_error       (1'b0),
        .out_valid      (dec_out_valid),
        .out_ready      (dec_out_ready),
        .out_data       (dec_out_data),
        .sts_valid      (dec_sts_valid),
        .sts_ready      (dec_sts_ready),
        .sts_tag        (dec_sts_tag),
        .sts_code       (dec_sts_code),
        .sts_nonce      (dec_sts_nonce),
        .sts_auth       (dec_sts_auth),
        .fetch_valid    (dec_fetch_valid),
        .fetch_grant    (dec_grant),
        .fetch_slot     (dec_fetch_slot),
        .fetch_index    (dec_fetch_index),
        .key_valid      (rsp_valid_q && rsp_owner_q),
        .key_round      (rsp_round_q),
        .key_data       (rsp_data_q),
        .key_error      (rsp_error_q),
        .counter_take   (dec_counter_take),
        .counter_slot   (dec_counter_slot),
        .counter_done   (1'b0),
        .counter_ok     (1'b0),
        .counter_value  (64'd0)
    );

endmodule
