// ============================================================================
// shell.v : engine shell, every unit except the cipher
// ============================================================================
module shell (
    // The variant code is taken at the boundary, so the shell netlist is
    // the same in both variants.
    input  wire [7:0]   variant_code,

    // clocks and reset requests
    input  wire         clk_core,
    input  wire         clk_sram,
    input  wire         clk_sram_forward,
    input  wire         host_tx_eclk,
    input  wire         host_tx_sclk,
    input  wire         media_tx_eclk,
    input  wire         media_tx_sclk,
    input  wire         arst_core_n,
    input  wire         arst_sram_n,
    input  wire         arst_host_rx_n,
    input  wire         arst_host_tx_n,
    input  wire         arst_media_rx_n,
    input  wire         arst_media_tx_n,
    input  wire         arst_qspi_n,
    input  wire         board_rst_n,

    // host link pins
    input  wire         host_rx_clk,
    input  wire [7:0]   host_rx_data,
    output wire         host_tx_clk,
    output wire [7:0]   host_tx_data,

    // media link pins
    input  wire         media_rx_clk,
    input  wire [7:0]   media_rx_data,
    output wire         media_tx_clk,
    output wire [7:0]   media_tx_data,

    // SRAM pins
    output wire         sram_clk,
    output wire [19:0]  sram_addr,
    inout  wire [35:0]  sram_dq,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adv_ld,
    output wire [3:0]   sram_bw_n,

    // management pins
    input  wire         qspi_sck,
    input  wire         qspi_cs_n,
    input  wire [3:0]   qspi_io_in,
    output wire [3:0]   qspi_io_out,
    output wire         qspi_io_oe,
    output wire         irq_n,

    // cipher unit
    output wire         cipher_rst_n,

    output wire         enc_job_valid,
    input  wire         enc_job_ready,
    output wire [6:0]   enc_job_slot,
    output wire [15:0]  enc_job_generation,
    output wire [15:0]  enc_job_volume,
    output wire [31:0]  enc_job_lba,
    output wire [7:0]   enc_job_tag,
    output wire         enc_in_valid,
    input  wire         enc_in_ready,
    output wire [127:0] enc_in_data,
    output wire         enc_in_error,
    input  wire         enc_out_valid,
    output wire         enc_out_ready,
    input  wire [127:0] enc_out_data,
    input  wire         enc_sts_valid,
    output wire         enc_sts_ready,
    // the job id is not needed, jobs come back in issue order
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   enc_sts_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   enc_sts_code,
    input  wire [95:0]  enc_sts_nonce,
    input  wire [127:0] enc_sts_auth,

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
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   dec_sts_tag,
    input  wire [95:0]  dec_sts_nonce,
    input  wire [127:0] dec_sts_auth,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   dec_sts_code,

    input  wire         rk_req_valid,
    output wire         rk_req_ready,
    input  wire [6:0]   rk_req_slot,
    input  wire [4:0]   rk_req_index,
    output wire         rk_rsp_valid,
    output wire [127:0] rk_rsp_data,
    output wire         rk_rsp_parity_error,

    output wire         creg_valid,
    output wire         creg_write,
    output wire [7:0]   creg_addr,
    output wire [31:0]  creg_wdata,
    input  wire         creg_ack,
    input  wire [31:0]  creg_rdata,
    input  wire [7:0]   cipher_event
);

    // ========================================================================
    // Cipher reset
    // ========================================================================
    reset_sync u_cipher_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(cipher_rst_n));

    // ========================================================================
    // Cipher boundary registers
    // ========================================================================
    // The scheduler and the management port answer their cipher inputs
    // through several levels of logic, so their side of the boundary is
    // registered here, beside them in the shell placement.
    wire         sched_enc_job_valid;
    wire         sched_enc_job_ready;
    wire [6:0]   sched_enc_job_slot;
    wire [15:0]  sched_enc_job_generation;
    wire [15:0]  sched_enc_job_volume;
    wire [31:0]  sched_enc_job_lba;
    wire [7:0]   sched_enc_job_tag;
    wire         sched_enc_in_valid;
    wire         sched_enc_in_ready;
    wire [127:0] sched_enc_in_data;
    wire         sched_enc_in_error;

    register_slice #(.WIDTH(79)) u_enc_job_slice (
        .clk       (clk_core),
        .rst_n     (arst_core_n),
        .in_valid  (sched_enc_job_valid),
        .in_ready  (sched_enc_job_ready),
        .in_data   ({sched_enc_job_slot, sched_enc_job_generation, sched_enc_job_volume, sched_enc_job_lba,
                     sched_enc_job_tag}),
        .out_valid (enc_job_valid),
        .out_ready (enc_job_ready),
        .out_data  ({enc_job_slot, enc_job_generation, enc_job_volume, enc_job_lba, enc_job_tag})
    );

    register_slice #(.WIDTH(129)) u_enc_in_slice (
        .clk       (clk_core),
        .rst_n     (arst_core_n),
        .in_valid  (sched_enc_in_valid),
        .in_ready  (sched_enc_in_ready),
        .in_data   ({sched_enc_in_error, sched_enc_in_data}),
        .out_valid (enc_in_valid),
        .out_ready (enc_in_ready),
        .out_data  ({enc_in_error, enc_in_data})
    );

    wire        mgmt_creg_valid;
    wire        mgmt_creg_write;
    wire [7:0]  mgmt_creg_addr;
    wire [31:0] mgmt_creg_wdata;
    reg         creg_valid_q;
    reg         creg_write_q;
    reg  [7:0]  creg_addr_q;
    reg  [31:0] creg_wdata_q;
    reg         creg_ack_q;
    reg  [31:0] creg_rdata_q;
    reg         nonce_exhausted_q;

    always @(posedge clk_core or negedge arst_core_n) begin
        if (!arst_core_n) begin
            creg_valid_q      <= 1'b0;
            creg_ack_q        <= 1'b0;
            nonce_exhausted_q <= 1'b0;
        end else begin
            creg_valid_q      <= mgmt_creg_valid;
            creg_ack_q        <= creg_ack;
            nonce_exhausted_q <= cipher_event[0];
        end
    end

    always @(posedge clk_core) begin
        creg_write_q <= mgmt_creg_write;
        creg_addr_q  <= mgmt_creg_addr;
        creg_wdata_q <= mgmt_creg_wdata;
        creg_rdata_q <= creg_rdata;
    end

    assign creg_valid = creg_valid_q;
    assign creg_write = creg_write_q;
    assign creg_addr  = creg_addr_q;
    assign creg_wdata = creg_wdata_q;

    // ========================================================================
    // Link endpoints
    // ========================================================================
    wire         host_tx_valid;
    wire         host_tx_ready;
    wire [1:0]   host_tx_class;
    wire [7:0]   host_tx_flags;
    wire [63:0]  host_tx_data_beat;
    wire         host_tx_last;
    wire [1:0]   host_tx_credit_ok;
    wire [1:0]   host_rx_valid;
    wire [1:0]   host_rx_ready;
    wire [127:0] host_rx_beat;
    wire [1:0]   host_rx_last;
    wire [15:0]  host_rx_flags;
    wire         host_link_up;
    wire         host_link_lost;
    wire [7:0]   host_link_event;

    link_endpoint #(
        .NUM_RX_CLASSES (2),
        .NUM_TX_CLASSES (2),
        .RX_CAP_0       (16),
        .RX_CAP_1       (72),
        .TX_ECLK_BRIDGE (0),
        .TX_SCLK_PLL    (0)
    ) u_host_link (
        .rx_clk_pin   (host_rx_clk),
        .rx_data_pin  (host_rx_data),
        .tx_clk_pin   (host_tx_clk),
        .tx_data_pin  (host_tx_data),
        .tx_eclk_in   (host_tx_eclk),
        .tx_sclk_in   (host_tx_sclk),
        .arst_rx_n    (arst_host_rx_n),
        .arst_tx_n    (arst_host_tx_n),
        .clk_core     (clk_core),
        .arst_core_n  (arst_core_n),
        .tx_valid     (host_tx_valid),
        .tx_ready     (host_tx_ready),
        .tx_class     (host_tx_class),
        .tx_flags     (host_tx_flags),
        .tx_data      (host_tx_data_beat),
        .tx_last      (host_tx_last),
        .tx_credit_ok (host_tx_credit_ok),
        .rx_valid     (host_rx_valid),
        .rx_ready     (host_rx_ready),
        .rx_data      (host_rx_beat),
        .rx_last      (host_rx_last),
        .rx_flags     (host_rx_flags),
        .link_up      (host_link_up),
        .link_lost    (host_link_lost),
        .link_event   (host_link_event)
    );

    wire         media_tx_valid;
    wire         media_tx_ready;
    wire [1:0]   media_tx_class;
    wire [7:0]   media_tx_flags;
    wire [63:0]  media_tx_data_beat;
    wire         media_tx_last;
    wire [1:0]   media_tx_credit_ok;
    wire [2:0]   media_rx_valid;
    wire [2:0]   media_rx_ready;
    wire [191:0] media_rx_beat;
    wire [2:0]   media_rx_last;
    wire [23:0]  media_rx_flags;
    wire         media_link_up;
    wire         media_link_lost;
    wire [7:0]   media_link_event;

    link_endpoint #(
        .NUM_RX_CLASSES (3),
        .NUM_TX_CLASSES (2),
        .RX_CAP_0       (16),
        .RX_CAP_1       (48),
        .RX_CAP_2       (48),
        .TX_ECLK_BRIDGE (0),
        .TX_SCLK_PLL    (0)
    ) u_media_link (
        .rx_clk_pin   (media_rx_clk),
        .rx_data_pin  (media_rx_data),
        .tx_clk_pin   (media_tx_clk),
        .tx_data_pin  (media_tx_data),
        .tx_eclk_in   (media_tx_eclk),
        .tx_sclk_in   (media_tx_sclk),
        .arst_rx_n    (arst_media_rx_n),
        .arst_tx_n    (arst_media_tx_n),
        .clk_core     (clk_core),
        .arst_core_n  (arst_core_n),
        .tx_valid     (media_tx_valid),
        .tx_ready     (media_tx_ready),
        .tx_class     (media_tx_class),
        .tx_flags     (media_tx_flags),
        .tx_data      (media_tx_data_beat),
        .tx_last      (media_tx_last),
        .tx_credit_ok (media_tx_credit_ok),
        .rx_valid     (media_rx_valid),
        .rx_ready     (media_rx_ready),
        .rx_data      (media_rx_beat),
        .rx_last      (media_rx_last),
        .rx_flags     (media_rx_flags),
        .link_up      (media_link_up),
        .link_lost    (media_link_lost),
        .link_event   (media_link_event)
    );

    // ========================================================================
    // Sector staging
    // ========================================================================
    wire         wa_valid;
    wire         wa_ready;
    wire [4:0]   wa_slot;
    wire [7:0]   wa_index;
    wire [127:0] wa_data;
    wire         wb_valid;
    wire         wb_ready;
    wire [4:0]   wb_slot;
    wire [7:0]   wb_index;
    wire [127:0] wb_data;
    wire         ra_req_valid;
    wire         ra_req_ready;
    wire [4:0]   ra_req_slot;
    wire [7:0]   ra_req_index;
    wire         ra_rsp_valid;
    wire [127:0] ra_rsp_data;
    wire         ra_rsp_error;
    wire         rb_req_valid;
    wire         rb_req_ready;
    wire [4:0]   rb_req_slot;
    wire [7:0]   rb_req_index;
    wire         rb_rsp_valid;
    wire [127:0] rb_rsp_data;
    wire         rb_rsp_error;
    wire         ecc_corrected;
    wire         ecc_uncorrectable;
    wire         inject_single;
    wire         inject_double;

    // The metadata store of staging is not used, because metadata is
    // checked as a read frame arrives and built as a write frame leaves.
    /* verilator lint_off PINCONNECTEMPTY */
    sector_staging u_staging (
        .clk_core          (clk_core),
        .arst_core_n       (arst_core_n),
        .wa_valid          (wa_valid),
        .wa_ready          (wa_ready),
        .wa_slot           (wa_slot),
        .wa_index          (wa_index),
        .wa_data           (wa_data),
        .wb_valid          (wb_valid),
        .wb_ready          (wb_ready),
        .wb_slot           (wb_slot),
        .wb_index          (wb_index),
        .wb_data           (wb_data),
        .ra_req_valid      (ra_req_valid),
        .ra_req_ready      (ra_req_ready),
        .ra_req_slot       (ra_req_slot),
        .ra_req_index      (ra_req_index),
        .ra_rsp_valid      (ra_rsp_valid),
        .ra_rsp_data       (ra_rsp_data),
        .ra_rsp_error      (ra_rsp_error),
        .rb_req_valid      (rb_req_valid),
        .rb_req_ready      (rb_req_ready),
        .rb_req_slot       (rb_req_slot),
        .rb_req_index      (rb_req_index),
        .rb_rsp_valid      (rb_rsp_valid),
        .rb_rsp_data       (rb_rsp_data),
        .rb_rsp_error      (rb_rsp_error),
        .mw_valid          (1'b0),
        .mw_ready          (),
        .mw_slot           (5'd0),
        .mw_index          (2'd0),
        .mw_data           (128'd0),
        .mr_req_valid      (1'b0),
        .mr_req_ready      (),
        .mr_req_slot       (5'd0),
        .mr_req_index      (2'd0),
        .mr_rsp_valid      (),
        .mr_rsp_data       (),
        .mr_rsp_error      (),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .inject_single     (inject_single),
        .inject_double     (inject_double)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Key store
    // ========================================================================
    wire         kreg_valid;
    wire         kreg_write;
    wire [7:0]   kreg_addr;
    wire [31:0]  kreg_wdata;
    wire         kreg_ack;
    wire [31:0]  kreg_rdata;
    wire [6:0]   bq_slot;
    wire         bq_bound;
    wire [6:0]   gq_slot;
    wire [15:0]  gq_generation;
    wire         gq_loaded;
    wire         expand_refused_mask;
    wire         expand_refused_bound;
    wire         key_parity_error;
    wire         inject_parity;

    key_store u_key_store (
        .clk_core             (clk_core),
        .arst_core_n          (arst_core_n),
        .kreg_valid           (kreg_valid),
        .kreg_write           (kreg_write),
        .kreg_addr            (kreg_addr),
        .kreg_wdata           (kreg_wdata),
        .kreg_ack             (kreg_ack),
        .kreg_rdata           (kreg_rdata),
        .bq_slot              (bq_slot),
        .bq_bound             (bq_bound),
        .rk_req_valid         (rk_req_valid),
        .rk_req_ready         (rk_req_ready),
        .rk_req_slot          (rk_req_slot),
        .rk_req_index         (rk_req_index),
        .rk_rsp_valid         (rk_rsp_valid),
        .rk_rsp_data          (rk_rsp_data),
        .rk_rsp_parity_error  (rk_rsp_parity_error),
        .gq_slot              (gq_slot),
        .gq_generation        (gq_generation),
        .gq_loaded            (gq_loaded),
        .expand_refused_mask  (expand_refused_mask),
        .expand_refused_bound (expand_refused_bound),
        .parity_error         (key_parity_error),
        .inject_parity        (inject_parity)
    );

    // ========================================================================
    // Management port
    // ========================================================================
    wire        ctl_valid;
    wire        ctl_write;
    // the management port decodes the range, only bit 9 is needed here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] ctl_addr;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] ctl_wdata;
    wire        volume_ack;
    wire [31:0] volume_rdata;
    wire        sweep_ack;
    wire [31:0] sweep_rdata;
    wire [15:0] sticky_set;
    wire [15:0] count_inc;
    wire [3:0]  link_state;

    management_port u_management (
        .variant_code  (variant_code),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io_in    (qspi_io_in),
        .qspi_io_out   (qspi_io_out),
        .qspi_io_oe    (qspi_io_oe),
        .arst_qspi_n   (arst_qspi_n),
        .clk_core      (clk_core),
        .arst_core_n   (arst_core_n),
        .kreg_valid    (kreg_valid),
        .kreg_write    (kreg_write),
        .kreg_addr     (kreg_addr),
        .kreg_wdata    (kreg_wdata),
        .kreg_ack      (kreg_ack),
        .kreg_rdata    (kreg_rdata),
        .ctl_valid     (ctl_valid),
        .ctl_write     (ctl_write),
        .ctl_addr      (ctl_addr),
        .ctl_wdata     (ctl_wdata),
        .ctl_ack       (volume_ack | sweep_ack),
        .ctl_rdata     (volume_rdata | sweep_rdata),
        .creg_valid    (mgmt_creg_valid),
        .creg_write    (mgmt_creg_write),
        .creg_addr     (mgmt_creg_addr),
        .creg_wdata    (mgmt_creg_wdata),
        .creg_ack      (creg_ack_q),
        .creg_rdata    (creg_rdata_q),
        .sticky_set    (sticky_set),
        .count_inc     (count_inc),
        .link_state    (link_state),
        .inject_single (inject_single),
        .inject_double (inject_double),
        .inject_parity (inject_parity),
        .irq_n         (irq_n)
    );

    // 0x100 to 0x1FF belong to the scheduler, 0x200 to 0x2FF to the sweep
    wire volume_select = ctl_valid && !ctl_addr[9];
    wire sweep_select  = ctl_valid &&  ctl_addr[9];

    // ========================================================================
    // Host transport
    // ========================================================================
    wire         cmd_valid;
    wire         cmd_ready;
    wire         cmd_write;
    wire [7:0]   cmd_tag;
    wire [7:0]   cmd_count;
    wire [31:0]  cmd_lba;
    wire [15:0]  cmd_volume;
    wire [4:0]   wd_query_tag;
    wire [2:0]   wd_query_index;
    wire         wd_query_ok;
    wire [4:0]   wd_query_slot;
    wire         wd_done_valid;
    wire         wd_done_ready;
    wire [4:0]   wd_done_tag;
    wire [2:0]   wd_done_index;
    wire         hmsg_valid;
    wire         hmsg_ready;
    wire [95:0]  hmsg_data;
    wire         rs_valid;
    wire         rs_ready;
    wire [4:0]   rs_tag;
    wire [2:0]   rs_count;
    wire [31:0]  rs_lba;
    wire [5:0]   rs_volume;
    wire [4:0]   rs_query_tag;
    wire [2:0]   rs_query_index;
    wire [4:0]   rs_query_slot;
    wire         sent_valid;
    wire         sent_ready;
    wire [4:0]   sent_tag;
    wire [2:0]   sent_index;
    wire         sent_last;
    wire         sent_dropped;
    wire         vf_req_valid;
    wire         vf_req_ready;
    wire [4:0]   vf_req_slot;
    wire         vf_rsp_valid;
    wire         vf_rsp_ready;
    wire [4:0]   vf_rsp_slot;
    wire         vf_rsp_error;
    wire         host_protocol_error;
    wire         read_frame_sent;

    host_transport u_host_transport (
        .clk_core        (clk_core),
        .arst_core_n     (arst_core_n),
        .tx_valid        (host_tx_valid),
        .tx_ready        (host_tx_ready),
        .tx_class        (host_tx_class),
        .tx_flags        (host_tx_flags),
        .tx_data         (host_tx_data_beat),
        .tx_last         (host_tx_last),
        .tx_credit_ok    (host_tx_credit_ok),
        .rx_valid        (host_rx_valid),
        .rx_ready        (host_rx_ready),
        .rx_data         (host_rx_beat),
        .rx_last         (host_rx_last),
        .rx_flags        (host_rx_flags),
        .link_lost       (host_link_lost),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_write       (cmd_write),
        .cmd_tag         (cmd_tag),
        .cmd_count       (cmd_count),
        .cmd_lba         (cmd_lba),
        .cmd_volume      (cmd_volume),
        .wd_query_tag    (wd_query_tag),
        .wd_query_index  (wd_query_index),
        .wd_query_ok     (wd_query_ok),
        .wd_query_slot   (wd_query_slot),
        .wd_done_valid   (wd_done_valid),
        .wd_done_ready   (wd_done_ready),
        .wd_done_tag     (wd_done_tag),
        .wd_done_index   (wd_done_index),
        .wa_valid        (wa_valid),
        .wa_ready        (wa_ready),
        .wa_slot         (wa_slot),
        .wa_index        (wa_index),
        .wa_data         (wa_data),
        .msg_valid       (hmsg_valid),
        .msg_ready       (hmsg_ready),
        .msg_data        (hmsg_data),
        .rs_valid        (rs_valid),
        .rs_ready        (rs_ready),
        .rs_tag          (rs_tag),
        .rs_count        (rs_count),
        .rs_lba          (rs_lba),
        .rs_volume       (rs_volume),
        .rs_query_tag    (rs_query_tag),
        .rs_query_index  (rs_query_index),
        .rs_query_slot   (rs_query_slot),
        .sent_valid      (sent_valid),
        .sent_ready      (sent_ready),
        .sent_tag        (sent_tag),
        .sent_index      (sent_index),
        .sent_last       (sent_last),
        .sent_dropped    (sent_dropped),
        .vf_req_valid    (vf_req_valid),
        .vf_req_ready    (vf_req_ready),
        .vf_req_slot     (vf_req_slot),
        .vf_rsp_valid    (vf_rsp_valid),
        .vf_rsp_ready    (vf_rsp_ready),
        .vf_rsp_slot     (vf_rsp_slot),
        .vf_rsp_error    (vf_rsp_error),
        .rb_req_valid    (rb_req_valid),
        .rb_req_ready    (rb_req_ready),
        .rb_req_slot     (rb_req_slot),
        .rb_req_index    (rb_req_index),
        .rb_rsp_valid    (rb_rsp_valid),
        .rb_rsp_data     (rb_rsp_data),
        .rb_rsp_error    (rb_rsp_error),
        .protocol_error  (host_protocol_error),
        .read_frame_sent (read_frame_sent)
    );

    // ========================================================================
    // Media transport
    // ========================================================================
    wire         session_open;
    wire         session_opening;
    wire [15:0]  session_epoch;
    wire         session_ready;
    wire         sweep_restarted;
    wire         mmsg_valid;
    wire         mmsg_ready;
    wire [95:0]  mmsg_data;
    wire         smsg_valid;
    wire         smsg_ready;
    wire [95:0]  smsg_data;
    wire         hc_valid;
    wire         hc_ready;
    wire         sc_valid;
    wire         sc_ready;
    wire         ctl_write_ack;
    wire [7:0]   ctl_id;
    wire [2:0]   ctl_index;
    wire [1:0]   ctl_status;
    wire         wj_valid;
    wire         wj_ready;
    wire [7:0]   wj_id;
    wire [2:0]   wj_index;
    wire [5:0]   wj_volume;
    wire [31:0]  wj_lba;
    wire [6:0]   wj_key_slot;
    wire [15:0]  wj_generation;
    wire [15:0]  wj_epoch;
    wire [4:0]   wj_slot;
    wire [31:0]  host_abandon;
    wire         hf_valid;
    wire         hf_ready;
    wire         sf_valid;
    wire         sf_ready;
    wire [7:0]   wf_id;
    wire [2:0]   wf_index;
    wire [4:0]   wf_slot;
    wire [1:0]   wf_outcome;
    wire [2:0]   wf_code;
    wire [7:0]   rq_id;
    wire [2:0]   rq_index;
    wire         hq_ok;
    wire [4:0]   hq_slot;
    wire [31:0]  hq_lba;
    wire [5:0]   hq_volume;
    wire         sq_ok;
    wire [4:0]   sq_slot;
    wire [31:0]  sq_lba;
    wire [5:0]   sq_volume;
    wire         kc_valid;
    wire         kc_ready;
    wire [5:0]   kc_volume;
    wire [6:0]   kc_slot;
    wire [4:0]   kc_stage_slot;
    wire         kc_rsp_valid;
    wire [7:0]   kc_old_key;
    wire [7:0]   kc_new_key;
    wire [15:0]  kc_generation;
    wire         kc_loaded;
    wire         hr_valid;
    wire         hr_ready;
    wire         sr_valid;
    wire         sr_ready;
    wire [7:0]   rr_id;
    wire [2:0]   rr_index;
    wire [4:0]   rr_slot;
    wire [1:0]   rr_kind;
    wire [2:0]   rr_status;
    wire         rx_idle;
    wire         media_protocol_error;

    media_transport u_media_transport (
        .clk_core           (clk_core),
        .arst_core_n        (arst_core_n),
        .tx_valid           (media_tx_valid),
        .tx_ready           (media_tx_ready),
        .tx_class           (media_tx_class),
        .tx_flags           (media_tx_flags),
        .tx_data            (media_tx_data_beat),
        .tx_last            (media_tx_last),
        .tx_credit_ok       (media_tx_credit_ok),
        .rx_valid           (media_rx_valid),
        .rx_ready           (media_rx_ready),
        .rx_data            (media_rx_beat),
        .rx_last            (media_rx_last),
        .rx_flags           (media_rx_flags),
        .link_up            (media_link_up),
        .link_lost          (media_link_lost),
        .session_open       (session_open),
        .session_opening    (session_opening),
        .session_epoch      (session_epoch),
        .session_ready      (session_ready),
        .hm_valid           (mmsg_valid),
        .hm_ready           (mmsg_ready),
        .hm_data            (mmsg_data),
        .sm_valid           (smsg_valid),
        .sm_ready           (smsg_ready),
        .sm_data            (smsg_data),
        .hc_valid           (hc_valid),
        .hc_ready           (hc_ready),
        .sc_valid           (sc_valid),
        .sc_ready           (sc_ready),
        .ctl_write_ack      (ctl_write_ack),
        .ctl_id             (ctl_id),
        .ctl_index          (ctl_index),
        .ctl_status         (ctl_status),
        .wj_valid           (wj_valid),
        .wj_ready           (wj_ready),
        .wj_id              (wj_id),
        .wj_index           (wj_index),
        .wj_volume          (wj_volume),
        .wj_lba             (wj_lba),
        .wj_key_slot        (wj_key_slot),
        .wj_generation      (wj_generation),
        .wj_epoch           (wj_epoch),
        .wj_slot            (wj_slot),
        .host_abandon       (host_abandon),
        .enc_out_valid      (enc_out_valid),
        .enc_out_ready      (enc_out_ready),
        .enc_out_data       (enc_out_data),
        .enc_sts_valid      (enc_sts_valid),
        .enc_sts_ready      (enc_sts_ready),
        .enc_sts_code       (enc_sts_code),
        .enc_sts_nonce      (enc_sts_nonce),
        .enc_sts_auth       (enc_sts_auth),
        .hf_valid           (hf_valid),
        .hf_ready           (hf_ready),
        .sf_valid           (sf_valid),
        .sf_ready           (sf_ready),
        .wf_id              (wf_id),
        .wf_index           (wf_index),
        .wf_slot            (wf_slot),
        .wf_outcome         (wf_outcome),
        .wf_code            (wf_code),
        .rq_id              (rq_id),
        .rq_index           (rq_index),
        .hq_ok              (hq_ok),
        .hq_slot            (hq_slot),
        .hq_lba             (hq_lba),
        .hq_volume          (hq_volume),
        .sq_ok              (sq_ok),
        .sq_slot            (sq_slot),
        .sq_lba             (sq_lba),
        .sq_volume          (sq_volume),
        .kc_valid           (kc_valid),
        .kc_ready           (kc_ready),
        .kc_volume          (kc_volume),
        .kc_slot            (kc_slot),
        .kc_stage_slot      (kc_stage_slot),
        .kc_rsp_valid       (kc_rsp_valid),
        .kc_old_key         (kc_old_key),
        .kc_new_key         (kc_new_key),
        .kc_generation      (kc_generation),
        .kc_loaded          (kc_loaded),
        .dec_job_valid      (dec_job_valid),
        .dec_job_ready      (dec_job_ready),
        .dec_job_slot       (dec_job_slot),
        .dec_job_generation (dec_job_generation),
        .dec_job_volume     (dec_job_volume),
        .dec_job_lba        (dec_job_lba),
        .dec_job_tag        (dec_job_tag),
        .dec_job_nonce      (dec_job_nonce),
        .dec_job_auth       (dec_job_auth),
        .dec_in_valid       (dec_in_valid),
        .dec_in_ready       (dec_in_ready),
        .dec_in_data        (dec_in_data),
        .dec_out_valid      (dec_out_valid),
        .dec_out_ready      (dec_out_ready),
        .dec_out_data       (dec_out_data),
        .dec_sts_valid      (dec_sts_valid),
        .dec_sts_ready      (dec_sts_ready),
        .dec_sts_code       (dec_sts_code),
        .wb_valid           (wb_valid),
        .wb_ready           (wb_ready),
        .wb_slot            (wb_slot),
        .wb_index           (wb_index),
        .wb_data            (wb_data),
        .hr_valid           (hr_valid),
        .hr_ready           (hr_ready),
        .sr_valid           (sr_valid),
        .sr_ready           (sr_ready),
        .rr_id              (rr_id),
        .rr_index           (rr_index),
        .rr_slot            (rr_slot),
        .rr_kind            (rr_kind),
        .rr_status          (rr_status),
        .rx_idle            (rx_idle),
        .protocol_error     (media_protocol_error)
    );

    // ========================================================================
    // Command scheduler
    // ========================================================================
    wire         se_valid;
    wire         se_ready;
    wire [1:0]   se_stripe;
    wire [2:0]   se_index;
    wire [4:0]   se_slot;
    wire [5:0]   se_volume;
    wire [31:0]  se_lba;
    wire [6:0]   se_key_slot;
    wire         sv_valid;
    wire         sv_ready;
    wire [5:0]   sv_volume;
    wire         sv_rsp_valid;
    wire [7:0]   sv_old_key;
    wire [7:0]   sv_new_key;
    wire [31:0]  sv_size;
    wire [31:0]  sv_watermark;
    wire         wm_valid;
    wire         wm_ready;
    wire [5:0]   wm_volume;
    wire [31:0]  wm_value;
    wire [1:0]   sweep_running;
    wire [11:0]  sweep_volume;
    wire         lk_valid;
    wire         lk_ready;
    wire [4:0]   lk_tag;
    wire [5:0]   lk_volume;
    wire [28:0]  lk_stripe_first;
    wire [28:0]  lk_stripe_last;
    wire         lr_valid;
    wire         lr_ready;
    wire         lr_insert;
    wire [4:0]   lr_tag;
    wire         lr_locked;
    wire [1:0]   lr_lock;
    wire [5:0]   lr_volume;
    wire [28:0]  lr_stripe;
    wire [3:0]   held_valid;
    wire [23:0]  held_volume;
    wire [115:0] held_stripe;
    wire [3:0]   drain_empty;
    wire         epoch_request;
    wire         epoch_valid;
    wire [15:0]  epoch_value;
    wire         client_ready;
    wire         se_refused;
    wire         host_writes_stored;
    wire         scheduler_media_error;

    command_scheduler u_scheduler (
        .clk_core           (clk_core),
        .arst_core_n        (arst_core_n),
        .host_link_up       (host_link_up),
        .host_link_lost     (host_link_lost),
        .media_link_up      (media_link_up),
        .media_link_lost    (media_link_lost),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_write          (cmd_write),
        .cmd_tag            (cmd_tag),
        .cmd_count          (cmd_count),
        .cmd_lba            (cmd_lba),
        .cmd_volume         (cmd_volume),
        .wd_query_tag       (wd_query_tag),
        .wd_query_index     (wd_query_index),
        .wd_query_ok        (wd_query_ok),
        .wd_query_slot      (wd_query_slot),
        .wd_done_valid      (wd_done_valid),
        .wd_done_ready      (wd_done_ready),
        .wd_done_tag        (wd_done_tag),
        .wd_done_index      (wd_done_index),
        .hmsg_valid         (hmsg_valid),
        .hmsg_ready         (hmsg_ready),
        .hmsg_data          (hmsg_data),
        .rs_valid           (rs_valid),
        .rs_ready           (rs_ready),
        .rs_tag             (rs_tag),
        .rs_count           (rs_count),
        .rs_lba             (rs_lba),
        .rs_volume          (rs_volume),
        .rs_query_tag       (rs_query_tag),
        .rs_query_index     (rs_query_index),
        .rs_query_slot      (rs_query_slot),
        .sent_valid         (sent_valid),
        .sent_ready         (sent_ready),
        .sent_tag           (sent_tag),
        .sent_index         (sent_index),
        .sent_last          (sent_last),
        .sent_dropped       (sent_dropped),
        .vf_req_valid       (vf_req_valid),
        .vf_req_ready       (vf_req_ready),
        .vf_req_slot        (vf_req_slot),
        .vf_rsp_valid       (vf_rsp_valid),
        .vf_rsp_ready       (vf_rsp_ready),
        .vf_rsp_slot        (vf_rsp_slot),
        .vf_rsp_error       (vf_rsp_error),
        .session_open       (session_open),
        .session_opening    (session_opening),
        .session_epoch      (session_epoch),
        .session_ready      (session_ready),
        .sweep_restarted    (sweep_restarted),
        .mmsg_valid         (mmsg_valid),
        .mmsg_ready         (mmsg_ready),
        .mmsg_data          (mmsg_data),
        .hc_valid           (hc_valid),
        .hc_ready           (hc_ready),
        .ctl_write_ack      (ctl_write_ack),
        .ctl_id             (ctl_id),
        .ctl_index          (ctl_index),
        .ctl_status         (ctl_status),
        .wj_valid           (wj_valid),
        .wj_ready           (wj_ready),
        .wj_id              (wj_id),
        .wj_index           (wj_index),
        .wj_volume          (wj_volume),
        .wj_lba             (wj_lba),
        .wj_key_slot        (wj_key_slot),
        .wj_generation      (wj_generation),
        .wj_epoch           (wj_epoch),
        .wj_slot            (wj_slot),
        .host_abandon       (host_abandon),
        .hf_valid           (hf_valid),
        .hf_ready           (hf_ready),
        .sf_valid           (sf_valid),
        .sf_ready           (sf_ready),
        .wf_id              (wf_id),
        .wf_index           (wf_index),
        .wf_slot            (wf_slot),
        .wf_outcome         (wf_outcome),
        .wf_code            (wf_code),
        .rq_id              (rq_id),
        .rq_index           (rq_index),
        .hq_ok              (hq_ok),
        .hq_slot            (hq_slot),
        .hq_lba             (hq_lba),
        .hq_volume          (hq_volume),
        .kc_valid           (kc_valid),
        .kc_ready           (kc_ready),
        .kc_volume          (kc_volume),
        .kc_slot            (kc_slot),
        .kc_stage_slot      (kc_stage_slot),
        .kc_rsp_valid       (kc_rsp_valid),
        .kc_old_key         (kc_old_key),
        .kc_new_key         (kc_new_key),
        .kc_generation      (kc_generation),
        .kc_loaded          (kc_loaded),
        .hr_valid           (hr_valid),
        .hr_ready           (hr_ready),
        .sr_valid           (sr_valid),
        .sr_ready           (sr_ready),
        .rr_id              (rr_id),
        .rr_index           (rr_index),
        .rr_slot            (rr_slot),
        .rr_kind            (rr_kind),
        .rr_status          (rr_status),
        .rx_idle            (rx_idle),
        .enc_job_valid      (sched_enc_job_valid),
        .enc_job_ready      (sched_enc_job_ready),
        .enc_job_slot       (sched_enc_job_slot),
        .enc_job_generation (sched_enc_job_generation),
        .enc_job_volume     (sched_enc_job_volume),
        .enc_job_lba        (sched_enc_job_lba),
        .enc_job_tag        (sched_enc_job_tag),
        .enc_in_valid       (sched_enc_in_valid),
        .enc_in_ready       (sched_enc_in_ready),
        .enc_in_data        (sched_enc_in_data),
        .enc_in_error       (sched_enc_in_error),
        .ra_req_valid       (ra_req_valid),
        .ra_req_ready       (ra_req_ready),
        .ra_req_slot        (ra_req_slot),
        .ra_req_index       (ra_req_index),
        .ra_rsp_valid       (ra_rsp_valid),
        .ra_rsp_data        (ra_rsp_data),
        .ra_rsp_error       (ra_rsp_error),
        .gq_slot            (gq_slot),
        .gq_generation      (gq_generation),
        .gq_loaded          (gq_loaded),
        .bq_slot            (bq_slot),
        .bq_bound           (bq_bound),
        .ctl_valid          (volume_select),
        .ctl_write          (ctl_write),
        .ctl_addr           (ctl_addr[7:0]),
        .ctl_wdata          (ctl_wdata),
        .ctl_ack            (volume_ack),
        .ctl_rdata          (volume_rdata),
        .se_valid           (se_valid),
        .se_ready           (se_ready),
        .se_refused         (se_refused),
        .se_stripe          (se_stripe),
        .se_index           (se_index),
        .se_slot            (se_slot),
        .se_volume          (se_volume),
        .se_lba             (se_lba),
        .se_key_slot        (se_key_slot),
        .sv_valid           (sv_valid),
        .sv_ready           (sv_ready),
        .sv_volume          (sv_volume),
        .sv_rsp_valid       (sv_rsp_valid),
        .sv_old_key         (sv_old_key),
        .sv_new_key         (sv_new_key),
        .sv_size            (sv_size),
        .sv_watermark       (sv_watermark),
        .wm_valid           (wm_valid),
        .wm_ready           (wm_ready),
        .wm_volume          (wm_volume),
        .wm_value           (wm_value),
        .sweep_running      (sweep_running),
        .sweep_volume       (sweep_volume),
        .lk_valid           (lk_valid),
        .lk_ready           (lk_ready),
        .lk_tag             (lk_tag),
        .lk_volume          (lk_volume),
        .lk_stripe_first    (lk_stripe_first),
        .lk_stripe_last     (lk_stripe_last),
        .lr_valid           (lr_valid),
        .lr_ready           (lr_ready),
        .lr_insert          (lr_insert),
        .lr_tag             (lr_tag),
        .lr_locked          (lr_locked),
        .lr_lock            (lr_lock),
        .lr_volume          (lr_volume),
        .lr_stripe          (lr_stripe),
        .held_valid         (held_valid),
        .held_volume        (held_volume),
        .held_stripe        (held_stripe),
        .drain_empty        (drain_empty),
        .epoch_request      (epoch_request),
        .epoch_valid        (epoch_valid),
        .epoch_value        (epoch_value),
        .client_ready       (client_ready),
        .host_writes_stored (host_writes_stored),
        .media_error        (scheduler_media_error)
    );

    // ========================================================================
    // Sweep engine and lock-table client
    // ========================================================================
    wire         lc_req_valid;
    wire         lc_req_ready;
    wire [2:0]   lc_req_op;
    wire [4:0]   lc_req_id;
    wire [5:0]   lc_req_volume;
    wire [28:0]  lc_req_stripe_first;
    wire         lc_req_span;
    wire [35:0]  lc_req_data;
    wire         lc_rsp_valid;
    wire [2:0]   lc_rsp_op;
    wire [4:0]   lc_rsp_id;
    wire         lc_rsp_locked;
    wire [1:0]   lc_rsp_lock;
    wire [35:0]  lc_rsp_data;
    wire         client_restarted;
    wire         sweep_sector_acked;
    wire         sweep_halted;
    wire         sweep_protocol_error;

    sweep_engine u_sweep (
        .clk_core            (clk_core),
        .arst_core_n         (arst_core_n),
        .ctl_valid           (sweep_select),
        .ctl_write           (ctl_write),
        .ctl_addr            (ctl_addr[7:0]),
        .ctl_wdata           (ctl_wdata),
        .ctl_ack             (sweep_ack),
        .ctl_rdata           (sweep_rdata),
        .media_link_lost     (media_link_lost),
        .session_open        (session_open),
        .session_epoch       (session_epoch),
        .sweep_restarted     (sweep_restarted),
        .sv_valid            (sv_valid),
        .sv_ready            (sv_ready),
        .sv_volume           (sv_volume),
        .sv_rsp_valid        (sv_rsp_valid),
        .sv_old_key          (sv_old_key),
        .sv_new_key          (sv_new_key),
        .sv_size             (sv_size),
        .sv_watermark        (sv_watermark),
        .wm_valid            (wm_valid),
        .wm_ready            (wm_ready),
        .wm_volume           (wm_volume),
        .wm_value            (wm_value),
        .sweep_running       (sweep_running),
        .sweep_volume        (sweep_volume),
        .se_valid            (se_valid),
        .se_ready            (se_ready),
        .se_refused          (se_refused),
        .se_stripe           (se_stripe),
        .se_index            (se_index),
        .se_slot             (se_slot),
        .se_volume           (se_volume),
        .se_lba              (se_lba),
        .se_key_slot         (se_key_slot),
        .lk_valid            (lk_valid),
        .lk_ready            (lk_ready),
        .lk_tag              (lk_tag),
        .lk_volume           (lk_volume),
        .lk_stripe_first     (lk_stripe_first),
        .lk_stripe_last      (lk_stripe_last),
        .lr_valid            (lr_valid),
        .lr_ready            (lr_ready),
        .lr_insert           (lr_insert),
        .lr_tag              (lr_tag),
        .lr_locked           (lr_locked),
        .lr_lock             (lr_lock),
        .lr_volume           (lr_volume),
        .lr_stripe           (lr_stripe),
        .held_valid          (held_valid),
        .held_volume         (held_volume),
        .held_stripe         (held_stripe),
        .drain_empty         (drain_empty),
        .epoch_request       (epoch_request),
        .epoch_valid         (epoch_valid),
        .epoch_value         (epoch_value),
        .smsg_valid          (smsg_valid),
        .smsg_ready          (smsg_ready),
        .smsg_data           (smsg_data),
        .sc_valid            (sc_valid),
        .sc_ready            (sc_ready),
        .ctl_write_ack       (ctl_write_ack),
        .ctl_id              (ctl_id),
        .ctl_index           (ctl_index),
        .ctl_status          (ctl_status),
        .sf_valid            (sf_valid),
        .sf_ready            (sf_ready),
        .wf_id               (wf_id),
        .wf_index            (wf_index),
        .wf_slot             (wf_slot),
        .wf_outcome          (wf_outcome),
        .wf_code             (wf_code),
        .rq_id               (rq_id),
        .rq_index            (rq_index),
        .sq_ok               (sq_ok),
        .sq_slot             (sq_slot),
        .sq_lba              (sq_lba),
        .sq_volume           (sq_volume),
        .sr_valid            (sr_valid),
        .sr_ready            (sr_ready),
        .rr_id               (rr_id),
        .rr_index            (rr_index),
        .rr_slot             (rr_slot),
        .rr_kind             (rr_kind),
        .rr_status           (rr_status),
        .rx_idle             (rx_idle),
        .lc_req_valid        (lc_req_valid),
        .lc_req_ready        (lc_req_ready),
        .lc_req_op           (lc_req_op),
        .lc_req_id           (lc_req_id),
        .lc_req_volume       (lc_req_volume),
        .lc_req_stripe_first (lc_req_stripe_first),
        .lc_req_span         (lc_req_span),
        .lc_req_data         (lc_req_data),
        .lc_rsp_valid        (lc_rsp_valid),
        .lc_rsp_op           (lc_rsp_op),
        .lc_rsp_id           (lc_rsp_id),
        .lc_rsp_locked       (lc_rsp_locked),
        .lc_rsp_lock         (lc_rsp_lock),
        .lc_rsp_data         (lc_rsp_data),
        .client_ready        (client_ready),
        .sector_acked        (sweep_sector_acked),
        .halted              (sweep_halted),
        .protocol_error      (sweep_protocol_error)
    );

    wire        sram_cmd_valid;
    wire        sram_cmd_write;
    wire [19:0] sram_cmd_addr;
    wire [35:0] sram_cmd_wdata;
    wire        sram_rsp_valid;
    wire [35:0] sram_rsp_rdata;
    wire        rst_sram_n;

    lock_client u_lock_client (
        .clk_core         (clk_core),
        .arst_core_n      (arst_core_n),
        .clk_sram         (clk_sram),
        .arst_sram_n      (arst_sram_n),
        .board_rst_n      (board_rst_n),
        .req_valid        (lc_req_valid),
        .req_ready        (lc_req_ready),
        .req_op           (lc_req_op),
        .req_id           (lc_req_id),
        .req_volume       (lc_req_volume),
        .req_stripe_first (lc_req_stripe_first),
        .req_span         (lc_req_span),
        .req_data         (lc_req_data),
        .rsp_valid        (lc_rsp_valid),
        .rsp_op           (lc_rsp_op),
        .rsp_id           (lc_rsp_id),
        .rsp_locked       (lc_rsp_locked),
        .rsp_lock         (lc_rsp_lock),
        .rsp_data         (lc_rsp_data),
        .held_valid       (held_valid),
        .held_volume      (held_volume),
        .held_stripe      (held_stripe),
        .client_ready     (client_ready),
        .restarted        (client_restarted),
        .rst_sram_n       (rst_sram_n),
        .sram_cmd_valid   (sram_cmd_valid),
        .sram_cmd_write   (sram_cmd_write),
        .sram_cmd_addr    (sram_cmd_addr),
        .sram_cmd_wdata   (sram_cmd_wdata),
        .sram_rsp_valid   (sram_rsp_valid),
        .sram_rsp_rdata   (sram_rsp_rdata)
    );

    sram_phy u_sram_phy (
        .clk_sram    (clk_sram),
        .clk_forward (clk_sram_forward),
        .rst_n       (rst_sram_n),
        .cmd_valid   (sram_cmd_valid),
        .cmd_write   (sram_cmd_write),
        .cmd_addr    (sram_cmd_addr),
        .cmd_wdata   (sram_cmd_wdata),
        .rsp_valid   (sram_rsp_valid),
        .rsp_rdata   (sram_rsp_rdata),
        .sram_clk    (sram_clk),
        .sram_addr   (sram_addr),
        .sram_dq     (sram_dq),
        .sram_ce_n   (sram_ce_n),
        .sram_we_n   (sram_we_n),
        .sram_oe_n   (sram_oe_n),
        .sram_adv_ld (sram_adv_ld),
        .sram_bw_n   (sram_bw_n)
    );

    // ========================================================================
    // Status, counters and link state
    // ========================================================================
    assign sticky_set = {5'd0,
                         client_restarted,      // 10
                         nonce_exhausted_q,     // 9  nonce exhausted
                         sweep_halted,          // 8
                         media_link_lost,       // 7
                         host_link_lost,        // 6
                         key_parity_error,      // 5
                         ecc_uncorrectable,     // 4
                         ecc_corrected,         // 3
                         expand_refused_bound,  // 2
                         expand_refused_mask,   // 1
                         1'b0};

    assign count_inc = {4'd0,
                        media_protocol_error | scheduler_media_error | sweep_protocol_error,
                        host_protocol_error,
                        media_link_lost,
                        host_link_lost,
                        media_link_event[1],
                        media_link_event[0],
                        host_link_event[1],
                        host_link_event[0],
                        ecc_corrected,
                        sweep_sector_acked,
                        host_writes_stored,
                        read_frame_sent};

    assign link_state = {client_ready, session_open, media_link_up, host_link_up};

    wire unused = &{1'b0, cipher_event[7:1], host_link_event[7:2], media_link_event[7:2]};

endmodule
