// ============================================================================
// command_scheduler_tb.v : volume locks, pool lending and key-slot binding
// ============================================================================
`timescale 1ns/1ps

module command_scheduler_tb;

    localparam VOLUME_SELECT = 8'h00;
    localparam KEY_OLD       = 8'h04;
    localparam KEY_NEW       = 8'h08;
    localparam VOLUME_SIZE   = 8'h0C;
    localparam WRITE_LIMIT   = 8'h40;
    localparam READ_LIMIT    = 8'h44;
    localparam MEDIA_READ    = 8'h48;
    localparam MEDIA_WRITE   = 8'h4C;
    localparam HOST_COUNTS   = 8'h50;
    localparam MEDIA_COUNTS  = 8'h54;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clk         = 1'b0;
    reg arst_core_n = 1'b0;

    always #5.555 clk = ~clk;

    reg [31:0] cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------
    reg           host_link_up = 0;
    reg           host_link_lost = 0;
    reg           media_link_up = 0;
    reg           media_link_lost = 0;
    reg           cmd_valid = 0;
    wire          cmd_ready;
    reg           cmd_write = 0;
    reg  [7:0]    cmd_tag = 0;
    reg  [7:0]    cmd_count = 0;
    reg  [31:0]   cmd_lba = 0;
    reg  [15:0]   cmd_volume = 0;
    reg  [4:0]    wd_query_tag = 0;
    reg  [2:0]    wd_query_index = 0;
    wire          wd_query_ok;
    wire [4:0]    wd_query_slot;
    reg           wd_done_valid = 0;
    wire          wd_done_ready;
    reg  [4:0]    wd_done_tag = 0;
    reg  [2:0]    wd_done_index = 0;
    wire          hmsg_valid;
    reg           hmsg_ready = 0;
    wire [95:0]   hmsg_data;
    wire          rs_valid;
    reg           rs_ready = 0;
    wire [4:0]    rs_tag;
    wire [2:0]    rs_count;
    wire [31:0]   rs_lba;
    wire [5:0]    rs_volume;
    reg  [4:0]    rs_query_tag = 0;
    reg  [2:0]    rs_query_index = 0;
    wire [4:0]    rs_query_slot;
    reg           sent_valid = 0;
    wire          sent_ready;
    reg  [4:0]    sent_tag = 0;
    reg  [2:0]    sent_index = 0;
    reg           sent_last = 0;
    reg           sent_dropped = 0;
    wire          vf_req_valid;
    reg           vf_req_ready = 0;
    wire [4:0]    vf_req_slot;
    reg           vf_rsp_valid = 0;
    wire          vf_rsp_ready;
    reg  [4:0]    vf_rsp_slot = 0;
    reg           vf_rsp_error = 0;
    wire          session_open;
    wire          session_opening;
    wire [15:0]   session_epoch;
    reg           session_ready = 0;
    wire          mmsg_valid;
    reg           mmsg_ready = 0;
    wire [95:0]   mmsg_data;
    reg           hc_valid = 0;
    wire          hc_ready;
    reg           ctl_write_ack = 0;
    reg  [7:0]    ctl_id = 0;
    reg  [2:0]    ctl_index = 0;
    reg  [1:0]    ctl_status = 0;
    wire          wj_valid;
    reg           wj_ready = 0;
    wire [7:0]    wj_id;
    wire [2:0]    wj_index;
    wire [5:0]    wj_volume;
    wire [31:0]   wj_lba;
    wire [6:0]    wj_key_slot;
    wire [15:0]   wj_generation;
    wire [15:0]   wj_epoch;
    wire [4:0]    wj_slot;
    wire [31:0]   host_abandon;
    reg           hf_valid = 0;
    wire          hf_ready;
    reg           sf_valid = 0;
    reg           sf_ready = 0;
    reg  [7:0]    wf_id = 0;
    reg  [2:0]    wf_index = 0;
    reg  [4:0]    wf_slot = 0;
    reg  [1:0]    wf_outcome = 0;
    reg  [2:0]    wf_code = 0;
    reg  [7:0]    rq_id = 0;
    reg  [2:0]    rq_index = 0;
    wire          hq_ok;
    wire [4:0]    hq_slot;
    wire [31:0]   hq_lba;
    wire [5:0]    hq_volume;
    reg           kc_valid = 0;
    wire          kc_ready;
    reg  [5:0]    kc_volume = 0;
    reg  [6:0]    kc_slot = 0;
    reg  [4:0]    kc_stage_slot = 0;
    wire          kc_rsp_valid;
    wire [7:0]    kc_old_key;
    wire [7:0]    kc_new_key;
    wire [15:0]   kc_generation;
    wire          kc_loaded;
    reg           hr_valid = 0;
    wire          hr_ready;
    reg           sr_valid = 0;
    reg           sr_ready = 0;
    reg  [7:0]    rr_id = 0;
    reg  [2:0]    rr_index = 0;
    reg  [4:0]    rr_slot = 0;
    reg  [1:0]    rr_kind = 0;
    reg  [2:0]    rr_status = 0;
    reg           rx_idle = 0;
    wire          enc_job_valid;
    reg           enc_job_ready = 0;
    wire [6:0]    enc_job_slot;
    wire [15:0]   enc_job_generation;
    wire [15:0]   enc_job_volume;
    wire [31:0]   enc_job_lba;
    wire [7:0]    enc_job_tag;
    wire          enc_in_valid;
    reg           enc_in_ready = 0;
    wire [127:0]  enc_in_data;
    wire          enc_in_error;
    wire          ra_req_valid;
    reg           ra_req_ready = 0;
    wire [4:0]    ra_req_slot;
    wire [7:0]    ra_req_index;
    reg           ra_rsp_valid = 0;
    reg  [127:0]  ra_rsp_data = 0;
    reg           ra_rsp_error = 0;
    wire [6:0]    gq_slot;
    reg  [15:0]   gq_generation = 0;
    reg           gq_loaded = 0;
    reg  [6:0]    bq_slot = 0;
    wire          bq_bound;
    reg           ctl_valid = 0;
    reg           ctl_write = 0;
    reg  [7:0]    ctl_addr = 0;
    reg  [31:0]   ctl_wdata = 0;
    wire          ctl_ack;
    wire [31:0]   ctl_rdata;
    reg           se_valid = 0;
    wire          se_ready;
    wire          se_refused;
    reg  [1:0]    se_stripe = 0;
    reg  [2:0]    se_index = 0;
    reg  [4:0]    se_slot = 0;
    reg  [5:0]    se_volume = 0;
    reg  [31:0]   se_lba = 0;
    reg  [6:0]    se_key_slot = 0;
    reg           sv_valid = 0;
    wire          sv_ready;
    reg  [5:0]    sv_volume = 0;
    wire          sv_rsp_valid;
    wire [7:0]    sv_old_key;
    wire [7:0]    sv_new_key;
    wire [31:0]   sv_size;
    wire [31:0]   sv_watermark;
    reg           wm_valid = 0;
    wire          wm_ready;
    reg  [5:0]    wm_volume = 0;
    reg  [31:0]   wm_value = 0;
    reg  [1:0]    sweep_running = 0;
    reg  [11:0]   sweep_volume = 0;
    wire          lk_valid;
    reg           lk_ready = 0;
    wire [4:0]    lk_tag;
    wire [5:0]    lk_volume;
    wire [28:0]   lk_stripe_first;
    wire [28:0]   lk_stripe_last;
    reg           lr_valid = 0;
    wire          lr_ready;
    reg           lr_insert = 0;
    reg  [4:0]    lr_tag = 0;
    reg           lr_locked = 0;
    reg  [1:0]    lr_lock = 0;
    reg  [5:0]    lr_volume = 0;
    reg  [28:0]   lr_stripe = 0;
    reg  [3:0]    held_valid = 0;
    reg  [23:0]   held_volume = 0;
    reg  [115:0]  held_stripe = 0;
    wire [3:0]    drain_empty;
    wire          epoch_request;
    reg           epoch_valid = 0;
    reg  [15:0]   epoch_value = 0;
    reg           client_ready = 0;
    wire          host_writes_stored;
    wire          media_error;

    command_scheduler dut (
        .clk_core          (clk),
        .arst_core_n       (arst_core_n),
        .host_link_up      (host_link_up),
        .host_link_lost    (host_link_lost),
        .media_link_up     (media_link_up),
        .media_link_lost   (media_link_lost),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_write         (cmd_write),
        .cmd_tag           (cmd_tag),
        .cmd_count         (cmd_count),
        .cmd_lba           (cmd_lba),
        .cmd_volume        (cmd_volume),
        .wd_query_tag      (wd_query_tag),
        .wd_query_index    (wd_query_index),
        .wd_query_ok       (wd_query_ok),
        .wd_query_slot     (wd_query_slot),
        .wd_done_valid     (wd_done_valid),
        .wd_done_ready     (wd_done_ready),
        .wd_done_tag       (wd_done_tag),
        .wd_done_index     (wd_done_index),
        .hmsg_valid        (hmsg_valid),
        .hmsg_ready        (hmsg_ready),
        .hmsg_data         (hmsg_data),
        .rs_valid          (rs_valid),
        .rs_ready          (rs_ready),
        .rs_tag            (rs_tag),
        .rs_count          (rs_count),
        .rs_lba            (rs_lba),
        .rs_volume         (rs_volume),
        .rs_query_tag      (rs_query_tag),
        .rs_query_index    (rs_query_index),
        .rs_query_slot     (rs_query_slot),
        .sent_valid        (sent_valid),
        .sent_ready        (sent_ready),
        .sent_tag          (sent_tag),
        .sent_index        (sent_index),
        .sent_last         (sent_last),
        .sent_dropped      (sent_dropped),
        .vf_req_valid      (vf_req_valid),
        .vf_req_ready      (vf_req_ready),
        .vf_req_slot       (vf_req_slot),
        .vf_rsp_valid      (vf_rsp_valid),
        .vf_rsp_ready      (vf_rsp_ready),
        .vf_rsp_slot       (vf_rsp_slot),
        .vf_rsp_error      (vf_rsp_error),
        .session_open      (session_open),
        .session_opening   (session_opening),
        .session_epoch     (session_epoch),
        .session_ready     (session_ready),
        .mmsg_valid        (mmsg_valid),
        .mmsg_ready        (mmsg_ready),
        .mmsg_data         (mmsg_data),
        .hc_valid          (hc_valid),
        .hc_ready          (hc_ready),
        .ctl_write_ack     (ctl_write_ack),
        .ctl_id            (ctl_id),
        .ctl_index         (ctl_index),
        .ctl_status        (ctl_status),
        .wj_valid          (wj_valid),
        .wj_ready          (wj_ready),
        .wj_id             (wj_id),
        .wj_index          (wj_index),
        .wj_volume         (wj_volume),
        .wj_lba            (wj_lba),
        .wj_key_slot       (wj_key_slot),
        .wj_generation     (wj_generation),
        .wj_epoch          (wj_epoch),
        .wj_slot           (wj_slot),
        .host_abandon      (host_abandon),
        .hf_valid          (hf_valid),
        .hf_ready          (hf_ready),
        .sf_valid          (sf_valid),
        .sf_ready          (sf_ready),
        .wf_id             (wf_id),
        .wf_index          (wf_index),
        .wf_slot           (wf_slot),
        .wf_outcome        (wf_outcome),
        .wf_code           (wf_code),
        .rq_id             (rq_id),
        .rq_index          (rq_index),
        .hq_ok             (hq_ok),
        .hq_slot           (hq_slot),
        .hq_lba            (hq_lba),
        .hq_volume         (hq_volume),
        .kc_valid          (kc_valid),
        .kc_ready          (kc_ready),
        .kc_volume         (kc_volume),
        .kc_slot           (kc_slot),
        .kc_stage_slot     (kc_stage_slot),
        .kc_rsp_valid      (kc_rsp_valid),
        .kc_old_key        (kc_old_key),
        .kc_new_key        (kc_new_key),
        .kc_generation     (kc_generation),
        .kc_loaded         (kc_loaded),
        .hr_valid          (hr_valid),
        .hr_ready          (hr_ready),
        .sr_valid          (sr_valid),
        .sr_ready          (sr_ready),
        .rr_id             (rr_id),
        .rr_index          (rr_index),
        .rr_slot           (rr_slot),
        .rr_kind           (rr_kind),
        .rr_status         (rr_status),
        .rx_idle           (rx_idle),
        .enc_job_valid     (enc_job_valid),
        .enc_job_ready     (enc_job_ready),
        .enc_job_slot      (enc_job_slot),
        .enc_job_generation(enc_job_generation),
        .enc_job_volume    (enc_job_volume),
        .enc_job_lba       (enc_job_lba),
        .enc_job_tag       (enc_job_tag),
        .enc_in_valid      (enc_in_valid),
        .enc_in_ready      (enc_in_ready),
        .enc_in_data       (enc_in_data),
        .enc_in_error      (enc_in_error),
        .ra_req_valid      (ra_req_valid),
        .ra_req_ready      (ra_req_ready),
        .ra_req_slot       (ra_req_slot),
        .ra_req_index      (ra_req_index),
        .ra_rsp_valid      (ra_rsp_valid),
        .ra_rsp_data       (ra_rsp_data),
        .ra_rsp_error      (ra_rsp_error),
        .gq_slot           (gq_slot),
        .gq_generation     (gq_generation),
        .gq_loaded         (gq_loaded),
        .bq_slot           (bq_slot),
        .bq_bound          (bq_bound),
        .ctl_valid         (ctl_valid),
        .ctl_write         (ctl_write),
        .ctl_addr          (ctl_addr),
        .ctl_wdata         (ctl_wdata),
        .ctl_ack           (ctl_ack),
        .ctl_rdata         (ctl_rdata),
        .se_valid          (se_valid),
        .se_ready          (se_ready),
        .se_refused        (se_refused),
        .se_stripe         (se_stripe),
        .se_index          (se_index),
        .se_slot           (se_slot),
        .se_volume         (se_volume),
        .se_lba            (se_lba),
        .se_key_slot       (se_key_slot),
        .sv_valid          (sv_valid),
        .sv_ready          (sv_ready),
        .sv_volume         (sv_volume),
        .sv_rsp_valid      (sv_rsp_valid),
        .sv_old_key        (sv_old_key),
        .sv_new_key        (sv_new_key),
        .sv_size           (sv_size),
        .sv_watermark      (sv_watermark),
        .wm_valid          (wm_valid),
        .wm_ready          (wm_ready),
        .wm_volume         (wm_volume),
        .wm_value          (wm_value),
        .sweep_running     (sweep_running),
        .sweep_volume      (sweep_volume),
        .lk_valid          (lk_valid),
        .lk_ready          (lk_ready),
        .lk_tag            (lk_tag),
        .lk_volume         (lk_volume),
        .lk_stripe_first   (lk_stripe_first),
        .lk_stripe_last    (lk_stripe_last),
        .lr_valid          (lr_valid),
        .lr_ready          (lr_ready),
        .lr_insert         (lr_insert),
        .lr_tag            (lr_tag),
        .lr_locked         (lr_locked),
        .lr_lock           (lr_lock),
        .lr_volume         (lr_volume),
        .lr_stripe         (lr_stripe),
        .held_valid        (held_valid),
        .held_volume       (held_volume),
        .held_stripe       (held_stripe),
        .drain_empty       (drain_empty),
        .epoch_request     (epoch_request),
        .epoch_valid       (epoch_valid),
        .epoch_value       (epoch_value),
        .client_ready      (client_ready),
        .host_writes_stored(host_writes_stored),
        .media_error       (media_error)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg [8*40-1:0] test_name = "reset";
    integer        checks    = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            $display("FAIL command_scheduler: %0s: %0s (cycle %0d)", test_name, message, cycle);
            $fatal(1);
        end
    endtask

    task expect_bit;
        input            value;
        input            wanted;
        input [8*80-1:0] message;
        begin
            checks = checks + 1;
            if (value !== wanted)
                fail(message);
        end
    endtask

    // inputs change one step after the edge
    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task steps;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                step;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register bus, one access at a time as the management port makes it
    // ------------------------------------------------------------------------
    task bus_write;
        input [7:0]  address;
        input [31:0] data;
        integer wait_cycles;
        begin
            ctl_valid = 1'b1;
            ctl_write = 1'b1;
            ctl_addr  = address;
            ctl_wdata = data;
            step;
            ctl_valid = 1'b0;
            ctl_write = 1'b0;
            wait_cycles = 0;
            while (!ctl_ack) begin
                step;
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 20)
                    fail("register write not acknowledged");
            end
            steps(2);
        end
    endtask

    task bus_read;
        input  [7:0]  address;
        output [31:0] data;
        integer wait_cycles;
        begin
            ctl_valid = 1'b1;
            ctl_write = 1'b0;
            ctl_addr  = address;
            step;
            ctl_valid = 1'b0;
            wait_cycles = 0;
            while (!ctl_ack) begin
                step;
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 20)
                    fail("register read not acknowledged");
            end
            data = ctl_rdata;
            steps(2);
        end
    endtask

    task set_key;
        input [5:0]  volume;
        input [7:0]  field;
        input [31:0] value;
        begin
            bus_write(VOLUME_SELECT, {26'd0, volume});
            bus_write(field, value);
        end
    endtask

    task expect_field;
        input [5:0]      volume;
        input [7:0]      field;
        input [31:0]     wanted;
        input [8*80-1:0] message;
        reg   [31:0]     value;
        begin
            bus_write(VOLUME_SELECT, {26'd0, volume});
            bus_read(field, value);
            checks = checks + 1;
            if (value !== wanted) begin
                $display("  volume %0d field 0x%02h reads 0x%08h, expected 0x%08h", volume, field, value, wanted);
                fail(message);
            end
        end
    endtask

    function [31:0] name;
        input [6:0] slot;
        begin
            name = {1'b1, 24'd0, slot};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Key store side of the bound query
    // ------------------------------------------------------------------------
    // A KEY_COMMAND written in this cycle puts its slot on bq_slot in the
    // next one and is decided on the registered answer in the cycle after.
    task query;
        input  [6:0] slot;
        output       bound;
        begin
            step;
            bq_slot = slot;
            step;
            bound = bq_bound;
        end
    endtask

    task expect_bound;
        input [6:0]      slot;
        input            wanted;
        input [8*80-1:0] message;
        reg              bound;
        begin
            query(slot, bound);
            checks = checks + 1;
            if (bound !== wanted) begin
                $display("  slot %0d reads bound %0b, expected %0b", slot, bound, wanted);
                fail(message);
            end
        end
    endtask

    // Writes a key field in cycle W and gives the answer to a KEY_COMMAND
    // written in cycle W + delay, one or more.
    task write_then_query;
        input  [7:0]  field;
        input  [31:0] value;
        input  [6:0]  slot;
        input integer delay;
        output        bound;
        integer k;
        begin
            ctl_valid = 1'b1;
            ctl_write = 1'b1;
            ctl_addr  = field;
            ctl_wdata = value;
            step;
            ctl_valid = 1'b0;
            ctl_write = 1'b0;
            for (k = 1; k < delay; k = k + 1)
                step;
            query(slot, bound);
            steps(4);
        end
    endtask

    // a sector use from a read frame's key check
    task key_check;
        input [5:0] volume;
        input [6:0] slot;
        input [4:0] stage_slot;
        begin
            while (!kc_ready)
                step;
            kc_valid      = 1'b1;
            kc_volume     = volume;
            kc_slot       = slot;
            kc_stage_slot = stage_slot;
            step;
            kc_valid = 1'b0;
        end
    endtask

    // the read result of a staging slot from the decrypt lane
    task read_result;
        input [4:0] stage_slot;
        begin
            sr_valid = 1'b1;
            sr_ready = 1'b1;
            rr_slot  = stage_slot;
            step;
            sr_valid = 1'b0;
            sr_ready = 1'b0;
        end
    endtask

    // the frame outcome of a staging slot from the media transport
    task write_outcome;
        input [4:0] stage_slot;
        begin
            sf_valid = 1'b1;
            sf_ready = 1'b1;
            wf_slot  = stage_slot;
            step;
            sf_valid = 1'b0;
            sf_ready = 1'b0;
        end
    endtask

    // Lending changes only between two reservation decisions, which are
    // 36 cycles apart while no command waits.
    task expect_lending;
        input            wanted;
        input [8*80-1:0] message;
        integer k;
        begin
            steps(40);
            for (k = 0; k < 80; k = k + 1) begin
                expect_bit(dut.lend_open, wanted, message);
                step;
            end
        end
    endtask


    // ------------------------------------------------------------------------
    // Peers of the wait tests
    // ------------------------------------------------------------------------
    // Once peers_on is set, the session opens by itself, every lookup
    // passes and every host and media message is logged.
    reg         peers_on = 1'b0;
    reg  [15:0] next_epoch = 16'd40;
    reg  [95:0] host_log  [0:63];
    reg  [31:0] host_when [0:63];
    integer     host_count = 0;
    reg  [95:0] media_log  [0:63];
    reg  [31:0] media_when [0:63];
    integer     media_count = 0;

    always @(posedge clk) begin
        if (peers_on) begin
            epoch_valid   <= epoch_request;
            session_ready <= session_opening;
            if (epoch_request) begin
                epoch_value <= next_epoch;
                next_epoch  <= next_epoch + 16'd1;
            end
            if (lr_valid && lr_ready)
                lr_valid <= 1'b0;
            if (lk_valid && lk_ready) begin
                lr_valid  <= 1'b1;
                lr_insert <= 1'b0;
                lr_tag    <= lk_tag;
                lr_locked <= 1'b0;
            end
            if (hmsg_valid && hmsg_ready && host_count < 64) begin
                host_log[host_count]  <= hmsg_data;
                host_when[host_count] <= cycle;
                host_count            <= host_count + 1;
            end
            if (mmsg_valid && mmsg_ready && media_count < 64) begin
                media_log[media_count]  <= mmsg_data;
                media_when[media_count] <= cycle;
                media_count             <= media_count + 1;
            end
        end
    end

    // index of the first logged host message with this opcode and tag
    function integer host_find;
        input [7:0] opcode;
        input [7:0] tag;
        integer k;
        begin
            host_find = -1;
            for (k = host_count - 1; k >= 0; k = k - 1)
                if (host_log[k][95:88] == opcode && host_log[k][87:80] == tag)
                    host_find = k;
        end
    endfunction

    function integer media_find;
        input [7:0] opcode;
        input [7:0] tag;
        integer k;
        begin
            media_find = -1;
            for (k = media_count - 1; k >= 0; k = k - 1)
                if (media_log[k][95:88] == opcode && media_log[k][87:80] == tag)
                    media_find = k;
        end
    endfunction

    task wait_host;
        input [7:0]      opcode;
        input [7:0]      tag;
        input integer    limit;
        input [8*80-1:0] message;
        integer k;
        begin
            k = 0;
            while (host_find(opcode, tag) < 0) begin
                step;
                k = k + 1;
                if (k > limit)
                    fail(message);
            end
        end
    endtask

    task wait_media;
        input [7:0]      opcode;
        input [7:0]      tag;
        input integer    limit;
        input [8*80-1:0] message;
        integer k;
        begin
            k = 0;
            while (media_find(opcode, tag) < 0) begin
                step;
                k = k + 1;
                if (k > limit)
                    fail(message);
            end
        end
    endtask

    task wait_session;
        input            wanted;
        input integer    limit;
        input [8*80-1:0] message;
        integer k;
        begin
            k = 0;
            while (session_open !== wanted) begin
                step;
                k = k + 1;
                if (k > limit)
                    fail(message);
            end
        end
    endtask

    task command;
        input       write;
        input [7:0] tag;
        input [7:0] count_less;
        input [31:0] lba;
        begin
            cmd_valid  = 1'b1;
            cmd_write  = write;
            cmd_tag    = tag;
            cmd_count  = count_less;
            cmd_lba    = lba;
            cmd_volume = 16'd1;
            while (!cmd_ready)
                step;
            step;
            cmd_valid = 1'b0;
        end
    endtask

    // slot of a sector, from the table of owners
    function integer slot_of;
        input [4:0] tag;
        input [2:0] index;
        integer k;
        begin
            slot_of = -1;
            for (k = 0; k < 24; k = k + 1)
                if (dut.owned[k] && dut.owner_tag[k] == tag && dut.owner_index[k] == index)
                    slot_of = k;
        end
    endfunction

    task data_query;
        input  [4:0] tag;
        input  [2:0] index;
        output       ok;
        begin
            wd_query_tag   = tag;
            wd_query_index = index;
            steps(3);
            ok = wd_query_ok;
            step;
            wd_query_tag   = 5'd31;
            wd_query_index = 3'd7;
        end
    endtask

    task data_done;
        input [4:0] tag;
        input [2:0] index;
        begin
            wd_done_valid = 1'b1;
            wd_done_tag   = tag;
            wd_done_index = index;
            while (!wd_done_ready)
                step;
            step;
            wd_done_valid = 1'b0;
        end
    endtask

    task frame_outcome;
        input [4:0] tag;
        input [2:0] index;
        input [4:0] slot;
        begin
            hf_valid   = 1'b1;
            wf_id      = {3'd0, tag};
            wf_index   = index;
            wf_slot    = slot;
            wf_outcome = 2'd0;
            while (!hf_ready)
                step;
            step;
            hf_valid = 1'b0;
        end
    endtask

    task control;
        input       ack;
        input [4:0] tag;
        input [2:0] index;
        begin
            hc_valid      = 1'b1;
            ctl_write_ack = ack;
            ctl_id        = {3'd0, tag};
            ctl_index     = index;
            ctl_status    = 2'd0;
            while (!hc_ready)
                step;
            step;
            hc_valid = 1'b0;
        end
    endtask

    task sent_event;
        input [4:0] tag;
        input [2:0] index;
        input       last;
        input       dropped;
        begin
            sent_valid   = 1'b1;
            sent_tag     = tag;
            sent_index   = index;
            sent_last    = last;
            sent_dropped = dropped;
            while (!sent_ready)
                step;
            step;
            sent_valid = 1'b0;
        end
    endtask

    // a one-sector read brought to its READ_DATA send, which is offered
    // to the host transport and not yet taken
    task read_to_ready;
        input [4:0] tag;
        integer slot;
        begin
            command(1'b0, {3'd0, tag}, 8'd0, 32'd20);
            wait_media(8'h32, {3'd0, tag}, 2000, "READ_REQ not sent");
            control(1'b0, tag, 3'd0);
            wait_media(8'h33, {3'd0, tag}, 2000, "READ_GRANT not sent");
            slot = slot_of(tag, 3'd0);
            if (slot < 0)
                fail("granted read owns no slot");
            hr_valid  = 1'b1;
            rr_id     = {3'd0, tag};
            rr_index  = 3'd0;
            rr_slot   = slot[4:0];
            rr_status = 3'd0;
            while (!hr_ready)
                step;
            step;
            hr_valid = 1'b0;
            while (!vf_req_valid)
                step;
            vf_rsp_valid = 1'b1;
            vf_rsp_slot  = slot[4:0];
            vf_rsp_error = 1'b0;
            while (!vf_rsp_ready)
                step;
            step;
            vf_rsp_valid = 1'b0;
            while (!(rs_valid && rs_tag == tag))
                step;
        end
    endtask

    task read_to_send;
        input [4:0] tag;
        begin
            read_to_ready(tag);
            rs_ready = 1'b1;
            step;
            rs_ready = 1'b0;
            steps(20);
        end
    endtask

    // every wait of the sequence ends within the run
    always @(posedge clk)
        if (cycle == 32'd400000)
            fail("sequence stalled");

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    reg     bound;
    integer slot;

    initial begin
        steps(4);
        arst_core_n = 1'b1;
        // the volume registers are cleared in the 64 cycles after reset
        steps(80);

        // nothing is bound after reset
        test_name = "reset";
        for (slot = 0; slot < 128; slot = slot + 1)
            expect_bound(slot[6:0], 1'b0, "slot bound after reset");

        // one name, then a second name of the same slot
        test_name = "names";
        set_key(6'd3, KEY_OLD, name(7'd20));
        expect_bound(7'd20, 1'b1, "named slot not bound");
        expect_bound(7'd21, 1'b0, "unnamed slot bound");
        set_key(6'd3, KEY_NEW, name(7'd20));
        set_key(6'd9, KEY_OLD, name(7'd20));
        set_key(6'd3, KEY_OLD, 32'd0);
        expect_bound(7'd20, 1'b1, "slot named twice more bound after one name went");
        set_key(6'd3, KEY_NEW, name(7'd21));
        expect_bound(7'd20, 1'b1, "slot named once more bound after two names went");
        expect_bound(7'd21, 1'b1, "renamed slot not bound");
        set_key(6'd9, KEY_OLD, name(7'd22) & 32'h7FFF_FFFF);
        expect_bound(7'd20, 1'b0, "slot bound after its last name went");
        expect_bound(7'd22, 1'b0, "slot bound by a name without its valid bit");
        set_key(6'd9, KEY_OLD, name(7'd21));
        set_key(6'd9, KEY_OLD, name(7'd21));
        set_key(6'd3, KEY_NEW, 32'd0);
        expect_bound(7'd21, 1'b1, "slot bound by a rewrite of the same name no longer bound");
        set_key(6'd9, KEY_OLD, 32'd0);
        expect_bound(7'd21, 1'b0, "slot bound after a rewritten name went");

        // odd and even slots, every volume and both fields
        test_name = "all volumes";
        for (slot = 0; slot < 64; slot = slot + 1) begin
            set_key(slot[5:0], KEY_OLD, name(slot[6:0] * 2));
            set_key(slot[5:0], KEY_NEW, name(slot[6:0] * 2 + 1));
        end
        for (slot = 0; slot < 128; slot = slot + 1)
            expect_bound(slot[6:0], 1'b1, "slot of a volume not bound");
        for (slot = 0; slot < 64; slot = slot + 1)
            set_key(slot[5:0], slot[0] ? KEY_OLD : KEY_NEW, 32'd0);
        for (slot = 0; slot < 128; slot = slot + 1)
            expect_bound(slot[6:0], (slot % 4 == 0) || (slot % 4 == 3), "slot binding after half the names went");
        for (slot = 0; slot < 64; slot = slot + 1)
            set_key(slot[5:0], slot[0] ? KEY_NEW : KEY_OLD, 32'd0);
        for (slot = 0; slot < 128; slot = slot + 1)
            expect_bound(slot[6:0], 1'b0, "slot bound after every name went");

        // Release and binding relative to the register write. A KEY_COMMAND
        // written two cycles after the write sees a release and one written
        // a cycle after it sees a new name.
        test_name = "rename timing";
        bus_write(VOLUME_SELECT, 32'd5);
        write_then_query(KEY_OLD, name(7'd40), 7'd40, 1, bound);
        expect_bit(bound, 1'b1, "name not seen by a KEY_COMMAND one cycle after the write");
        write_then_query(KEY_OLD, 32'd0, 7'd40, 1, bound);
        expect_bit(bound, 1'b1, "release seen by a KEY_COMMAND one cycle after the write");
        write_then_query(KEY_OLD, name(7'd40), 7'd40, 1, bound);
        expect_bit(bound, 1'b1, "name not seen by a KEY_COMMAND one cycle after the write");
        write_then_query(KEY_OLD, name(7'd41), 7'd40, 2, bound);
        expect_bit(bound, 1'b0, "release not seen by a KEY_COMMAND two cycles after the write");
        write_then_query(KEY_OLD, 32'd0, 7'd41, 2, bound);
        expect_bit(bound, 1'b0, "release not seen by a KEY_COMMAND two cycles after the write");

        // sector uses
        test_name = "uses";
        key_check(6'd7, 7'd60, 5'd4);
        expect_bound(7'd60, 1'b1, "slot of a key check not bound");
        key_check(6'd7, 7'd60, 5'd20);
        key_check(6'd7, 7'd61, 5'd23);
        read_result(5'd4);
        expect_bound(7'd60, 1'b1, "slot used by a second sector not bound");
        write_outcome(5'd20);
        expect_bound(7'd60, 1'b0, "slot bound after its last use ended");
        expect_bound(7'd61, 1'b1, "slot of a sweep staging slot not bound");
        set_key(6'd7, KEY_NEW, name(7'd61));
        read_result(5'd23);
        expect_bound(7'd61, 1'b1, "named slot released with its use");
        set_key(6'd7, KEY_NEW, 32'd0);
        expect_bound(7'd61, 1'b0, "slot bound after its name and use went");

        // release relative to the end of the use
        test_name = "use timing";
        step;
        bq_slot = 7'd62;
        key_check(6'd7, 7'd62, 5'd9);
        expect_bit(bq_bound, 1'b0, "use seen by a KEY_COMMAND written before the key check");
        step;
        expect_bit(bq_bound, 1'b1, "use not seen by a KEY_COMMAND written with the key check");
        sr_valid = 1'b1;
        sr_ready = 1'b1;
        rr_slot  = 5'd9;
        step;
        sr_valid = 1'b0;
        sr_ready = 1'b0;
        expect_bit(bq_bound, 1'b1, "release answered before the end of the use");
        step;
        expect_bit(bq_bound, 1'b0, "release not seen by a KEY_COMMAND in the cycle the use ended");

        // volume registers locked by either sweep context
        test_name = "context 0 lock";
        set_key(6'd12, KEY_OLD, name(7'd70));
        set_key(6'd13, KEY_OLD, name(7'd71));
        sweep_volume  = {6'd13, 6'd12};
        sweep_running = 2'b01;
        steps(2);
        set_key(6'd12, KEY_OLD, name(7'd72));
        set_key(6'd12, VOLUME_SIZE, 32'h1234);
        expect_field(6'd12, KEY_OLD, name(7'd70), "context 0 volume changed while it runs");
        expect_field(6'd12, VOLUME_SIZE, 32'd0, "context 0 volume size changed while it runs");
        expect_bound(7'd70, 1'b1, "name of a locked volume released");
        expect_bound(7'd72, 1'b0, "refused name bound");
        set_key(6'd13, KEY_OLD, name(7'd73));
        expect_field(6'd13, KEY_OLD, name(7'd73), "volume of the idle context locked");
        set_key(6'd13, KEY_OLD, name(7'd71));

        test_name = "context 1 lock";
        sweep_running = 2'b10;
        steps(2);
        set_key(6'd13, KEY_OLD, name(7'd74));
        set_key(6'd13, VOLUME_SIZE, 32'h5678);
        expect_field(6'd13, KEY_OLD, name(7'd71), "context 1 volume changed while it runs");
        expect_field(6'd13, VOLUME_SIZE, 32'd0, "context 1 volume size changed while it runs");
        expect_bound(7'd71, 1'b1, "name of a locked volume released");
        expect_bound(7'd74, 1'b0, "refused name bound");
        set_key(6'd12, KEY_NEW, name(7'd75));
        expect_field(6'd12, KEY_NEW, name(7'd75), "volume of the idle context locked");

        test_name = "both contexts";
        sweep_running = 2'b11;
        steps(2);
        set_key(6'd12, KEY_NEW, 32'd0);
        set_key(6'd13, KEY_NEW, name(7'd76));
        expect_field(6'd12, KEY_NEW, name(7'd75), "context 0 volume changed while both run");
        expect_field(6'd13, KEY_NEW, 32'd0, "context 1 volume changed while both run");
        set_key(6'd14, KEY_NEW, name(7'd77));
        expect_field(6'd14, KEY_NEW, name(7'd77), "volume of no context locked");

        test_name = "unlocked";
        sweep_running = 2'b00;
        steps(2);
        set_key(6'd12, KEY_OLD, 32'd0);
        set_key(6'd12, KEY_NEW, 32'd0);
        set_key(6'd13, KEY_OLD, 32'd0);
        set_key(6'd14, KEY_NEW, 32'd0);
        expect_field(6'd12, KEY_OLD, 32'd0, "context 0 volume locked after it stopped");
        expect_field(6'd13, KEY_OLD, 32'd0, "context 1 volume locked after it stopped");
        for (slot = 64; slot < 80; slot = slot + 1)
            expect_bound(slot[6:0], 1'b0, "slot bound after every name went");

        // lending of the sweep pool
        test_name = "lending";
        expect_lending(1'b1, "pool not lent while no context runs");
        sweep_running = 2'b10;
        expect_lending(1'b0, "pool lent while context 1 runs");
        sweep_running = 2'b11;
        expect_lending(1'b0, "pool lent while both contexts run");
        sweep_running = 2'b01;
        expect_lending(1'b0, "pool lent while context 0 runs");
        sweep_running = 2'b00;
        expect_lending(1'b1, "pool not lent after both contexts stopped");
        sweep_running = 2'b01;
        expect_lending(1'b0, "pool lent while context 0 runs");
        sweep_running = 2'b00;
        expect_lending(1'b1, "pool not lent after context 0 stopped");
        sweep_running = 2'b10;
        expect_lending(1'b0, "pool lent while context 1 runs");
        sweep_running = 2'b00;
        expect_lending(1'b1, "pool not lent after context 1 stopped");


        // wait limits and their counts
        test_name = "limit registers";
        begin : limits
            reg [31:0] value;
            bus_read(WRITE_LIMIT, value);
            expect_bit(value == 32'd1000, 1'b1, "HOST_WRITE_LIMIT reset value");
            bus_read(READ_LIMIT, value);
            expect_bit(value == 32'd1000, 1'b1, "HOST_READ_LIMIT reset value");
            bus_read(MEDIA_READ, value);
            expect_bit(value == 32'd10000, 1'b1, "MEDIA_READ_LIMIT reset value");
            bus_read(MEDIA_WRITE, value);
            expect_bit(value == 32'd10000, 1'b1, "MEDIA_WRITE_LIMIT reset value");
            bus_write(HOST_COUNTS, 32'hFFFF_FFFF);
            bus_read(HOST_COUNTS, value);
            expect_bit(value == 32'd0, 1'b1, "HOST_TIMEOUTS written");
            bus_write(MEDIA_WRITE, 32'h0001_2345);
            bus_read(MEDIA_WRITE, value);
            expect_bit(value == 32'h0000_2345, 1'b1, "MEDIA_WRITE_LIMIT holds more than 16 bits");
        end

        // the read limit goes to the host transport after reset and writes
        test_name = "read limit notice";
        expect_bit(hmsg_valid, 1'b1, "no notice after reset");
        expect_bit(hmsg_data[95:88] == 8'h7E && hmsg_data[63:32] == 32'd1000, 1'b1, "notice after reset");
        peers_on   = 1'b1;
        hmsg_ready = 1'b1;
        mmsg_ready = 1'b1;
        steps(4);
        bus_write(READ_LIMIT, 32'd7);
        steps(4);
        expect_bit(host_count == 2, 1'b1, "not one notice after reset and one after the write");
        expect_bit(host_log[1][95:88] == 8'h7E && host_log[1][63:32] == 32'd7, 1'b1, "notice of the write");

        // session and volume for commands
        test_name = "session";
        set_key(6'd1, VOLUME_SIZE, 32'd1000);
        set_key(6'd1, KEY_OLD, name(7'd5));
        bus_write(WRITE_LIMIT, 32'd3);
        bus_write(MEDIA_READ, 32'd3);
        lk_ready      = 1'b1;
        rx_idle       = 1'b1;
        client_ready  = 1'b1;
        media_link_up = 1'b1;
        host_link_up  = 1'b1;
        wait_media(8'h31, 8'd0, 2000, "no SESSION_OPEN");
        wait_session(1'b1, 100, "session not open");

        // a write whose data never comes
        test_name = "write without data";
        begin : no_data
            integer granted;
            integer completed;
            command(1'b1, 8'd3, 8'd1, 32'd8);
            wait_host(8'h11, 8'd3, 2000, "WRITE_GRANT not sent");
            wait_host(8'h12, 8'd3, 2000, "no COMPLETION within 3 us and 16 us");
            granted   = host_when[host_find(8'h11, 8'd3)];
            completed = host_when[host_find(8'h12, 8'd3)];
            $display("  write without data: COMPLETION %0d cycles after WRITE_GRANT", completed - granted);
            expect_bit(completed - granted >= 3 * 90, 1'b1, "COMPLETION before the limit");
            expect_bit(completed - granted <= 6 * 90, 1'b1, "COMPLETION more than 3 us after the limit");
            expect_bit(host_log[host_find(8'h12, 8'd3)][79:64] == {8'd0, 8'd8}, 1'b1,
                       "completion not TIMEOUT at index 0");
            steps(4);
            expect_bit(dut.owned == 24'd0 && dut.held == 24'd0, 1'b1, "slots not freed at the limit");
            data_done(5'd3, 3'd2);
            steps(20);
            expect_bit(dut.sector_first[3] == 8'hC0, 1'b1, "data taken for a tag without an open grant");
        end

        // A write with sector 0 stored, sector 1 queried and sector 2
        // without data. The completion waits for sector 0's WRITE_ACK.
        test_name = "write with some data";
        gq_loaded     = 1'b1;
        enc_job_ready = 1'b1;
        wj_ready      = 1'b1;
        begin : some_data
            reg     ok;
            integer slot0;
            integer slot1;
            integer slot2;
            command(1'b1, 8'd4, 8'd2, 32'd16);
            wait_host(8'h11, 8'd4, 2000, "WRITE_GRANT not sent");
            slot0 = slot_of(5'd4, 3'd0);
            slot1 = slot_of(5'd4, 3'd1);
            slot2 = slot_of(5'd4, 3'd2);
            data_query(5'd4, 3'd0, ok);
            expect_bit(ok, 1'b1, "query of a granted sector refused");
            data_done(5'd4, 3'd0);
            while (!(enc_job_valid && enc_job_tag == slot0))
                step;
            steps(30);
            frame_outcome(5'd4, 3'd0, slot0[4:0]);
            data_query(5'd4, 3'd1, ok);
            expect_bit(ok, 1'b1, "query of a granted sector refused");
            steps(6 * 90);
            expect_bit(dut.owned[slot1] || dut.owned[slot2] || dut.held[slot2], 1'b0,
                       "slots of the sectors without data not freed");
            expect_bit(dut.held[slot1], 1'b1, "queried slot not held");
            command(1'b1, 8'd10, 8'd1, 32'd40);
            wait_host(8'h11, 8'd10, 2000, "WRITE_GRANT not sent");
            expect_bit(slot_of(5'd10, 3'd0) != slot1 && slot_of(5'd10, 3'd1) != slot1, 1'b1,
                       "held slot reserved again");
            expect_bit(host_find(8'h12, 8'd4) < 0, 1'b1, "completion ahead of the WRITE_ACK");
            data_query(5'd4, 3'd1, ok);
            expect_bit(ok, 1'b0, "query of a timed-out sector answered");
            data_done(5'd4, 3'd1);
            steps(10);
            expect_bit(dut.held[slot1], 1'b0, "held slot kept after a stored frame");
            control(1'b1, 5'd4, 3'd0);
            wait_host(8'h12, 8'd4, 200, "no COMPLETION after the WRITE_ACK");
            expect_bit(host_log[host_find(8'h12, 8'd4)][79:64] == {8'd1, 8'd8}, 1'b1,
                       "completion not TIMEOUT at index 1");
            wait_host(8'h12, 8'd10, 2000, "no COMPLETION of the second write without data");
        end
        begin : host_counts
            reg [31:0] value;
            bus_read(HOST_COUNTS, value);
            expect_bit(value == 32'd3, 1'b1, "HOST_TIMEOUTS not three writes");
        end

        // a read whose credit never comes before its first block
        test_name = "read credit";
        read_to_send(5'd6);
        sent_event(5'd6, 3'd1, 1'b1, 1'b1);
        wait_host(8'h12, 8'd6, 200, "no COMPLETION after the dropped send");
        expect_bit(host_log[host_find(8'h12, 8'd6)][79:64] == {8'd0, 8'd8}, 1'b1, "read not TIMEOUT");
        steps(4);
        expect_bit(slot_of(5'd6, 3'd0) < 0, 1'b1, "read slot kept");

        // A read past its limit after the first block, then a media link
        // loss. The session opens again while the read is still sending.
        test_name = "read credit after a block";
        read_to_send(5'd7);
        sent_event(5'd7, 3'd2, 1'b1, 1'b1);
        steps(10);
        expect_bit(dut.live[7] && slot_of(5'd7, 3'd0) >= 0, 1'b1, "late read ended at its notice");
        media_link_lost = 1'b1;
        step;
        media_link_lost = 1'b0;
        steps(10);
        wait_session(1'b1, 200, "session held closed by a read past its credit limit");
        expect_bit(dut.live[7], 1'b1, "late read gone before its frames");
        sent_event(5'd7, 3'd0, 1'b1, 1'b0);
        wait_host(8'h12, 8'd7, 200, "no COMPLETION after the last frame");
        begin : read_counts
            reg [31:0] value;
            bus_read(HOST_COUNTS, value);
            expect_bit(value == 32'h0002_0003, 1'b1, "HOST_TIMEOUTS not two reads");
        end

        // A read whose send is not taken, because the host transport is
        // busy with another one, then a media link loss. The read holds the
        // session closed until it has waited HOST_READ_LIMIT (7 us here),
        // and is sent and completed afterwards.
        test_name = "read send not taken";
        begin : send_wait
            integer    offered;
            integer    opened;
            reg [31:0] value;
            read_to_ready(5'd8);
            offered = cycle;
            media_link_lost = 1'b1;
            step;
            media_link_lost = 1'b0;
            steps(5 * 90);
            expect_bit(session_open, 1'b0, "session open before the read reached its limit");
            wait_session(1'b1, 8 * 90, "session held closed by a read waiting for its send");
            opened = cycle;
            $display("  read send not taken: session open %0d cycles after the send was offered", opened - offered);
            expect_bit(opened - offered >= 7 * 90 - 40, 1'b1, "read let the session open before its limit");
            expect_bit(dut.live[8] && slot_of(5'd8, 3'd0) >= 0, 1'b1, "waiting read lost its slot at the limit");
            expect_bit(rs_valid && rs_tag == 5'd8, 1'b1, "send of the waiting read withdrawn");
            rs_ready = 1'b1;
            step;
            rs_ready = 1'b0;
            steps(20);
            expect_bit(host_find(8'h12, 8'd8) < 0, 1'b1, "completion ahead of the read's data");
            sent_event(5'd8, 3'd0, 1'b1, 1'b0);
            wait_host(8'h12, 8'd8, 200, "no COMPLETION after the last frame");
            bus_read(HOST_COUNTS, value);
            expect_bit(value == 32'h0003_0003, 1'b1, "HOST_TIMEOUTS not three reads");
        end

        // a READ_REQ without READ_READY restarts the session
        test_name = "media restart";
        begin : restart
            integer requested;
            integer closed;
            integer opens;
            reg [31:0] value;
            opens = 0;
            command(1'b0, 8'd9, 8'd0, 32'd30);
            wait_media(8'h32, 8'd9, 2000, "READ_REQ not sent");
            requested = media_when[media_find(8'h32, 8'd9)];
            wait_session(1'b0, 2000, "no restart of the session");
            closed = cycle;
            $display("  media restart: session closed %0d cycles after READ_REQ", closed - requested);
            expect_bit(closed - requested >= 3 * 90, 1'b1, "restart before the limit");
            expect_bit(closed - requested <= 6 * 90, 1'b1, "restart more than 3 us after the limit");
            wait_host(8'h12, 8'd9, 2000, "no COMPLETION of the restarted read");
            expect_bit(host_log[host_find(8'h12, 8'd9)][79:64] == {8'd0, 8'd4}, 1'b1, "read not LINK_LOST");
            wait_session(1'b1, 200, "session not open again after the restart");
            expect_bit(media_log[media_count - 1][95:88] == 8'h31 &&
                       media_log[media_count - 1][15:0] == next_epoch - 16'd1, 1'b1, "no SESSION_OPEN of a new epoch");
            bus_read(MEDIA_COUNTS, value);
            expect_bit(value == 32'd1, 1'b1, "MEDIA_TIMEOUTS not one READ_REQ");
        end

        $display("command_scheduler: %0d checks", checks);
        $display("PASS command_scheduler");
        $finish;
    end

endmodule
