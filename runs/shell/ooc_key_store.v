// ============================================================================
// ooc_key_store.v : timing harness for key_store
// ============================================================================
module ooc_key_store (
    input  wire clk_core,
    input  wire arst_n,
    input  wire scan_in,
    output wire scan_out
);

    localparam INPUTS = 1 + 1 + 8 + 32 + 128 + 1 + 7 + 5 + 7 + 1;

    reg [INPUTS-1:0] scan;

    always @(posedge clk_core)
        scan <= {scan[INPUTS-2:0], scan_in};

    wire         kreg_ack, rk_req_ready, rk_rsp_valid, rk_rsp_parity_error, gq_loaded;
    wire [31:0]  kreg_rdata;
    wire [127:0] rk_rsp_data;
    wire [15:0]  gq_generation;
    wire         expand_refused_mask, expand_refused_bound, parity_error;

    key_store u_unit (
        .clk_core            (clk_core),
        .arst_core_n         (arst_n),
        .kreg_valid          (scan[0]),
        .kreg_write          (scan[1]),
        .kreg_addr           (scan[9:2]),
        .kreg_wdata          (scan[41:10]),
        .kreg_ack            (kreg_ack),
        .kreg_rdata          (kreg_rdata),
        .slot_bound          (scan[169:42]),
        .rk_req_valid        (scan[170]),
        .rk_req_ready        (rk_req_ready),
        .rk_req_slot         (scan[177:171]),
        .rk_req_index        (scan[182:178]),
        .rk_rsp_valid        (rk_rsp_valid),
        .rk_rsp_data         (rk_rsp_data),
        .rk_rsp_parity_error (rk_rsp_parity_error),
        .gq_slot             (scan[189:183]),
        .gq_generation       (gq_generation),
        .gq_loaded           (gq_loaded),
        .expand_refused_mask (expand_refused_mask),
        .expand_refused_bound(expand_refused_bound),
        .parity_error        (parity_error),
        .inject_parity       (scan[190])
    );

    ooc_fold #(.WIDTH(184)) u_fold (
        .clk(clk_core),
        .in ({kreg_ack, kreg_rdata, rk_req_ready, rk_rsp_valid, rk_rsp_data, rk_rsp_parity_error,
              gq_generation, gq_loaded, expand_refused_mask, expand_refused_bound, parity_error}),
        .out(scan_out)
    );

endmodule
