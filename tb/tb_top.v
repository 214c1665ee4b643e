// ============================================================================
// tb_top.v : top-level testbench driven by a scenario file
// ============================================================================
`timescale 1ns/1ps

module tb_top;

    // ========================================================================
    // Board clock and reset
    // ========================================================================
    reg clk_osc = 1'b0;
    reg rst_n   = 1'b0;

    always #5.0 clk_osc = ~clk_osc;

    // ========================================================================
    // Engine
    // ========================================================================
    wire        host_rx_clk, host_tx_clk, media_rx_clk, media_tx_clk;
    wire [7:0]  host_rx_data, host_tx_data, media_rx_data, media_tx_data;
    wire        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld;
    wire [19:0] sram_addr;
    wire [35:0] sram_dq;
    wire [3:0]  sram_bw_n;
    wire        qspi_sck, qspi_cs_n, irq_n;
    wire [3:0]  qspi_io;

    khardung_top u_dut (
        .clk_osc       (clk_osc),
        .rst_n         (rst_n),
        .host_rx_clk   (host_rx_clk),
        .host_rx_data  (host_rx_data),
        .host_tx_clk   (host_tx_clk),
        .host_tx_data  (host_tx_data),
        .media_rx_clk  (media_rx_clk),
        .media_rx_data (media_rx_data),
        .media_tx_clk  (media_tx_clk),
        .media_tx_data (media_tx_data),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_dq       (sram_dq),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_oe_n     (sram_oe_n),
        .sram_adv_ld   (sram_adv_ld),
        .sram_bw_n     (sram_bw_n),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io       (qspi_io),
        .irq_n         (irq_n)
    );

`ifndef NETLIST_SIM
    slot_owner_check u_slot_owner_check ();
    progress_check   u_progress_check ();
`endif

    // ========================================================================
    // Scenario controls of the partners
    // ========================================================================
    reg signed [31:0] host_ppm        = 0;
    reg signed [31:0] media_ppm       = 0;
    reg               host_stop       = 1'b0;
    reg               media_stop      = 1'b0;
    reg        [31:0] host_crc_budget  = 0;
    reg        [31:0] host_drop_budget = 0;
    reg        [31:0] media_crc_budget = 0;
    reg        [31:0] media_drop_budget = 0;
    integer           host_disruptions = 0;
    reg               host_hold       = 1'b0;
    reg               media_hold      = 1'b0;
    integer           log_fd;

    // HOST_WRITE_LIMIT as the scenario last wrote it, the default after a
    // core reset
    integer           host_write_limit_us = 1000;

    // End of the next drain, set by an HD line
    real              drain_deadline = -1.0;

    // ========================================================================
    // Host link partner
    // ========================================================================
    wire        host_word_clk, host_rx_word_clk;
    wire [31:0] host_tx_word, host_rx_word;
    wire        host_aligned, host_clock_lost, host_check, host_realign;
    wire        host_txf_valid, host_txf_ready, host_txf_last;
    wire [1:0]  host_txf_class;
    wire [31:0] host_txf_data;
    wire [7:0]  host_txf_flags;
    wire [2:0]  host_rxf_valid, host_rxf_ready, host_rxf_last, host_rxf_cut;
    wire [95:0] host_rxf_data, host_rxf_order;
    wire [23:0] host_rxf_flags;
    wire        host_up;
    wire [31:0] host_ups, host_downs, host_dropped;

    link_phy_partner_tx #(.NAME("host"), .SEED(11)) u_host_phy_tx (
        .tx_word(host_tx_word), .ppm(host_ppm), .clock_stop(host_stop),
        .word_clk(host_word_clk), .clk_pin(host_rx_clk), .data_pin(host_rx_data));

    link_phy_partner_rx #(.NAME("host")) u_host_phy_rx (
        .clk_pin(host_tx_clk), .data_pin(host_tx_data), .check_markers(host_check), .realign(host_realign),
        .word_clk(host_rx_word_clk), .word(host_rx_word), .aligned(host_aligned), .clock_lost(host_clock_lost));

    link_partner #(.NAME("host"), .NUM_TX_CLASSES(2), .NUM_RX_CLASSES(2),
                   .RX_CAP_0(16), .RX_CAP_1(72)) u_host_link (
        .tx_clk(host_word_clk), .tx_word(host_tx_word),
        .rx_clk(host_rx_word_clk), .rx_word(host_rx_word), .rx_aligned(host_aligned),
        .rx_clock_lost(host_clock_lost), .rx_check_markers(host_check), .rx_realign(host_realign),
        .txf_valid(host_txf_valid), .txf_ready(host_txf_ready), .txf_class(host_txf_class),
        .txf_data(host_txf_data), .txf_last(host_txf_last), .txf_flags(host_txf_flags),
        .rxf_valid(host_rxf_valid), .rxf_ready(host_rxf_ready), .rxf_data(host_rxf_data),
        .rxf_last(host_rxf_last), .rxf_cut(host_rxf_cut), .rxf_flags(host_rxf_flags),
        .rxf_order(host_rxf_order),
        .crc_budget(host_crc_budget), .drop_budget(host_drop_budget),
        .rx_crc_budget(32'd0), .rx_drop_budget(32'd0),
        .tx_hold(host_hold), .credit_hold(host_hold),
        .link_up(host_up), .up_count(host_ups), .down_count(host_downs), .dropped_frames(host_dropped));

    reg         command_push = 1'b0;
    reg  [7:0]  command_tag;
    reg         command_write;
    reg  [15:0] command_volume;
    reg  [31:0] command_lba;
    reg  [15:0] command_count;
    reg  [31:0] command_seed;
    reg         hold_push = 1'b0;
    reg  [7:0]  hold_tag;
    reg  [31:0] hold_ns;
    reg         behave_push = 1'b0;
    reg  [2:0]  behave_kind;
    reg  [7:0]  behave_tag;
    reg  [31:0] behave_count;
    reg  [31:0] behave_words;
    reg  [31:0] behave_ns;
    reg         core_lost = 1'b0;
    reg         drain_request = 1'b0;
    wire        drain_done;
    wire [31:0] host_frames;

    host_model u_host (
        .clk(host_word_clk), .log_fd(log_fd),
        .push(command_push), .push_tag(command_tag), .push_write(command_write),
        .push_volume(command_volume), .push_lba(command_lba), .push_count(command_count),
        .push_seed(command_seed),
        .hold(hold_push), .hold_tag(hold_tag), .hold_ns(hold_ns),
        .behave(behave_push), .behave_kind(behave_kind), .behave_tag(behave_tag),
        .behave_count(behave_count), .behave_words(behave_words), .behave_ns(behave_ns),
        .core_lost(core_lost), .link_downs(host_downs + host_disruptions),
        .drain(drain_request), .drained(drain_done),
        .txf_valid(host_txf_valid), .txf_ready(host_txf_ready), .txf_class(host_txf_class),
        .txf_data(host_txf_data), .txf_last(host_txf_last), .txf_flags(host_txf_flags),
        .rxf_valid(host_rxf_valid), .rxf_ready(host_rxf_ready), .rxf_data(host_rxf_data),
        .rxf_last(host_rxf_last), .rxf_cut(host_rxf_cut), .rxf_flags(host_rxf_flags),
        .rxf_order(host_rxf_order), .frames_received(host_frames));

    // ========================================================================
    // Media link partner
    // ========================================================================
    wire        media_word_clk, media_rx_word_clk;
    wire [31:0] media_tx_word, media_rx_word;
    wire        media_aligned, media_clock_lost, media_check, media_realign;
    wire        media_txf_valid, media_txf_ready, media_txf_last;
    wire [1:0]  media_txf_class;
    wire [31:0] media_txf_data;
    wire [7:0]  media_txf_flags;
    wire [2:0]  media_rxf_valid, media_rxf_ready, media_rxf_last, media_rxf_cut;
    wire [95:0] media_rxf_data, media_rxf_order;
    wire [23:0] media_rxf_flags;
    wire        media_up;
    wire [31:0] media_ups, media_downs, media_dropped;

    link_phy_partner_tx #(.NAME("media"), .SEED(23),
                          .SKEW_PS({16'd1300, 16'd2950, 16'd0, 16'd640,
                                    16'd2210, 16'd170, 16'd1750, 16'd980})) u_media_phy_tx (
        .tx_word(media_tx_word), .ppm(media_ppm), .clock_stop(media_stop),
        .word_clk(media_word_clk), .clk_pin(media_rx_clk), .data_pin(media_rx_data));

    link_phy_partner_rx #(.NAME("media")) u_media_phy_rx (
        .clk_pin(media_tx_clk), .data_pin(media_tx_data), .check_markers(media_check), .realign(media_realign),
        .word_clk(media_rx_word_clk), .word(media_rx_word), .aligned(media_aligned), .clock_lost(media_clock_lost));

    link_partner #(.NAME("media"), .NUM_TX_CLASSES(3), .NUM_RX_CLASSES(2),
                   .RX_CAP_0(16), .RX_CAP_1(72)) u_media_link (
        .tx_clk(media_word_clk), .tx_word(media_tx_word),
        .rx_clk(media_rx_word_clk), .rx_word(media_rx_word), .rx_aligned(media_aligned),
        .rx_clock_lost(media_clock_lost), .rx_check_markers(media_check), .rx_realign(media_realign),
        .txf_valid(media_txf_valid), .txf_ready(media_txf_ready), .txf_class(media_txf_class),
        .txf_data(media_txf_data), .txf_last(media_txf_last), .txf_flags(media_txf_flags),
        .rxf_valid(media_rxf_valid), .rxf_ready(media_rxf_ready), .rxf_data(media_rxf_data),
        .rxf_last(media_rxf_last), .rxf_cut(media_rxf_cut), .rxf_flags(media_rxf_flags),
        .rxf_order(media_rxf_order),
        .crc_budget(media_crc_budget), .drop_budget(media_drop_budget),
        .rx_crc_budget(32'd0), .rx_drop_budget(32'd0),
        .tx_hold(media_hold), .credit_hold(media_hold),
        .link_up(media_up), .up_count(media_ups), .down_count(media_downs), .dropped_frames(media_dropped));

    reg         latency_push = 1'b0;
    reg  [31:0] latency_lba;
    reg  [31:0] latency_ns;
    reg         drop_push = 1'b0;
    reg  [31:0] drop_lba;
    reg         dump_request = 1'b0;
    wire        dump_done;
    wire [31:0] media_frames;
    reg         bridge_hold_push = 1'b0;
    reg  [3:0]  bridge_hold_kind;
    reg  [31:0] bridge_hold_lba;
    reg  [31:0] bridge_hold_ns;

    bridge_model u_bridge (
        .clk(media_word_clk), .log_fd(log_fd),
        .push(latency_push), .push_lba(latency_lba), .push_delay_ns(latency_ns),
        .drop(drop_push), .drop_lba(drop_lba),
        .hold(bridge_hold_push), .hold_kind(bridge_hold_kind), .hold_lba(bridge_hold_lba),
        .hold_ns(bridge_hold_ns),
        .dump(dump_request), .dumped(dump_done),
        .txf_valid(media_txf_valid), .txf_ready(media_txf_ready), .txf_class(media_txf_class),
        .txf_data(media_txf_data), .txf_last(media_txf_last), .txf_flags(media_txf_flags),
        .rxf_valid(media_rxf_valid), .rxf_ready(media_rxf_ready), .rxf_data(media_rxf_data),
        .rxf_last(media_rxf_last), .rxf_cut(media_rxf_cut), .rxf_flags(media_rxf_flags),
        .rxf_order(media_rxf_order), .frames_received(media_frames));

    // ========================================================================
    // SRAM and management port
    // ========================================================================
    wire [31:0] sram_errors;
    reg         power_loss = 1'b0;

    sram_model u_sram (
        .sram_clk(sram_clk), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adv_ld(sram_adv_ld),
        .sram_bw_n(sram_bw_n), .power_loss(power_loss), .errors(sram_errors));

`ifdef RATE_PROBE
    rate_probe u_rate_probe ();
`endif

    reg         qspi_start = 1'b0;
    reg  [1:0]  qspi_kind;
    reg  [15:0] qspi_address;
    reg  [31:0] qspi_data;
    reg  [7:0]  qspi_cut;
    wire        qspi_done;
    wire [31:0] qspi_read_data;
    wire        qspi_read_unknown;

    qspi_master u_qspi (
        .start(qspi_start), .kind(qspi_kind), .address(qspi_address), .write_data(qspi_data),
        .cut_nibbles(qspi_cut), .done(qspi_done), .read_data(qspi_read_data),
        .read_unknown(qspi_read_unknown),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io));

    // ========================================================================
    // Partner stalls
    // ========================================================================
    // +host_stall and +media_stall give the percentage of 1 us windows in
    // which that partner sends no DATA block and freezes its credits.
    integer host_stall_percent  = 0;
    integer media_stall_percent = 0;
    reg [31:0] stall_random = 32'h57A1_1000;

    initial begin
        if ($value$plusargs("host_stall=%d", host_stall_percent)) ;
        if ($value$plusargs("media_stall=%d", media_stall_percent)) ;
        if (host_stall_percent > 0 || media_stall_percent > 0) begin
            forever begin
                #1000.0;
                stall_random = stall_random ^ (stall_random << 13);
                stall_random = stall_random ^ (stall_random >> 17);
                stall_random = stall_random ^ (stall_random << 5);
                host_hold  = (stall_random[15:0] % 100) < host_stall_percent;
                media_hold = (stall_random[31:16] % 100) < media_stall_percent;
            end
        end
    end

    // ========================================================================
    // Run limits
    // ========================================================================
    integer line_number   = 0;
    integer timeout_ns    = 50000000;
    integer stall_ns      = 2000000;
    reg     in_drain      = 1'b0;
    integer progress_mark = 0;
    real    progress_time = 0.0;
    integer progress_now;

    initial begin
        if ($value$plusargs("timeout_ns=%d", timeout_ns)) ;
        if ($value$plusargs("stall_ns=%d", stall_ns)) ;
        #(1.0 * timeout_ns);
        $display("%0d ns FAIL: run time-out after %0d ns at scenario line %0d", $time, timeout_ns, line_number);
        $fatal(1, "time-out");
    end

    // A drain that moves no frame on either link for stall_ns has hung, and
    // one that has not ended by the deadline of an HD line has failed
    always #1000.0 begin
        if (drain_deadline >= 0.0 && $realtime > drain_deadline)
            fail_run("the deadline of the HD line passed before its D or S line ended");
        progress_now = host_frames + media_frames + u_host_link.rx_blocks + u_media_link.rx_blocks;
        if (!in_drain || progress_now != progress_mark) begin
            progress_mark = progress_now;
            progress_time = $realtime;
        end else if ($realtime - progress_time > stall_ns) begin
            $display("%0d ns FAIL: no progress for %0d ns in the drain at scenario line %0d",
                     $time, stall_ns, line_number);
            $fatal(1, "no progress");
        end
    end

    // ========================================================================
    // Engine events for A lines, and window probes
    // ========================================================================
    // Event numbers: 0 record, 1 grant, 2 send, 3 lookup, 4 request, 5 encrypt,
    // 6 insert, 7 begun
    localparam EVENTS = 8;

    integer event_count [0:EVENTS-1];
    integer line_base   [0:EVENTS-1];
    integer last_base   [0:EVENTS-1];
    integer window_hits [0:EVENTS-1];
    integer e;

    initial
        for (e = 0; e < EVENTS; e = e + 1) begin
            event_count[e] = 0;
            line_base[e]   = 0;
            last_base[e]   = 0;
            window_hits[e] = 0;
        end

    // Each line's A counts from the start of the line before it
    task mark_line_start;
        begin
            for (e = 0; e < EVENTS; e = e + 1) begin
                last_base[e] = line_base[e];
                line_base[e] = event_count[e];
            end
        end
    endtask

`ifndef NETLIST_SIM
    // A record write is counted in the cycle that the SRAM takes its address,
    // and its word is printed two edges later, once the data has landed
    reg        record_taken  = 1'b0;
    reg        record_landed = 1'b0;
    reg [19:0] record_address;
    reg [19:0] record_landing;

    always @(negedge sram_clk) begin
        if (record_landed)
            $display("%0d ns probe: sweep record word %0d is %09h", $time, record_landing - 20'h40010,
                     u_sram.memory[record_landing]);
        record_landed  = record_taken;
        record_landing = record_address;
        record_taken   = 1'b0;
        if (u_sram.stage1_valid && u_sram.stage1_write &&
            u_sram.stage1_addr >= 20'h40010 && u_sram.stage1_addr < 20'h40018) begin
            event_count[0] = event_count[0] + 1;
            record_taken   = 1'b1;
            record_address = u_sram.stage1_addr;
            $display("%0d ns probe: sweep record word %0d written (record write %0d)", $time,
                     u_sram.stage1_addr - 20'h40010, event_count[0]);
        end
    end

    wire        probe_clk = u_dut.clk_core;
    integer     core_cycle = 0;
    integer     grant_cycle = -1000000;
    integer     send_cycle = -1000000;
    integer     lookup_cycle = -1000000;
    integer     lookups_open = 0;
    reg         send_accepted_was = 1'b0;
    reg         host_lost_was = 1'b0;
    reg         media_lost_was = 1'b0;
    integer     encrypt_wait = 0;
    integer     begun_wait = 0;
    reg         begun_was = 1'b0;
    reg         media_up_was = 1'b0;
    integer     request_cycle [0:31];
    reg         request_open  [0:31];
    reg         answer_seen   [0:31];
    integer     answer_gap_min = 1000000;
    integer     message_wait_max = 0;
    integer     answers_early = 0;
    integer     requests = 0;
    integer     gap;

    // A built WRITE_GRANT is held in the scheduler until its MESSAGE action
    // is applied, and it leaves only then.
    wire grant_held = u_dut.u_shell.u_scheduler.message_done && u_dut.u_shell.u_scheduler.hmsg_held &&
                      u_dut.u_shell.u_scheduler.hmsg_data[95:88] == 8'h11;

    // The media transport holds a beat of a sweep MEDIA_READ frame's first
    // block, not the block's last, while it reads the host class. The RX
    // FIFO reads a begun block to its end after a link loss. Only the sweep
    // class is watched, because after a loss the sweep reads again only once
    // the transport is idle, while a new host read's frame ends a drain of
    // the host class.
    wire begun_held = !u_dut.u_shell.u_media_transport.read_class &&
                      u_dut.u_shell.u_media_transport.read_valid[1] &&
                      u_dut.u_shell.u_media_transport.sweep_flags[0] &&
                      !u_dut.u_shell.u_media_transport.read_last[1];

    initial
        for (e = 0; e < 32; e = e + 1) begin
            request_open[e] = 1'b0;
            answer_seen[e]  = 1'b1;
        end

    always @(posedge probe_clk) begin
        core_cycle = core_cycle + 1;

        if (u_dut.u_shell.u_scheduler.hmsg_valid && u_dut.u_shell.u_scheduler.hmsg_ready &&
            u_dut.u_shell.u_scheduler.hmsg_data[95:88] == 8'h11) begin
            event_count[1] = event_count[1] + 1;
            grant_cycle = core_cycle;
        end
        if (u_dut.u_shell.u_scheduler.send_accepted && !send_accepted_was) begin
            event_count[2] = event_count[2] + 1;
            send_cycle = core_cycle;
        end
        send_accepted_was = u_dut.u_shell.u_scheduler.send_accepted;
        if (u_dut.u_shell.u_scheduler.lr_valid && u_dut.u_shell.u_scheduler.lr_ready &&
            !u_dut.u_shell.u_scheduler.lr_insert && lookups_open > 0)
            lookups_open = lookups_open - 1;
        if (u_dut.u_shell.u_scheduler.lk_valid && u_dut.u_shell.u_scheduler.lk_ready) begin
            event_count[3] = event_count[3] + 1;
            lookup_cycle = core_cycle;
            lookups_open = lookups_open + 1;
        end

        // READ_REQ against its MESSAGE action and the bridge's answer
        if (u_dut.u_shell.u_scheduler.mmsg_valid && u_dut.u_shell.u_scheduler.mmsg_ready &&
            u_dut.u_shell.u_scheduler.mmsg_data[95:88] == 8'h32) begin
            event_count[4] = event_count[4] + 1;
            requests = requests + 1;
            request_cycle[u_dut.u_shell.u_scheduler.mmsg_data[84:80]] = core_cycle;
            request_open[u_dut.u_shell.u_scheduler.mmsg_data[84:80]]  = 1'b1;
            answer_seen[u_dut.u_shell.u_scheduler.mmsg_data[84:80]]   = 1'b0;
        end
        if (u_dut.u_shell.u_scheduler.applying && u_dut.u_shell.u_scheduler.action == 4'd11 &&
            request_open[u_dut.u_shell.u_scheduler.act_tag]) begin
            request_open[u_dut.u_shell.u_scheduler.act_tag] = 1'b0;
            gap = core_cycle - request_cycle[u_dut.u_shell.u_scheduler.act_tag];
            if (gap > message_wait_max)
                message_wait_max = gap;
        end
        if (u_dut.u_shell.u_scheduler.control_head_valid &&
            !answer_seen[u_dut.u_shell.u_scheduler.control_head_tag]) begin
            answer_seen[u_dut.u_shell.u_scheduler.control_head_tag] = 1'b1;
            gap = core_cycle - request_cycle[u_dut.u_shell.u_scheduler.control_head_tag];
            if (gap < answer_gap_min)
                answer_gap_min = gap;
            if (request_open[u_dut.u_shell.u_scheduler.control_head_tag]) begin
                answers_early = answers_early + 1;
                $display("%0d ns probe: answer for tag %0h reached the scheduler %0d cycles after its READ_REQ, before the MESSAGE action",
                         $time, u_dut.u_shell.u_scheduler.control_head_tag, gap);
            end
        end

        // A sweep encrypt request counts once, when it has waited 32 cycles
        // without the scheduler taking it up, so a reset then still finds it
        // waiting when the link loss reaches the core.
        if (!u_dut.u_shell.u_scheduler.se_valid)
            encrypt_wait = 0;
        else if (u_dut.u_shell.u_scheduler.session_open && !u_dut.u_shell.u_scheduler.se_ready &&
                 !(u_dut.u_shell.u_scheduler.issue_sweep && u_dut.u_shell.u_scheduler.issue_state != 3'd0)) begin
            encrypt_wait = encrypt_wait + 1;
            if (encrypt_wait == 32)
                event_count[5] = event_count[5] + 1;
        end

        // A begun first block counts once, when it has waited 32 cycles
        if (!begun_held || !u_dut.u_shell.media_link_up) begin
            begun_wait = 0;
        end else begin
            begun_wait = begun_wait + 1;
            if (begun_wait == 32)
                event_count[7] = event_count[7] + 1;
        end

        // link losses against the last events, and the windows they hit
        if (u_dut.u_shell.host_link_lost && !host_lost_was) begin
            $display("%0d ns probe: host link lost %0d cycles after the last read send (send accepted %0b)",
                     $time, core_cycle - send_cycle, u_dut.u_shell.u_scheduler.send_accepted);
            if (u_dut.u_shell.u_scheduler.send_accepted)
                window_hits[2] = window_hits[2] + 1;
        end
        if (u_dut.u_shell.media_link_lost && !media_lost_was) begin
            $display("%0d ns probe: media link lost %0d cycles after the last WRITE_GRANT (grant held for its MESSAGE action %0b), %0d cycles after the last lookup, %0d lookups unanswered",
                     $time, core_cycle - grant_cycle, grant_held, core_cycle - lookup_cycle, lookups_open);
            if (grant_held)
                window_hits[1] = window_hits[1] + 1;
            if (lookups_open > 0)
                window_hits[3] = window_hits[3] + 1;
        end
        if (u_dut.u_shell.media_link_lost && !media_lost_was && u_dut.u_shell.u_scheduler.se_valid &&
            !u_dut.u_shell.u_scheduler.se_ready &&
            !(u_dut.u_shell.u_scheduler.issue_sweep && u_dut.u_shell.u_scheduler.issue_state != 3'd0)) begin
            $display("%0d ns probe: media link lost with the sweep encrypt request of slot %0d waiting",
                     $time, u_dut.u_shell.u_scheduler.se_slot);
            window_hits[5] = window_hits[5] + 1;
        end
        // The transport's inputs flush from the cycle the link leaves UP,
        // which can be before the loss pulse, so the wait is taken from the
        // last cycle with the link up.
        if (!u_dut.u_shell.media_link_up && media_up_was && begun_was) begin
            $display("%0d ns probe: media link lost with a begun first block of a sweep read frame waiting",
                     $time);
            window_hits[7] = window_hits[7] + 1;
        end
        media_up_was = u_dut.u_shell.media_link_up;
        begun_was    = begun_held;
        host_lost_was  = u_dut.u_shell.host_link_lost;
        media_lost_was = u_dut.u_shell.media_link_lost;
    end

    // Sweep lock inserts in the order of the engine's request port. An I line
    // arms the check that the first insert after its context next shows
    // running is one of that context; an insert of the same cycle as the rise
    // is not checked, because the engine planned it a cycle earlier.
    reg     order_armed   = 1'b0;
    reg     order_started = 1'b0;
    integer order_context = 0;
    integer order_line    = 0;

    always @(posedge probe_clk) begin
        if (u_dut.u_shell.u_sweep.insert_go) begin
            event_count[6] = event_count[6] + 1;
            $display("%0d ns probe: sweep insert of context %0d into stripe slot %0d, volume %0d, stripe %0h",
                     $time, u_dut.u_shell.u_sweep.plan_context, u_dut.u_shell.u_sweep.plan_stripe,
                     u_dut.u_shell.u_sweep.focus_volume, u_dut.u_shell.u_sweep.focus_next[31:3]);
            if (order_armed && order_started) begin
                if (u_dut.u_shell.u_sweep.plan_context != order_context)
                    fail_run($sformatf("insert order: the first sweep insert after the I line of scenario line %0d is of context %0d, not %0d",
                                       order_line, u_dut.u_shell.u_sweep.plan_context, order_context));
                $display("%0d ns probe: insert order of scenario line %0d met by context %0d", $time, order_line,
                         order_context);
                order_armed = 1'b0;
            end
        end
        if (order_armed && u_dut.u_shell.u_sweep.running[order_context])
            order_started = 1'b1;
    end

    // Stripe-slot return. An IR line arms, for its number of releases, the
    // check that a context which releases its only slot, with the other slot
    // held by the other context and its next stripe below the SWEEP_END that
    // the scenario wrote, makes the next insert. A release of the other
    // context in between voids that release. The owner and stripe of each
    // slot are taken from the inserts, so the check assumes no core reset,
    // halt or failure while it is armed.
    integer    return_left [0:1];
    integer    return_line [0:1];
    reg        return_open [0:1];
    reg        slot_taken  [0:1];
    integer    slot_owner  [0:1];
    reg [28:0] slot_number [0:1];
    reg [31:0] sweep_end_written [0:1];
    integer    return_slot;
    integer    return_owner;
    integer    return_c;

    initial
        for (return_c = 0; return_c < 2; return_c = return_c + 1) begin
            return_left[return_c]       = 0;
            return_open[return_c]       = 1'b0;
            slot_taken[return_c]        = 1'b0;
            sweep_end_written[return_c] = 32'd0;
        end

`ifndef NETLIST_SIM
    always @(posedge probe_clk) begin
        if (u_dut.u_shell.u_sweep.release_go) begin
            return_slot  = u_dut.u_shell.u_sweep.plan_stripe;
            return_owner = slot_owner[return_slot];
            slot_taken[return_slot] = 1'b0;
            for (return_c = 0; return_c < 2; return_c = return_c + 1)
                if (return_open[return_c]) begin
                    $display("%0d ns probe: slot return of scenario line %0d void, context %0d released first",
                             $time, return_line[return_c], return_owner);
                    return_open[return_c] = 1'b0;
                end
            if (return_left[return_owner] > 0 && slot_taken[!return_slot] && slot_owner[!return_slot] != return_owner &&
                u_dut.u_shell.u_sweep.running[return_owner] &&
                {slot_number[return_slot] + 29'd1, 3'd0} < sweep_end_written[return_owner])
                return_open[return_owner] = 1'b1;
        end
        if (u_dut.u_shell.u_sweep.insert_go) begin
            for (return_c = 0; return_c < 2; return_c = return_c + 1)
                if (return_open[return_c]) begin
                    if (u_dut.u_shell.u_sweep.plan_context != return_c)
                        fail_run($sformatf("slot return: context %0d released its only slot with stripes left and the next insert is of context %0d (IR of scenario line %0d)",
                                           return_c, u_dut.u_shell.u_sweep.plan_context, return_line[return_c]));
                    $display("%0d ns probe: slot return of scenario line %0d met by context %0d", $time,
                             return_line[return_c], return_c);
                    return_open[return_c] = 1'b0;
                    return_left[return_c] = return_left[return_c] - 1;
                end
            slot_taken[u_dut.u_shell.u_sweep.plan_stripe]  = 1'b1;
            slot_owner[u_dut.u_shell.u_sweep.plan_stripe]  = u_dut.u_shell.u_sweep.plan_context;
            slot_number[u_dut.u_shell.u_sweep.plan_stripe] = u_dut.u_shell.u_sweep.focus_next[31:3];
        end
    end
`endif

    // A write granted before a media link loss stays in the table until its
    // data has arrived or HOST_WRITE_LIMIT has passed, so no SESSION_OPEN may
    // reach the bridge before then while the host still holds that data. The
    // limit is taken from the scenario's own register writes, less 3 us
    // because the host sees the grant after the engine starts its timer.
    integer held_tag;

    always @(u_bridge.epoch)
        for (held_tag = 0; held_tag < 256; held_tag = held_tag + 1)
            if (u_host.held_sending[held_tag] &&
                (host_write_limit_us == 0 ||
                 $realtime - u_host.held_since[held_tag] < 1000.0 * host_write_limit_us - 3000.0))
                fail_run($sformatf("media session reopened %0d ns after the grant of held write tag %0h, whose data had not left the host",
                                   $rtoi($realtime - u_host.held_since[held_tag]), held_tag));

    final
        if (requests > 0)
            $display("probe: %0d READ_REQ, closest answer %0d cycles after its request, longest MESSAGE wait %0d cycles, %0d answers before their action",
                     requests, answer_gap_min, message_wait_max, answers_early);
`endif

    task await_event;
        input integer which;
        input integer count;
        input integer delay;
        begin
`ifdef NETLIST_SIM
            unparsed("A lines need the RTL");
`endif
            wait (event_count[which] - last_base[which] >= count);
            if (delay > 0)
                #(1.0 * delay);
        end
    endtask

    task check_windows;
        input integer which;
        input integer minimum;
        begin
`ifdef NETLIST_SIM
            unparsed("M lines need the RTL");
`endif
            // The token array is declared further down, and Icarus binds a memory
            // used before its declaration only through its full path.
            $display("%0d ns windows: %0d link losses in the %0s window, at least %0d asked", $time,
                     window_hits[which], tb_top.token[1], minimum);
            if (window_hits[which] < minimum)
                fail_run($sformatf("%0d link losses in the %0s window, fewer than the %0d the case needs",
                                   window_hits[which], tb_top.token[1], minimum));
        end
    endtask

    function integer event_number;
        input [8*40-1:0] name;
        begin
            case (name)
                "record":  event_number = 0;
                "grant":   event_number = 1;
                "send":    event_number = 2;
                "lookup":  event_number = 3;
                "request": event_number = 4;
                "encrypt": event_number = 5;
                "insert":  event_number = 6;
                "begun":   event_number = 7;
                default:   event_number = -1;
            endcase
        end
    endfunction

    // Bridge answers that a B line holds
    function integer bridge_hold_number;
        input [8*40-1:0] name;
        begin
            case (name)
                "ready":       bridge_hold_number = 0;
                "ack":         bridge_hold_number = 1;
                "sweep_ready": bridge_hold_number = 2;
                "sweep_ack":   bridge_hold_number = 3;
                "sweep_frame": bridge_hold_number = 4;
                "sweep_stale": bridge_hold_number = 5;
                "abort_ok":    bridge_hold_number = 6;
                default:       bridge_hold_number = -1;
            endcase
        end
    endfunction

    // Events whose window a link loss can hit
    function window_event;
        input [8*40-1:0] name;
        window_event = (name == "grant") || (name == "send") || (name == "lookup") || (name == "encrypt") ||
                       (name == "begun");
    endfunction

    // ========================================================================
    // Scenario tokens
    // ========================================================================
    localparam TOKENS = 8;

    reg [8*512-1:0] line_text;
    reg [8*40-1:0]  token [0:TOKENS-1];
    integer         tokens;
    integer         scenario_fd;
    integer         read_count;

    task split_line;
        integer position;
        integer in_token;
        reg [7:0] ch;
        begin
            tokens   = 0;
            in_token = 0;
            for (position = 0; position < TOKENS; position = position + 1)
                token[position] = 0;
            // $fgets leaves the text right-aligned, first character highest
            for (position = 511; position >= 0; position = position - 1) begin
                ch = line_text[8 * position +: 8];
                if (ch == "#")
                    position = -1;
                else if (ch == " " || ch == 8'd9 || ch == "\n" || ch == 8'd13 || ch == 8'd0) begin
                    if (in_token)
                        tokens = tokens + 1;
                    in_token = 0;
                end else begin
                    if (tokens >= TOKENS)
                        unparsed("too many fields");
                    token[tokens] = {token[tokens][8*39-1:0], ch};
                    in_token = 1;
                end
            end
            if (in_token)
                tokens = tokens + 1;
        end
    endtask

    task unparsed;
        input string reason;
        begin
            $display("FAIL: scenario line %0d: %0s (%0d fields: %0s %0s %0s %0s)", line_number, reason,
                     tokens, token[0], token[1], token[2], token[3]);
            $fatal(1, "unparsed scenario line");
        end
    endtask

    function integer digit_value;
        input [7:0] ch;
        input integer base;
        begin
            if (ch >= "0" && ch <= "9")
                digit_value = ch - "0";
            else if (base == 16 && ch >= "a" && ch <= "f")
                digit_value = ch - "a" + 10;
            else if (base == 16 && ch >= "A" && ch <= "F")
                digit_value = ch - "A" + 10;
            else
                digit_value = -1;
        end
    endfunction

    // number in token index, base 10 or 16, negative allowed when signed_ok
    function [63:0] number;
        input integer index;
        input integer base;
        input integer signed_ok;
        integer position;
        integer value;
        integer started;
        reg     negative;
        reg [7:0] ch;
        reg [63:0] result;
        begin
            result   = 64'd0;
            started  = 0;
            negative = 1'b0;
            if (index >= tokens)
                $fatal(1, "FAIL: scenario line %0d: missing field", line_number);
            for (position = 39; position >= 0; position = position - 1) begin
                ch = token[index][8 * position +: 8];
                if (ch != 8'd0) begin
                    if (!started && ch == "-" && signed_ok) begin
                        negative = 1'b1;
                    end else begin
                        value = digit_value(ch, base);
                        if (value < 0)
                            $fatal(1, "FAIL: scenario line %0d: bad number in field %0d", line_number, index);
                        result  = result * base + value;
                        started = 1;
                    end
                end
            end
            if (!started)
                $fatal(1, "FAIL: scenario line %0d: bad number in field %0d", line_number, index);
            number = negative ? -result : result;
        end
    endfunction

    // ========================================================================
    // Transmit pins in reset
    // ========================================================================
    // From TX_QUIET_NS after a TX domain's reset asserts until it ends, the
    // forwarded clock and lanes of that link must stay low. The delay leaves
    // the reset synchronizer and the gearing a few word clocks to empty.
    localparam real TX_QUIET_NS = 100.0;

    reg host_tx_quiet  = 1'b0;
    reg media_tx_quiet = 1'b0;

    always @(host_tx_clk or host_tx_data or posedge host_tx_quiet)
        if (host_tx_quiet && {host_tx_clk, host_tx_data} !== 9'd0)
            fail_run($sformatf("host TX in reset, forwarded clock %b and lanes %h not held low",
                               host_tx_clk, host_tx_data));

    always @(media_tx_clk or media_tx_data or posedge media_tx_quiet)
        if (media_tx_quiet && {media_tx_clk, media_tx_data} !== 9'd0)
            fail_run($sformatf("media TX in reset, forwarded clock %b and lanes %h not held low",
                               media_tx_clk, media_tx_data));

    // Wait out a reset, with the check of each TX domain that it holds armed
    task hold_tx_quiet;
        input integer duration;
        input         host;
        input         media;
        begin
            if (duration > TX_QUIET_NS) begin
                #(TX_QUIET_NS);
                host_tx_quiet  = host;
                media_tx_quiet = media;
                #(duration - TX_QUIET_NS);
                host_tx_quiet  = 1'b0;
                media_tx_quiet = 1'b0;
            end else begin
                #(1.0 * duration);
            end
        end
    endtask

    // ========================================================================
    // Media session restarts for RC lines
    // ========================================================================
    // A SESSION_OPEN is a restart when the media link has not come up again
    // since the SESSION_OPEN before it.
    integer    restarts         = 0;
    integer    restart_ups      = 0;
    integer    restart_mark     = 0;
    integer    restart_sum_mark = 0;
    integer    restart_sum;
    reg        restart_reset    = 1'b0;
    reg [1:0]  restart_read     = 2'b00;
    reg [31:0] restart_media_timeouts;
    reg [31:0] restart_sweep_timeouts;

    always @(u_bridge.sessions) begin
        if (u_bridge.sessions > 1 && media_ups == restart_ups)
            restarts = restarts + 1;
        restart_ups = media_ups;
    end

    // The last reads of MEDIA_TIMEOUTS and SWEEP_TIMEOUTS since the last RC
    // line must count the restarts since then once each, in any field.
    task check_restarts;
        input integer expected;
        begin
            if (restart_reset)
                fail_run("restart count after a core or board reset, which clears the counters");
            if (restart_read != 2'b11)
                fail_run($sformatf("restart count without %0s since the last RC line",
                                   (restart_read == 2'b00) ? "reads of MEDIA_TIMEOUTS and SWEEP_TIMEOUTS" :
                                   (restart_read[0] ? "a read of SWEEP_TIMEOUTS" : "a read of MEDIA_TIMEOUTS")));
            restart_sum = restart_media_timeouts[15:0] + restart_media_timeouts[31:16] +
                          restart_sweep_timeouts[31:16];
            $display("%0d ns restarts: %0d seen by the bridge, %0d asked, timeout fields up by %0d (MEDIA_TIMEOUTS %08h, SWEEP_TIMEOUTS %08h)",
                     $time, restarts - restart_mark, expected, restart_sum - restart_sum_mark,
                     restart_media_timeouts, restart_sweep_timeouts);
            if (restarts - restart_mark != expected)
                fail_run($sformatf("restart count: the bridge saw %0d media session restarts since the last RC line, the case needs %0d",
                                   restarts - restart_mark, expected));
            if (restart_sum - restart_sum_mark != expected)
                fail_run($sformatf("restart count: MEDIA_TIMEOUTS[15:0] + MEDIA_TIMEOUTS[31:16] + SWEEP_TIMEOUTS[31:16] rose by %0d for %0d restarts (MEDIA_TIMEOUTS %08h, SWEEP_TIMEOUTS %08h)",
                                   restart_sum - restart_sum_mark, expected, restart_media_timeouts,
                                   restart_sweep_timeouts));
            restart_mark     = restarts;
            restart_sum_mark = restart_sum;
            restart_read     = 2'b00;
        end
    endtask

    // ========================================================================
    // Scenario actions
    // ========================================================================
    task qspi_access;
        input [1:0]  kind;
        input [15:0] address;
        input [31:0] data;
        input [7:0]  cut;
        begin
            qspi_kind    = kind;
            qspi_address = address;
            qspi_data    = data;
            qspi_cut     = cut;
            qspi_start   = ~qspi_start;
            wait (qspi_done == qspi_start);
        end
    endtask

    task hold_reset;
        input integer duration;
        begin
            if (token[1] == "board" || token[1] == "power") begin
                rst_n = 1'b0;
                core_lost = ~core_lost;
                restart_reset = 1'b1;
                host_write_limit_us = 1000;
                power_loss = (token[1] == "power");
                hold_tx_quiet(duration, 1'b1, 1'b1);
                rst_n = 1'b1;
                power_loss = 1'b0;
            end else if (token[1] == "core") begin
                force u_dut.u_clock_reset.arst_core_n = 1'b0;
                core_lost = ~core_lost;
                restart_reset = 1'b1;
                host_write_limit_us = 1000;
                #(1.0 * duration);
                release u_dut.u_clock_reset.arst_core_n;
            end else if (token[1] == "sram") begin
                force u_dut.u_clock_reset.arst_sram_n = 1'b0;
                #(1.0 * duration);
                release u_dut.u_clock_reset.arst_sram_n;
            end else if (token[1] == "host_rx") begin
                host_disruptions = host_disruptions + 1;
                force u_dut.u_clock_reset.arst_host_rx_n = 1'b0;
                #(1.0 * duration);
                release u_dut.u_clock_reset.arst_host_rx_n;
            end else if (token[1] == "host_tx") begin
                host_disruptions = host_disruptions + 1;
                force u_dut.u_clock_reset.arst_host_tx_n = 1'b0;
                hold_tx_quiet(duration, 1'b1, 1'b0);
                release u_dut.u_clock_reset.arst_host_tx_n;
            end else if (token[1] == "media_rx") begin
                force u_dut.u_clock_reset.arst_media_rx_n = 1'b0;
                #(1.0 * duration);
                release u_dut.u_clock_reset.arst_media_rx_n;
            end else if (token[1] == "media_tx") begin
                force u_dut.u_clock_reset.arst_media_tx_n = 1'b0;
                hold_tx_quiet(duration, 1'b0, 1'b1);
                release u_dut.u_clock_reset.arst_media_tx_n;
            end else if (token[1] == "qspi") begin
                force u_dut.u_clock_reset.arst_qspi_n = 1'b0;
                #(1.0 * duration);
                release u_dut.u_clock_reset.arst_qspi_n;
            end else begin
                unparsed("unknown reset domain");
            end
        end
    endtask

    // Drain: the host's commands, then each sweep context idle or halted
    reg [31:0] sweep_status;
    integer    sweep_context;

    task drain_all;
        begin
            in_drain      = 1'b1;
            drain_request = ~drain_request;
            wait (drain_done == drain_request);
            for (sweep_context = 0; sweep_context < 2; sweep_context = sweep_context + 1) begin
                sweep_status = 32'h1;
                while (sweep_status[0] && !sweep_status[1]) begin
                    qspi_access(2'd1, 16'h020C + 16'h0020 * sweep_context, 32'd0, 8'd0);
                    if (qspi_read_unknown)
                        fail_run("SWEEP_STATUS read returned unknown bits in a drain");
                    sweep_status = qspi_read_data;
                    if (sweep_status[0] && !sweep_status[1])
                        #2000.0;
                end
            end
            in_drain = 1'b0;
            if (drain_deadline >= 0.0) begin
                $display("%0d ns drain ended %0d ns ahead of its HD deadline", $time,
                         $rtoi(drain_deadline - $realtime));
                drain_deadline = -1.0;
            end
        end
    endtask

    // One context idle, halted or done, with no wait for host commands
    task wait_context;
        input integer which;
        begin
            sweep_status = 32'h1;
            while (sweep_status[0] && !sweep_status[1]) begin
                qspi_access(2'd1, 16'h020C + 16'h0020 * which, 32'd0, 8'd0);
                if (qspi_read_unknown)
                    fail_run("SWEEP_STATUS read returned unknown bits in an S line");
                sweep_status = qspi_read_data;
                if (sweep_status[0] && !sweep_status[1])
                    #2000.0;
            end
            if (drain_deadline >= 0.0) begin
                $display("%0d ns context %0d stopped %0d ns ahead of its HD deadline", $time, which,
                         $rtoi(drain_deadline - $realtime));
                drain_deadline = -1.0;
            end
        end
    endtask

    function [31:0] known_bits;
        input [31:0] bits;
        integer b;
        begin
            for (b = 0; b < 32; b = b + 1)
                known_bits[b] = (bits[b] === 1'b1);
        end
    endfunction

    task fail_run;
        input string reason;
        begin
            $display("%0d ns FAIL: scenario line %0d: %0s", $time, line_number, reason);
            $fatal(1, "run failed");
        end
    endtask

    reg [63:0] value;
    reg [31:0] register_unknowns = 0;
    reg [63:0] scenario_origin = 0;
    integer    ready_wait;
    integer    ready_limit_ns = 4000000;

    // A dry run parses every line and checks its fields, but waits for
    // nothing and drives nothing
    reg dry_run = 1'b0;

    task run_line;
        begin
            if (dry_run)
                check_line;
            else
                dispatch_line;
        end
    endtask

    task check_line;
        begin
            case (token[0])
                "T", "D": value = (tokens > 1) ? number(1, 10, 0) : 0;
                "W":      value = number(1, 16, 0) + number(2, 16, 0);
                "R":      value = number(1, 16, 0) + number(2, 16, 0) + number(3, 16, 0);
                "K":      value = number(1, 16, 0) + number(2, 16, 0) + number(3, 10, 0);
                "C":      value = number(1, 16, 0) + number(3, 16, 0) + number(4, 16, 0) + number(5, 10, 0) + number(6, 16, 0);
                "E", "X", "L", "P": value = number(tokens - 1, 10, 1);
                "G":      value = number(1, 16, 0) + number(2, 10, 0);
                "F":      value = number(1, 16, 0);
                "H":      value = number(1, 16, 0) + number(2, 10, 0);
                "A":      value = number(2, 10, 0) + number(3, 10, 0);
                "B":      value = number(2, 16, 0) + number(3, 10, 0);
                "HW":     value = number(1, 16, 0) + number(2, 10, 0) + number(3, 10, 0) + number(4, 10, 0);
                "HS":     value = number(1, 16, 0);
                "HC", "HD": value = number(1, 10, 0);
                "HR":     value = number(1, 16, 0) + number(2, 10, 0) + number(3, 10, 0);
                "HA", "HL": value = number(1, 16, 0) + number(2, 10, 0) + number(3, 10, 0);
                "HM":     value = number(1, 16, 0);
                "BS":     value = number(1, 16, 0) + number(2, 10, 0);
                "S", "I": value = number(1, 10, 0);
                "IR":     value = number(1, 10, 0) + number(2, 10, 0);
                "M":      value = number(2, 10, 0);
                "RC":     value = number(1, 10, 0);
                default:  unparsed("unknown event");
            endcase
            if ((token[0] == "T" && tokens != 2) || (token[0] == "W" && tokens != 3) ||
                (token[0] == "R" && tokens != 4) || (token[0] == "K" && tokens != 4) ||
                (token[0] == "C" && tokens != 7) || (token[0] == "E" && tokens != 4) ||
                (token[0] == "X" && tokens != 3) || (token[0] == "L" && tokens != 3) ||
                (token[0] == "P" && tokens != 3) || (token[0] == "G" && tokens != 3) ||
                (token[0] == "D" && tokens != 1) || (token[0] == "F" && tokens != 2) ||
                (token[0] == "H" && tokens != 3) || (token[0] == "A" && tokens != 4) ||
                (token[0] == "B" && tokens != 4) ||
                (token[0] == "HW" && tokens != 5) || (token[0] == "HS" && tokens != 2) ||
                (token[0] == "HC" && tokens != 2) || (token[0] == "HR" && tokens != 4) ||
                (token[0] == "HD" && tokens != 2) ||
                (token[0] == "HA" && tokens != 4) || (token[0] == "HL" && tokens != 4) ||
                (token[0] == "HM" && tokens != 2) || (token[0] == "BS" && tokens != 3) ||
                (token[0] == "S" && tokens != 2) || (token[0] == "I" && tokens != 2) ||
                (token[0] == "IR" && tokens != 3) || (token[0] == "RC" && tokens != 2) ||
                (token[0] == "M" && tokens != 3))
                unparsed("wrong number of fields");
            if ((token[0] == "S" || token[0] == "I") && value > 1)
                unparsed("S and I name context 0 or 1");
            if (token[0] == "IR" && number(1, 10, 0) > 1)
                unparsed("IR names context 0 or 1");
            if (token[0] == "RC" && value < 1)
                unparsed("RC checks at least one restart");
            if (token[0] == "A" && event_number(token[1]) < 0)
                unparsed("unknown engine event");
            if (token[0] == "B" && bridge_hold_number(token[1]) < 0)
                unparsed("unknown bridge answer");
            if (token[0] == "M" && !window_event(token[1]))
                unparsed("no window for that event");
            if (token[0] == "C" && token[2] != "R" && token[2] != "W")
                unparsed("C needs R or W");
            if (token[0] == "E" && !((token[1] == "host" || token[1] == "media") &&
                                     (token[2] == "crc" || token[2] == "drop")))
                unparsed("E needs host or media, then crc or drop");
            if ((token[0] == "L" || token[0] == "P") && token[1] != "host" && token[1] != "media")
                unparsed("link must be host or media");
            if (token[0] == "X" && token[1] != "core" && token[1] != "sram" && token[1] != "host_rx" &&
                token[1] != "host_tx" && token[1] != "media_rx" && token[1] != "media_tx" &&
                token[1] != "qspi" && token[1] != "board" && token[1] != "power")
                unparsed("unknown reset domain");
        end
    endtask

    task dispatch_line;
        begin
            case (token[0])
                "T": begin
                    if (tokens != 2) unparsed("T takes 1 field");
                    value = number(1, 10, 0) + scenario_origin;
                    if (value > $time)
                        #(1.0 * (value - $time));
                end
                "W": begin
                    if (tokens != 3) unparsed("W takes 2 fields");
                    qspi_access(2'd0, number(1, 16, 0), number(2, 16, 0), 8'd8);
`ifndef NETLIST_SIM
                    if (number(1, 16, 0) == 16'h0204 || number(1, 16, 0) == 16'h0224)
                        sweep_end_written[number(1, 16, 0) == 16'h0224] = number(2, 16, 0);
`endif
                    if (number(1, 16, 0) == 16'h0140)
                        host_write_limit_us = number(2, 16, 0) & 32'hFFFF;
                end
                "R": begin
                    if (tokens != 4) unparsed("R takes 3 fields");
                    // expect and mask are the model's to check, and are
                    // parsed here only to reject a malformed line
                    value = number(2, 16, 0) | number(3, 16, 0);
                    qspi_access(2'd1, number(1, 16, 0), 32'd0, 8'd0);
                    // Unknown bits are logged as 0 so the log stays readable,
                    // and they fail the run at its end
                    if (qspi_read_unknown) begin
                        register_unknowns = register_unknowns + 1;
                        $display("%0d ns ERROR: register %0h read returned unknown bits %h",
                                 $time, qspi_address, qspi_read_data);
                    end
                    $fdisplay(log_fd, "REG %0d %0h %08h", $time, qspi_address, known_bits(qspi_read_data));
                    if (number(1, 16, 0) == 16'h0154) begin
                        restart_media_timeouts = qspi_read_data;
                        restart_read[0]        = !qspi_read_unknown;
                    end
                    if (number(1, 16, 0) == 16'h0248) begin
                        restart_sweep_timeouts = qspi_read_data;
                        restart_read[1]        = !qspi_read_unknown;
                    end
                end
                "K": begin
                    if (tokens != 4) unparsed("K takes 3 fields");
                    value = number(3, 10, 0);
                    if (value > 8) unparsed("K cuts after at most 8 nibbles");
                    qspi_access((value == 8) ? 2'd0 : 2'd2, number(1, 16, 0), number(2, 16, 0), value);
                end
                "C": begin
                    if (tokens != 7) unparsed("C takes 6 fields");
                    if (token[2] != "R" && token[2] != "W") unparsed("C needs R or W");
                    command_tag    = number(1, 16, 0);
                    command_write  = (token[2] == "W");
                    command_volume = number(3, 16, 0);
                    command_lba    = number(4, 16, 0);
                    value          = number(5, 10, 0);
                    if (value < 1 || value > 256) unparsed("C count out of range");
                    wait (u_host.room);
                    command_count  = value;
                    command_seed   = number(6, 16, 0);
                    command_push   = ~command_push;
                    // one command per time step, because the host model wakes on
                    // a change of command_push
                    #1;
                end
                "E": begin
                    if (tokens != 4) unparsed("E takes 3 fields");
                    value = number(3, 10, 0);
                    if (token[1] == "host" && token[2] == "crc")
                        host_crc_budget = host_crc_budget + value;
                    else if (token[1] == "host" && token[2] == "drop")
                        host_drop_budget = host_drop_budget + value;
                    else if (token[1] == "media" && token[2] == "crc")
                        media_crc_budget = media_crc_budget + value;
                    else if (token[1] == "media" && token[2] == "drop")
                        media_drop_budget = media_drop_budget + value;
                    else
                        unparsed("E needs host or media, then crc or drop");
                end
                "X": begin
                    if (tokens != 3) unparsed("X takes 2 fields");
                    $display("%0d ns scenario: %0s reset for %0d ns", $time, token[1], number(2, 10, 0));
                    hold_reset(number(2, 10, 0));
                end
                "L": begin
                    if (tokens != 3) unparsed("L takes 2 fields");
                    value = number(2, 10, 0);
                    if (token[1] == "host") begin
                        host_disruptions = host_disruptions + 1;
                        host_stop = 1'b1;
                        #(1.0 * value);
                        host_stop = 1'b0;
                    end else if (token[1] == "media") begin
                        media_stop = 1'b1;
                        #(1.0 * value);
                        media_stop = 1'b0;
                    end else begin
                        unparsed("L needs host or media");
                    end
                end
                "P": begin
                    if (tokens != 3) unparsed("P takes 2 fields");
                    value = number(2, 10, 1);
                    if (token[1] == "host")
                        host_ppm = value;
                    else if (token[1] == "media")
                        media_ppm = value;
                    else
                        unparsed("P needs host or media");
                end
                "G": begin
                    if (tokens != 3) unparsed("G takes 2 fields");
                    latency_lba  = number(1, 16, 0);
                    latency_ns   = number(2, 10, 0);
                    latency_push = ~latency_push;
                    #1;
                end
                "D": begin
                    if (tokens != 1) unparsed("D takes no field");
                    drain_all;
                end
                "F": begin
                    if (tokens != 2) unparsed("F takes 1 field");
                    drop_lba  = number(1, 16, 0);
                    drop_push = ~drop_push;
                    #1;
                end
                "H": begin
                    if (tokens != 3) unparsed("H takes 2 fields");
                    value = number(1, 16, 0);
                    if (value > 255) unparsed("H tag out of range");
                    hold_tag  = value;
                    hold_ns   = number(2, 10, 0);
                    hold_push = ~hold_push;
                    #1;
                end
                "B": begin
                    if (tokens != 4) unparsed("B takes 3 fields");
                    if (bridge_hold_number(token[1]) < 0) unparsed("unknown bridge answer");
                    bridge_hold_kind = bridge_hold_number(token[1]);
                    bridge_hold_lba  = number(2, 16, 0);
                    bridge_hold_ns   = number(3, 10, 0);
                    bridge_hold_push = ~bridge_hold_push;
                    #1;
                end
                "HW", "HS", "HC", "HR": begin
                    if (token[0] == "HW" && tokens != 5) unparsed("HW takes 4 fields");
                    if (token[0] == "HS" && tokens != 2) unparsed("HS takes 1 field");
                    if (token[0] == "HC" && tokens != 2) unparsed("HC takes 1 field");
                    if (token[0] == "HR" && tokens != 4) unparsed("HR takes 3 fields");
                    behave_tag   = 8'd0;
                    behave_count = 0;
                    behave_words = 0;
                    behave_ns    = 0;
                    if (token[0] == "HW") begin
                        behave_kind  = 3'd1;
                        behave_tag   = number(1, 16, 0);
                        behave_count = number(2, 10, 0);
                        behave_words = number(3, 10, 0);
                        behave_ns    = number(4, 10, 0);
                        if (behave_count > 8 || behave_words > 1027) unparsed("HW stops outside a write");
                    end else if (token[0] == "HS") begin
                        behave_kind = 3'd2;
                        behave_tag  = number(1, 16, 0);
                    end else if (token[0] == "HC") begin
                        behave_kind = 3'd3;
                        behave_ns   = number(1, 10, 0);
                    end else begin
                        behave_kind  = 3'd4;
                        behave_tag   = number(1, 16, 0);
                        behave_count = number(2, 10, 0);
                        behave_ns    = number(3, 10, 0);
                        if (behave_count < 1 || behave_count > 35) unparsed("HR stops inside the first frame");
                    end
                    behave_push = ~behave_push;
                    #1;
                end
                "HA", "HL", "HM": begin
                    if (token[0] == "HA" && tokens != 4) unparsed("HA takes 3 fields");
                    if (token[0] == "HL" && tokens != 4) unparsed("HL takes 3 fields");
                    if (token[0] == "HM" && tokens != 2) unparsed("HM takes 1 field");
                    behave_tag   = number(1, 16, 0);
                    behave_count = 0;
                    behave_words = 0;
                    behave_ns    = 0;
                    if (token[0] == "HA") begin
                        behave_kind  = 3'd5;
                        behave_count = number(2, 10, 0);
                        behave_ns    = number(3, 10, 0);
                        if (behave_count > 7) unparsed("HA names a frame outside a write");
                    end else if (token[0] == "HL") begin
                        behave_kind  = 3'd6;
                        behave_count = number(2, 10, 0);
                        behave_words = number(3, 10, 0);
                        if (behave_count > 7) unparsed("HL names a frame outside a write");
                        if (behave_words < 37 || behave_words > 64) unparsed("HL sends 37 to 64 blocks");
                    end else begin
                        behave_kind = 3'd7;
                    end
                    behave_push = ~behave_push;
                    #1;
                end
                "BS": begin
                    if (tokens != 3) unparsed("BS takes 2 fields");
                    value = number(2, 10, 0);
                    if (value < 1 || value > 64) unparsed("BS sends 1 to 64 blocks");
                    // The frame goes through the hold port as its own kind.
                    bridge_hold_kind = 4'd7;
                    bridge_hold_lba  = number(1, 16, 0);
                    bridge_hold_ns   = value;
                    bridge_hold_push = ~bridge_hold_push;
                    #1;
                end
                "HD": begin
                    if (tokens != 2) unparsed("HD takes 1 field");
                    drain_deadline = $realtime + number(1, 10, 0);
                end
                "S": begin
                    if (tokens != 2) unparsed("S takes 1 field");
                    value = number(1, 10, 0);
                    if (value > 1) unparsed("S names context 0 or 1");
                    wait_context(value);
                end
                "I": begin
                    if (tokens != 2) unparsed("I takes 1 field");
                    value = number(1, 10, 0);
                    if (value > 1) unparsed("I names context 0 or 1");
`ifdef NETLIST_SIM
                    unparsed("I lines need the RTL");
`else
                    if (order_armed) unparsed("I armed again before a sweep insert met the last one");
                    order_context = value;
                    order_line    = line_number;
                    order_started = 1'b0;
                    order_armed   = 1'b1;
`endif
                end
                "IR": begin
                    if (tokens != 3) unparsed("IR takes 2 fields");
                    value = number(1, 10, 0);
                    if (value > 1) unparsed("IR names context 0 or 1");
`ifdef NETLIST_SIM
                    unparsed("IR lines need the RTL");
`else
                    if (return_left[value] > 0) unparsed("IR armed again before its releases were checked");
                    return_line[value] = line_number;
                    return_left[value] = number(2, 10, 0);
`endif
                end
                "A": begin
                    if (tokens != 4) unparsed("A takes 3 fields");
                    if (event_number(token[1]) < 0) unparsed("unknown engine event");
                    await_event(event_number(token[1]), number(2, 10, 0), number(3, 10, 0));
                end
                "RC": begin
                    if (tokens != 2) unparsed("RC takes 1 field");
                    value = number(1, 10, 0);
                    if (value < 1) unparsed("RC checks at least one restart");
                    check_restarts(value);
                end
                "M": begin
                    if (tokens != 3) unparsed("M takes 2 fields");
                    if (!window_event(token[1])) unparsed("no window for that event");
                    check_windows(event_number(token[1]), number(2, 10, 0));
                end
                default:
                    unparsed("unknown event");
            endcase
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    reg [8*256-1:0] scenario_path;
    reg [8*256-1:0] log_path;
    integer         board_reset_ns = 200;
    reg             warm_start = 1'b0;

    initial begin
        line_number = 0;
        if (!$value$plusargs("scenario=%s", scenario_path))
            $fatal(1, "FAIL: +scenario=<file> is required");
        if ($test$plusargs("dry_run"))
            dry_run = 1'b1;
        if (!$value$plusargs("log=%s", log_path))
            $fatal(1, "FAIL: +log=<file> is required");
        scenario_fd = $fopen(scenario_path, "r");
        if (scenario_fd == 0)
            $fatal(1, "FAIL: cannot open scenario %0s", scenario_path);
        log_fd = $fopen(log_path, "w");
        if (log_fd == 0)
            $fatal(1, "FAIL: cannot open log %0s", log_path);

        // warm start
        // With +warm_start the SRAM model holds a cleared lock table, and the
        // client skips the clear that follows the power-up reset, as after a
        // core reset. The clear takes 1.75 ms of the whole design's time,
        // which was most of the simulation time of a short case.
        warm_start = $test$plusargs("warm_start") && !$test$plusargs("cold_start");
`ifndef NETLIST_SIM
        if (warm_start)
            force u_dut.u_shell.u_lock_client.clear_needed = 1'b0;
`endif
        hold_tx_quiet(board_reset_ns, 1'b1, 1'b1);
        rst_n = 1'b1;
`ifndef NETLIST_SIM
        if (warm_start) begin
            #1000;
            release u_dut.u_shell.u_lock_client.clear_needed;
        end
`endif

        // Scenario times count from the moment the engine is ready (both
        // links up, media session open, SRAM client ready), because link
        // training and the lock-table clear after a board reset take about
        // 2 ms of simulated time that no scenario should have to know.
        if (!dry_run) begin
            ready_wait = 0;
            while (u_dut.u_shell.link_state !== 4'hF && ready_wait < ready_limit_ns) begin
                #1000;
                ready_wait = ready_wait + 1000;
            end
            if (u_dut.u_shell.link_state !== 4'hF)
                $fatal(1, "FAIL: engine not ready after %0d ns (link state %b)", ready_limit_ns,
                       u_dut.u_shell.link_state);
            scenario_origin = $time;
            $display("%0d ns engine ready, scenario starts", $time);
            $fdisplay(log_fd, "START %0d", $time);
        end

        while (!$feof(scenario_fd)) begin
            line_text  = 0;
            read_count = $fgets(line_text, scenario_fd);
            if (read_count > 0) begin
                line_number = line_number + 1;
                if (read_count >= 511)
                    unparsed("line longer than 510 characters");
                split_line;
                if (tokens > 0) begin
                    mark_line_start;
                    run_line;
                end
            end
        end
        $fclose(scenario_fd);

        if (dry_run) begin
            $fclose(log_fd);
            $display("PASS: %0d scenario lines parsed", line_number);
        end else begin
            $fdisplay(log_fd, "END %0d", $time);
            dump_request = ~dump_request;
            wait (dump_done == dump_request);
            $fclose(log_fd);

            $display("%0d ns scenario done: host link up %0d times, media link up %0d times", $time, host_ups, media_ups);
            $display("    host partner: %0d blocks in, %0d CRC errors, %0d replays, %0d time-outs, %0d frames dropped",
                     u_host_link.rx_blocks, u_host_link.rx_crc_errors, u_host_link.replays, u_host_link.timeouts,
                     host_dropped);
            $display("    media partner: %0d blocks in, %0d CRC errors, %0d replays, %0d time-outs, %0d frames dropped",
                     u_media_link.rx_blocks, u_media_link.rx_crc_errors, u_media_link.replays, u_media_link.timeouts,
                     media_dropped);
`ifndef NETLIST_SIM
            if (order_armed)
                $fatal(1, "FAIL: insert order: no sweep insert followed the I line of scenario line %0d", order_line);
            for (return_c = 0; return_c < 2; return_c = return_c + 1)
                if (return_left[return_c] > 0)
                    $fatal(1, "FAIL: slot return: %0d releases of the IR line of scenario line %0d were not checked",
                           return_left[return_c], return_line[return_c]);
`endif
            if (sram_errors != 0 || register_unknowns != 0)
                $fatal(1, "FAIL: %0d SRAM interface errors, %0d register reads with unknown bits",
                       sram_errors, register_unknowns);
            $display("PASS: scenario ran to its end, log written to %0s", log_path);
        end
        $finish;
    end

endmodule

`ifdef RATE_PROBE
`include "tb/rate_probe.v"
`endif
