// ============================================================================
// media_transport_tb.v : restart relay, session close and sweep header check
// ============================================================================
`timescale 1ns/1ps

module media_transport_tb;

    localparam [7:0]  OP_READ_REQ   = 8'h32;
    localparam [7:0]  OP_RESTART    = 8'h7F;
    localparam [7:0]  OP_READ_READY = 8'h42;
    localparam [7:0]  OP_MEDIA_READ = 8'h52;
    localparam [15:0] EPOCH         = 16'h0005;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clk         = 1'b0;
    reg arst_core_n = 1'b0;

    always #5.555 clk = ~clk;

    integer failures = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            $display("FAIL: %0t ns: %0s", $time, text);
            failures = failures + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Media transport
    // ------------------------------------------------------------------------
    wire         tx_valid;
    wire [1:0]   tx_class;
    wire [7:0]   tx_flags;
    wire [63:0]  tx_data;
    wire         tx_last;
    reg  [1:0]   tx_credit_ok = 2'b00;
    reg  [2:0]   rx_valid = 0;
    wire [2:0]   rx_ready;
    reg  [191:0] rx_data = 0;
    reg  [2:0]   rx_last = 0;
    reg  [23:0]  rx_flags = 0;
    reg          session_open = 0;
    reg  [15:0]  session_epoch = EPOCH;
    wire         session_ready;
    wire         hm_ready;
    reg          sm_valid = 0;
    wire         sm_ready;
    reg  [95:0]  sm_data = 0;
    wire         hc_valid;
    reg          hc_ready = 1;
    wire         sc_valid;
    reg          sc_ready = 1;
    wire         ctl_write_ack;
    wire [7:0]   ctl_id;
    wire [2:0]   ctl_index;
    wire [1:0]   ctl_status;
    wire         wj_ready;
    wire         enc_out_ready;
    wire         enc_sts_ready;
    wire         hf_valid;
    wire         sf_valid;
    wire [7:0]   wf_id;
    wire [2:0]   wf_index;
    wire [4:0]   wf_slot;
    wire [1:0]   wf_outcome;
    wire [2:0]   wf_code;
    wire [7:0]   rq_id;
    wire [2:0]   rq_index;
    reg          sq_ok = 0;
    reg  [31:0]  sq_lba = 0;
    wire         kc_valid;
    wire [5:0]   kc_volume;
    wire [6:0]   kc_slot;
    wire [4:0]   kc_stage_slot;
    reg          kc_rsp_valid = 0;
    wire         dec_job_valid;
    wire [6:0]   dec_job_slot;
    wire [15:0]  dec_job_generation;
    wire [15:0]  dec_job_volume;
    wire [31:0]  dec_job_lba;
    wire [7:0]   dec_job_tag;
    wire [95:0]  dec_job_nonce;
    wire [127:0] dec_job_auth;
    wire         dec_in_valid;
    wire [127:0] dec_in_data;
    wire         dec_out_ready;
    wire         dec_sts_ready;
    wire         wb_valid;
    wire [4:0]   wb_slot;
    wire [7:0]   wb_index;
    wire [127:0] wb_data;
    wire         hr_valid;
    wire         sr_valid;
    wire [7:0]   rr_id;
    wire [2:0]   rr_index;
    wire [4:0]   rr_slot;
    wire [1:0]   rr_kind;
    wire [2:0]   rr_status;
    wire         rx_idle;
    wire         protocol_error;

    media_transport dut (
        .clk_core           (clk),
        .arst_core_n        (arst_core_n),
        .tx_valid           (tx_valid),
        .tx_ready           (1'b1),
        .tx_class           (tx_class),
        .tx_flags           (tx_flags),
        .tx_data            (tx_data),
        .tx_last            (tx_last),
        .tx_credit_ok       (tx_credit_ok),
        .rx_valid           (rx_valid),
        .rx_ready           (rx_ready),
        .rx_data            (rx_data),
        .rx_last            (rx_last),
        .rx_flags           (rx_flags),
        .link_up            (1'b1),
        .link_lost          (1'b0),
        .session_open       (session_open),
        .session_opening    (1'b0),
        .session_epoch      (session_epoch),
        .session_ready      (session_ready),
        .hm_valid           (1'b0),
        .hm_ready           (hm_ready),
        .hm_data            (96'd0),
        .sm_valid           (sm_valid),
        .sm_ready           (sm_ready),
        .sm_data            (sm_data),
        .hc_valid           (hc_valid),
        .hc_ready           (hc_ready),
        .sc_valid           (sc_valid),
        .sc_ready           (sc_ready),
        .ctl_write_ack      (ctl_write_ack),
        .ctl_id             (ctl_id),
        .ctl_index          (ctl_index),
        .ctl_status         (ctl_status),
        .wj_valid           (1'b0),
        .wj_ready           (wj_ready),
        .wj_id              (8'd0),
        .wj_index           (3'd0),
        .wj_volume          (6'd0),
        .wj_lba             (32'd0),
        .wj_key_slot        (7'd0),
        .wj_generation      (16'd0),
        .wj_epoch           (16'd0),
        .wj_slot            (5'd0),
        .host_abandon       (32'd0),
        .enc_out_valid      (1'b0),
        .enc_out_ready      (enc_out_ready),
        .enc_out_data       (128'd0),
        .enc_sts_valid      (1'b0),
        .enc_sts_ready      (enc_sts_ready),
        .enc_sts_code       (3'd0),
        .enc_sts_nonce      (96'd0),
        .enc_sts_auth       (128'd0),
        .hf_valid           (hf_valid),
        .hf_ready           (1'b1),
        .sf_valid           (sf_valid),
        .sf_ready           (1'b1),
        .wf_id              (wf_id),
        .wf_index           (wf_index),
        .wf_slot            (wf_slot),
        .wf_outcome         (wf_outcome),
        .wf_code            (wf_code),
        .rq_id              (rq_id),
        .rq_index           (rq_index),
        .hq_ok              (1'b0),
        .hq_slot            (5'd0),
        .hq_lba             (32'd0),
        .hq_volume          (6'd0),
        .sq_ok              (sq_ok),
        .sq_slot            (5'd18),
        .sq_lba             (sq_lba),
        .sq_volume          (6'd1),
        .kc_valid           (kc_valid),
        .kc_ready           (1'b1),
        .kc_volume          (kc_volume),
        .kc_slot            (kc_slot),
        .kc_stage_slot      (kc_stage_slot),
        .kc_rsp_valid       (kc_rsp_valid),
        .kc_old_key         (8'h81),
        .kc_new_key         (8'h82),
        .kc_generation      (16'd0),
        .kc_loaded          (1'b1),
        .dec_job_valid      (dec_job_valid),
        .dec_job_ready      (1'b1),
        .dec_job_slot       (dec_job_slot),
        .dec_job_generation (dec_job_generation),
        .dec_job_volume     (dec_job_volume),
        .dec_job_lba        (dec_job_lba),
        .dec_job_tag        (dec_job_tag),
        .dec_job_nonce      (dec_job_nonce),
        .dec_job_auth       (dec_job_auth),
        .dec_in_valid       (dec_in_valid),
        .dec_in_ready       (1'b1),
        .dec_in_data        (dec_in_data),
        .dec_out_valid      (1'b0),
        .dec_out_ready      (dec_out_ready),
        .dec_out_data       (128'd0),
        .dec_sts_valid      (1'b0),
        .dec_sts_ready      (dec_sts_ready),
        .dec_sts_code       (3'd0),
        .wb_valid           (wb_valid),
        .wb_ready           (1'b1),
        .wb_slot            (wb_slot),
        .wb_index           (wb_index),
        .wb_data            (wb_data),
        .hr_valid           (hr_valid),
        .hr_ready           (1'b1),
        .sr_valid           (sr_valid),
        .sr_ready           (1'b1),
        .rr_id              (rr_id),
        .rr_index           (rr_index),
        .rr_slot            (rr_slot),
        .rr_kind            (rr_kind),
        .rr_status          (rr_status),
        .rx_idle            (rx_idle),
        .protocol_error     (protocol_error)
    );

    // ------------------------------------------------------------------------
    // Peers
    // ------------------------------------------------------------------------
    // The sweep answers a header query one cycle later with sector 0x48 of
    // volume 1, and the key store answers two cycles after a check.
    reg kc_wait = 0;

    always @(posedge clk) begin
        sq_ok        <= (rq_id == 8'h40);
        sq_lba       <= 32'h48 + {29'd0, rq_index};
        kc_wait      <= kc_valid;
        kc_rsp_valid <= kc_wait;
    end

    integer count;
    integer control_blocks = 0;
    integer restart_beats  = 0;
    integer relays         = 0;
    integer errors_seen    = 0;
    integer results        = 0;
    reg [1:0] last_kind;
    reg [2:0] last_status;

    // outputs are watched from a few cycles after the reset
    reg [3:0] settled = 0;

    always @(posedge clk)
        settled <= {settled[2:0], arst_core_n};

    always @(posedge clk) if (settled[3]) begin
        if (tx_valid && tx_class == 2'd0 && tx_flags[0])
            control_blocks = control_blocks + 1;
        if (tx_valid && tx_class == 2'd0 && (tx_data[63:56] == OP_RESTART || tx_data[31:24] == OP_RESTART))
            restart_beats = restart_beats + 1;
        if (hc_valid && hc_ready) begin
            if (ctl_id == OP_RESTART && !ctl_write_ack)
                relays = relays + 1;
            else
                fail("host control event other than a restart");
        end
        if (sc_valid && sc_ready)
            fail("sweep control event in a test without bridge messages");
        if (protocol_error)
            errors_seen = errors_seen + 1;
        if (sr_valid) begin
            results     = results + 1;
            last_kind   = rr_kind;
            last_status = rr_status;
        end
        if (hr_valid)
            fail("host read result");
    end

    // ------------------------------------------------------------------------
    // Sweep messages
    // ------------------------------------------------------------------------
    // Inputs change at the falling edge, where a ready seen is the ready of
    // the next rising edge.
    task sweep_message;
        input [7:0]  opcode;
        input [15:0] epoch;
        begin
            @(negedge clk);
            sm_valid = 1'b1;
            sm_data  = {opcode, 8'h40, 8'd0, 8'd2, 32'h48, 16'd1, epoch};
            while (!sm_ready)
                @(negedge clk);
            @(negedge clk);
            sm_valid = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweep read frames on class 2
    // ------------------------------------------------------------------------
    // A frame is 36 blocks of 29 words: 4 header words, 16 zero metadata
    // words and 1,024 data words. Each block is 14 beats of two words and a
    // last beat of one, with the block flags on every beat.
    integer close_at = -1;

    function [31:0] frame_word;
        input integer position;
        input [31:0]  lba;
        begin
            case (position)
                0:       frame_word = {OP_MEDIA_READ, 8'h40, 8'd0, 8'd0};
                1:       frame_word = lba;
                2:       frame_word = {16'd1, EPOCH};
                default: frame_word = (position < 20) ? 32'd0 : position;
            endcase
        end
    endfunction

    integer block;
    integer beat;
    integer word;

    task read_frame;
        input [31:0] lba;
        begin
            word = 0;
            for (block = 0; block < 36; block = block + 1) begin
                for (beat = 0; beat < 15; beat = beat + 1) begin
                    @(negedge clk);
                    if (block * 15 + beat == close_at)
                        session_open = 1'b0;
                    rx_valid[2]      = 1'b1;
                    rx_last[2]       = (beat == 14);
                    rx_flags[17:16]  = {block == 35, block == 0};
                    rx_data[191:160] = frame_word(word, lba);
                    rx_data[159:128] = (beat == 14) ? 32'd0 : frame_word(word + 1, lba);
                    while (!rx_ready[2])
                        @(negedge clk);
                    word = word + ((beat == 14) ? 1 : 2);
                end
            end
            @(negedge clk);
            rx_valid[2] = 1'b0;
            rx_last[2]  = 1'b0;
        end
    endtask

    task settle;
        begin
            repeat (50) @(posedge clk);
            while (!rx_idle)
                @(posedge clk);
            repeat (5) @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        repeat (10) @(posedge clk);
        arst_core_n  = 1'b1;
        repeat (10) @(posedge clk);
        session_open <= 1'b1;
        repeat (10) @(posedge clk);

        // Nine READ_REQs fill the queue of the control packer and the held
        // message while no credit comes, and a restart request passes them.
        for (count = 0; count < 9; count = count + 1)
            sweep_message(OP_READ_REQ, EPOCH);
        sweep_message(OP_RESTART, EPOCH);
        repeat (20) @(posedge clk);
        if (relays != 1 || !dut.message_valid)
            fail("restart request not passed to the scheduler past a held message");

        // a restart request of another epoch is dropped
        sweep_message(OP_RESTART, EPOCH + 16'd1);
        repeat (20) @(posedge clk);
        if (relays != 1)
            fail("restart request of another epoch passed on");

        // once credit comes, only the READ_REQs go to the link
        tx_credit_ok = 2'b11;
        repeat (400) @(posedge clk);
        if (control_blocks == 0 || restart_beats != 0 || dut.message_valid)
            fail("control blocks not sent, or a restart request reached the link");

        // a sweep frame whose LBA is not that of its sector is dropped at
        // its header and counted
        read_frame(32'h0000_0049);
        settle;
        if (errors_seen != 1 || results != 0)
            fail("frame of another LBA not dropped as a protocol error");

        // the sector's own frame is taken, found unwritten
        read_frame(32'h0000_0048);
        settle;
        if (errors_seen != 1 || results != 1 || last_kind != 2'd1)
            fail("frame of its own sector not taken");

        // A session that closes in the middle of a frame reports the frame
        // failed at its end, and a frame that starts after the close is
        // dropped without a count.
        close_at = 200;
        read_frame(32'h0000_0048);
        close_at = -1;
        settle;
        if (results != 2 || last_kind != 2'd3 || last_status != 3'd6)
            fail("frame cut by the close not reported failed");
        read_frame(32'h0000_0048);
        settle;
        if (results != 2 || errors_seen != 1)
            fail("frame after the close not dropped quietly");

        // the restart relay is only for an open session
        sweep_message(OP_RESTART, EPOCH);
        repeat (20) @(posedge clk);
        if (relays != 1)
            fail("restart request passed on with the session closed");

        if (failures == 0)
            $display("PASS: media_transport restart relay, close and header check");
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL: time limit");
        $finish;
    end

endmodule
