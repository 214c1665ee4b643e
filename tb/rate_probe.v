// ============================================================================
// rate_probe.v : slot, port, action and lane use of a rate run
// ============================================================================
`timescale 1ns/1ps

// Reaches into the variant X RTL by hierarchical name, so tb_top places it
// only when RATE_PROBE is defined. It writes beside the transaction log,
// to the log's name with .probe added.
module rate_probe;

    localparam WINDOW = 900;

    // ========================================================================
    // Engine signals
    // ========================================================================
    wire         clk          = tb_top.u_dut.u_shell.clk_core;

    // slot pools
    wire [23:0]  host_owned   = tb_top.u_dut.u_shell.u_scheduler.owned;
    wire [5:0]   sweep_owned  = tb_top.u_dut.u_shell.u_sweep.slot_owned;
    wire [31:0]  in_reserve   = tb_top.u_dut.u_shell.u_scheduler.in_reserve;
    wire [31:0]  live         = tb_top.u_dut.u_shell.u_scheduler.live;

    // staging ports
    wire         ra_valid     = tb_top.u_dut.u_shell.u_staging.ra_req_valid;
    wire         ra_ready     = tb_top.u_dut.u_shell.u_staging.ra_req_ready;
    wire         rb_valid     = tb_top.u_dut.u_shell.u_staging.rb_req_valid;
    wire         rb_ready     = tb_top.u_dut.u_shell.u_staging.rb_req_ready;
    wire         rb_tx        = tb_top.u_dut.u_shell.u_host_transport.request_tx;
    wire         rb_check     = tb_top.u_dut.u_shell.u_host_transport.request_check;
    wire         wa_valid     = tb_top.u_dut.u_shell.u_staging.wa_valid;
    wire         wa_ready     = tb_top.u_dut.u_shell.u_staging.wa_ready;
    wire         wb_valid     = tb_top.u_dut.u_shell.u_staging.wb_valid;
    wire         wb_ready     = tb_top.u_dut.u_shell.u_staging.wb_ready;

    // action pipe
    wire         applying     = tb_top.u_dut.u_shell.u_scheduler.applying;
    wire         selecting    = tb_top.u_dut.u_shell.u_scheduler.selecting;
    wire [3:0]   action       = tb_top.u_dut.u_shell.u_scheduler.action;
    wire [4:0]   act_tag      = tb_top.u_dut.u_shell.u_scheduler.act_tag;
    wire [3:0]   old_phase    = tb_top.u_dut.u_shell.u_scheduler.old_phase;
    wire [3:0]   done_phase   = tb_top.u_dut.u_shell.u_scheduler.done_phase;
    wire         act_write    = tb_top.u_dut.u_shell.u_scheduler.act_write;
    wire         new_write    = tb_top.u_dut.u_shell.u_scheduler.new_write;
    wire [7:0]   new_count    = tb_top.u_dut.u_shell.u_scheduler.new_count;
    wire [12:0]  want         = tb_top.u_dut.u_shell.u_scheduler.want;
    wire [31:0]  issue_ready  = tb_top.u_dut.u_shell.u_scheduler.issue_pending;

    // host link transmit
    wire         host_beat    = tb_top.u_dut.u_shell.u_host_transport.tx_valid &&
                                tb_top.u_dut.u_shell.u_host_transport.tx_ready;
    wire [1:0]   host_class   = tb_top.u_dut.u_shell.u_host_transport.tx_class;
    wire         media_beat   = tb_top.u_dut.u_shell.u_media_transport.tx_valid &&
                                tb_top.u_dut.u_shell.u_media_transport.tx_ready;
    wire [1:0]   media_class  = tb_top.u_dut.u_shell.u_media_transport.tx_class;

    // ========================================================================
    // Lane pop slots and the reason of each one left empty
    // ========================================================================
    // 0 block taken, 1 no job, 2 key fetch and tweak, 3 no input word,
    // 4 output backpressure
    function [2:0] lane_reason;
        input       pop;
        input       head_valid;
        input [1:0] ready;
        input [1:0] free;
        input       ctx;
        input [4:0] in_flight;
        begin
            if (pop)
                lane_reason = 3'd0;
            else if (!ready[ctx])
                lane_reason = free[ctx] ? 3'd1 : 3'd2;
            else if (!head_valid)
                lane_reason = 3'd3;
            else if (in_flight >= 5'd16)
                lane_reason = 3'd4;
            else
                lane_reason = 3'd1;
        end
    endfunction

`ifdef VARIANT_G
    // The G lanes have no fixed pop slots, so every cycle counts as a slot
    // and its reason comes from the input port: word taken, no word offered
    // (no input word), or a word refused (the lane's credit, key fetch or
    // output held it back, counted as backpressure).
    function [2:0] port_reason;
        input valid;
        input ready;
        begin
            if (valid && ready)
                port_reason = 3'd0;
            else if (!valid)
                port_reason = 3'd3;
            else
                port_reason = 3'd4;
        end
    endfunction

    wire       enc_slot   = 1'b1;
    wire [2:0] enc_reason = port_reason(tb_top.u_dut.enc_in_valid, tb_top.u_dut.enc_in_ready);
    wire       dec_slot   = 1'b1;
    wire [2:0] dec_reason = port_reason(tb_top.u_dut.dec_in_valid, tb_top.u_dut.dec_in_ready);
`else
    wire       enc_slot   = tb_top.u_dut.u_cipher.u_enc.pop_slot;
    wire [2:0] enc_reason = lane_reason(tb_top.u_dut.u_cipher.u_enc.pop,
                                        tb_top.u_dut.u_cipher.u_enc.in_head_valid,
                                        tb_top.u_dut.u_cipher.u_enc.ctx_ready,
                                        tb_top.u_dut.u_cipher.u_enc.ctx_free,
                                        tb_top.u_dut.u_cipher.u_enc.in_ctx,
                                        tb_top.u_dut.u_cipher.u_enc.in_flight);
    wire       dec_slot   = tb_top.u_dut.u_cipher.u_dec.pop_slot;
    wire [2:0] dec_reason = lane_reason(tb_top.u_dut.u_cipher.u_dec.pop,
                                        tb_top.u_dut.u_cipher.u_dec.in_head_valid,
                                        tb_top.u_dut.u_cipher.u_dec.ctx_ready,
                                        tb_top.u_dut.u_cipher.u_dec.ctx_free,
                                        tb_top.u_dut.u_cipher.u_dec.in_ctx,
                                        tb_top.u_dut.u_cipher.u_dec.in_flight);

`endif

    // ========================================================================
    // Window counters
    // ========================================================================
    localparam FIELDS = 34;

    integer fd = 0;
    integer cycles;
    integer count [0:FIELDS-1];
    integer f;

    function integer ones;
        input [31:0] bits;
        integer b;
        begin
            ones = 0;
            for (b = 0; b < 32; b = b + 1)
                ones = ones + bits[b];
        end
    endfunction

    string log_path;

    initial begin
        cycles = 0;
        for (f = 0; f < FIELDS; f = f + 1)
            count[f] = 0;
        if ($value$plusargs("log=%s", log_path)) begin
            fd = $fopen({log_path, ".probe"}, "w");
            if (fd == 0)
                $fatal(1, "rate probe: cannot open %0s.probe", log_path);
            $fdisplay(fd, "F cycles host_slots host_slots_max sweep_slots sweep_slots_max reserving live",
                      " ra_take ra_stall rb_tx rb_check rb_stall wa_take wb_take wb_stall",
                      " actions action_demand settles issue_ready",
                      " enc_slots enc_pop enc_no_job enc_key enc_no_input enc_backpressure",
                      " dec_slots dec_pop dec_no_job dec_key dec_no_input dec_backpressure",
                      " host_data_beats host_control_beats media_data_beats lent_slots");
        end
    end

    // indices into count, in the order of the F line after cycles
    localparam HOST_SLOTS = 0, HOST_MAX = 1, SWEEP_SLOTS = 2, SWEEP_MAX = 3, RESERVING = 4, LIVE = 5,
               RA_TAKE = 6, RA_STALL = 7, RB_TX = 8, RB_CHECK = 9, RB_STALL = 10, WA_TAKE = 11,
               WB_TAKE = 12, WB_STALL = 13, ACTIONS = 14, DEMAND = 15, SETTLES = 16, ISSUE_READY = 17,
               ENC_SLOTS = 18, ENC_REASON = 19, DEC_SLOTS = 24, DEC_REASON = 25, HOST_DATA = 30,
               HOST_CONTROL = 31, MEDIA_DATA = 32, LENT_SLOTS = 33;

    integer host_now;
    integer sweep_now;

    always @(posedge clk) if (fd != 0) begin
        host_now  = ones({8'd0, host_owned});
        sweep_now = ones({26'd0, sweep_owned});

        // A sweep slot held by the host and the sweep at once would mix two
        // sectors in one staging slot.
        if ((host_owned[23:18] & sweep_owned) != 6'd0)
            $fatal(1, "rate probe: staging slots %b held by the host and the sweep", host_owned[23:18] & sweep_owned);
        count[LENT_SLOTS] = count[LENT_SLOTS] + ones({26'd0, host_owned[23:18]});

        count[HOST_SLOTS]  = count[HOST_SLOTS] + host_now;
        count[SWEEP_SLOTS] = count[SWEEP_SLOTS] + sweep_now;
        if (host_now > count[HOST_MAX])
            count[HOST_MAX] = host_now;
        if (sweep_now > count[SWEEP_MAX])
            count[SWEEP_MAX] = sweep_now;
        count[RESERVING]   = count[RESERVING] + ones(in_reserve);
        count[LIVE]        = count[LIVE] + ones(live);
        count[ISSUE_READY] = count[ISSUE_READY] + (issue_ready != 32'd0);

        count[RA_TAKE]  = count[RA_TAKE] + (ra_valid && ra_ready);
        count[RA_STALL] = count[RA_STALL] + (ra_valid && !ra_ready);
        count[RB_TX]    = count[RB_TX] + (rb_valid && rb_ready && rb_tx);
        count[RB_CHECK] = count[RB_CHECK] + (rb_valid && rb_ready && rb_check);
        count[RB_STALL] = count[RB_STALL] + (rb_valid && !rb_ready);
        count[WA_TAKE]  = count[WA_TAKE] + (wa_valid && wa_ready);
        count[WB_TAKE]  = count[WB_TAKE] + (wb_valid && wb_ready);
        count[WB_STALL] = count[WB_STALL] + (wb_valid && !wb_ready);

        if (applying) begin
            if (action == 4'd14)
                count[SETTLES] = count[SETTLES] + 1;
            else
                count[ACTIONS] = count[ACTIONS] + 1;
        end
        if (selecting && want != 13'd0)
            count[DEMAND] = count[DEMAND] + 1;

        if (enc_slot) begin
            count[ENC_SLOTS] = count[ENC_SLOTS] + 1;
            count[ENC_REASON + enc_reason] = count[ENC_REASON + enc_reason] + 1;
        end
        if (dec_slot) begin
            count[DEC_SLOTS] = count[DEC_SLOTS] + 1;
            count[DEC_REASON + dec_reason] = count[DEC_REASON + dec_reason] + 1;
        end

        if (host_beat && host_class == 2'd1)
            count[HOST_DATA] = count[HOST_DATA] + 1;
        if (host_beat && host_class == 2'd0)
            count[HOST_CONTROL] = count[HOST_CONTROL] + 1;
        if (media_beat && media_class != 2'd0)
            count[MEDIA_DATA] = count[MEDIA_DATA] + 1;

        // phase changes of the table entries
        if (applying && action != 4'd14 && done_phase != old_phase) begin
            if (action == 4'd1)
                $fdisplay(fd, "P %0d %0d %0d %0d %0d %0d", $time, act_tag, old_phase, done_phase, new_write,
                          new_count[2:0] + 1);
            else
                $fdisplay(fd, "P %0d %0d %0d %0d %0d 0", $time, act_tag, old_phase, done_phase, act_write);
        end

        cycles = cycles + 1;
        if (cycles == WINDOW) begin
            $fwrite(fd, "W %0d %0d", $time, cycles);
            for (f = 0; f < FIELDS; f = f + 1)
                $fwrite(fd, " %0d", count[f]);
            $fwrite(fd, "\n");
            cycles = 0;
            for (f = 0; f < FIELDS; f = f + 1)
                count[f] = 0;
        end
    end

endmodule
