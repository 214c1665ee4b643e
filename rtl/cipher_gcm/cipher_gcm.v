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

    assign enc_job_ready = 1'b0;
    assign enc_in_ready  = 1'b0;
    assign enc_out_valid = 1'b0;
    assign enc_out_data  = 128'd0;
    assign enc_sts_valid = 1'b0;
    assign enc_sts_tag   = 8'd0;
    assign enc_sts_code  = 3'd0;
    assign enc_sts_nonce = 96'd0;
    assign enc_sts_auth  = 128'd0;
    assign dec_job_ready = 1'b0;
    assign dec_in_ready  = 1'b0;
    assign dec_out_valid = 1'b0;
    assign dec_out_data  = 128'd0;
    assign dec_sts_valid = 1'b0;
    assign dec_sts_tag   = 8'd0;
    assign dec_sts_code  = 3'd0;
    assign dec_sts_nonce = 96'd0;
    assign dec_sts_auth  = 128'd0;
    assign rk_req_valid  = 1'b0;
    assign rk_req_slot   = 7'd0;
    assign rk_req_index  = 5'd0;
    assign creg_ack      = 1'b0;
    assign creg_rdata    = 32'd0;
    assign cipher_event  = 8'd0;

endmodule
