// ============================================================================
// ooc_sector_staging.v : timing harness for sector_staging
// ============================================================================
// A scan chain drives every input from a register and the outputs are
// folded to one pin, so the unit sees registered neighbours on both sides.

module ooc_sector_staging (
    input  wire clk_core,
    input  wire arst_n,
    input  wire scan_in,
    output wire scan_out
);

    localparam INPUTS = 2 * (1 + 5 + 8 + 128) + 2 * (1 + 5 + 8) + (1 + 5 + 2 + 128) + (1 + 5 + 2) + 2;

    reg [INPUTS-1:0] scan;

    always @(posedge clk_core)
        scan <= {scan[INPUTS-2:0], scan_in};

    wire [127:0] ra_rsp_data, rb_rsp_data, mr_rsp_data;
    wire         wa_ready, wb_ready, ra_req_ready, rb_req_ready, mw_ready, mr_req_ready;
    wire         ra_rsp_valid, rb_rsp_valid, mr_rsp_valid;
    wire         ra_rsp_error, rb_rsp_error, mr_rsp_error;
    wire         ecc_corrected, ecc_uncorrectable;

    sector_staging u_unit (
        .clk_core         (clk_core),
        .arst_core_n      (arst_n),
        .wa_valid         (scan[0]),
        .wa_ready         (wa_ready),
        .wa_slot          (scan[5:1]),
        .wa_index         (scan[13:6]),
        .wa_data          (scan[141:14]),
        .wb_valid         (scan[142]),
        .wb_ready         (wb_ready),
        .wb_slot          (scan[147:143]),
        .wb_index         (scan[155:148]),
        .wb_data          (scan[283:156]),
        .ra_req_valid     (scan[284]),
        .ra_req_ready     (ra_req_ready),
        .ra_req_slot      (scan[289:285]),
        .ra_req_index     (scan[297:290]),
        .ra_rsp_valid     (ra_rsp_valid),
        .ra_rsp_data      (ra_rsp_data),
        .ra_rsp_error     (ra_rsp_error),
        .rb_req_valid     (scan[298]),
        .rb_req_ready     (rb_req_ready),
        .rb_req_slot      (scan[303:299]),
        .rb_req_index     (scan[311:304]),
        .rb_rsp_valid     (rb_rsp_valid),
        .rb_rsp_data      (rb_rsp_data),
        .rb_rsp_error     (rb_rsp_error),
        .mw_valid         (scan[312]),
        .mw_ready         (mw_ready),
        .mw_slot          (scan[317:313]),
        .mw_index         (scan[319:318]),
        .mw_data          (scan[447:320]),
        .mr_req_valid     (scan[448]),
        .mr_req_ready     (mr_req_ready),
        .mr_req_slot      (scan[453:449]),
        .mr_req_index     (scan[455:454]),
        .mr_rsp_valid     (mr_rsp_valid),
        .mr_rsp_data      (mr_rsp_data),
        .mr_rsp_error     (mr_rsp_error),
        .ecc_corrected    (ecc_corrected),
        .ecc_uncorrectable(ecc_uncorrectable),
        .inject_single    (scan[456]),
        .inject_double    (scan[457])
    );

    ooc_fold #(.WIDTH(3 * 128 + 14)) u_fold (
        .clk(clk_core),
        .in ({ra_rsp_data, rb_rsp_data, mr_rsp_data,
              wa_ready, wb_ready, ra_req_ready, rb_req_ready, mw_ready, mr_req_ready,
              ra_rsp_valid, rb_rsp_valid, mr_rsp_valid,
              ra_rsp_error, rb_rsp_error, mr_rsp_error,
              ecc_corrected, ecc_uncorrectable}),
        .out(scan_out)
    );

endmodule
