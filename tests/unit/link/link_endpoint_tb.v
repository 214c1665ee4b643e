// ============================================================================
// link_endpoint_tb.v : link endpoint against the partner model
// ============================================================================
`timescale 1ns/1ps

// One endpoint with its partner, core traffic and checks. Two of these run
// side by side, in the host and media class configurations.
module link_endpoint_bench #(
    parameter NAME           = "host",
    parameter NUM_RX_CLASSES = 2,
    parameter NUM_TX_CLASSES = 2,
    parameter RX_CAP_0       = 16,
    parameter RX_CAP_1       = 72,
    parameter RX_CAP_2       = 16,
    parameter SEED           = 1
) (
    input  wire        clk_core,
    input  wire        tx_eclk,
    input  wire        arst_rx_n,
    input  wire        arst_tx_n,
    input  wire        arst_core_n,
    input  wire        traffic,
    input  wire signed [31:0] ppm,
    input  wire        clock_stop,
    input  wire [31:0] crc_budget,
    input  wire [31:0] drop_budget,
    input  wire [31:0] rx_crc_budget,
    input  wire [31:0] rx_drop_budget,
    input  wire        credit_hold,
    input  wire [7:0]  partner_stall,
    input  wire [7:0]  core_stall,
    input  wire [31:0] reset_events,

    output wire        endpoint_up,
    output wire        partner_up,
    output reg  [31:0] lost_pulses,
    output reg  [31:0] crc_events,
    output reg  [31:0] replay_events,
    output reg  [31:0] sync_events,
    output reg  [31:0] nak_events,
    output wire [31:0] to_partner_checked,
    output wire [31:0] to_core_checked,
    output wire [31:0] to_partner_lost,
    output wire [31:0] to_core_lost,
    output wire [31:0] partner_downs,
    output reg  [31:0] rx_flush_checks,
    output reg  [31:0] tx_flush_checks
);

    // ------------------------------------------------------------------------
    // Endpoint
    // ------------------------------------------------------------------------
    wire        rx_clk_pin, tx_clk_pin;
    wire [7:0]  rx_data_pin, tx_data_pin;
    wire        tx_valid, tx_ready, tx_last;
    wire [1:0]  tx_class;
    wire [7:0]  tx_flags;
    wire [63:0] tx_data;
    wire [NUM_TX_CLASSES-1:0]    tx_credit_ok;
    wire [NUM_RX_CLASSES-1:0]    rx_valid, rx_ready, rx_last;
    wire [NUM_RX_CLASSES*64-1:0] rx_data;
    wire [NUM_RX_CLASSES*8-1:0]  rx_flags;
    wire        link_lost;
    wire [7:0]  link_event;

    // TX word clock as the PLL gives it, in phase with the edge clock
    reg tx_sclk = 1'b0;

    always @(posedge tx_eclk)
        tx_sclk <= ~tx_sclk;

    link_endpoint #(
        .NUM_RX_CLASSES (NUM_RX_CLASSES),
        .NUM_TX_CLASSES (NUM_TX_CLASSES),
        .RX_CAP_0       (RX_CAP_0),
        .RX_CAP_1       (RX_CAP_1),
        .RX_CAP_2       (RX_CAP_2),
        .TX_ECLK_BRIDGE (0),
        .TX_SCLK_PLL    (1)
    ) u_endpoint (
        .rx_clk_pin   (rx_clk_pin),
        .rx_data_pin  (rx_data_pin),
        .tx_clk_pin   (tx_clk_pin),
        .tx_data_pin  (tx_data_pin),
        .tx_eclk_in   (tx_eclk),
        .tx_sclk_in   (tx_sclk),
        .arst_rx_n    (arst_rx_n),
        .arst_tx_n    (arst_tx_n),
        .clk_core     (clk_core),
        .arst_core_n  (arst_core_n),
        .tx_valid     (tx_valid),
        .tx_ready     (tx_ready),
        .tx_class     (tx_class),
        .tx_flags     (tx_flags),
        .tx_data      (tx_data),
        .tx_last      (tx_last),
        .tx_credit_ok (tx_credit_ok),
        .rx_valid     (rx_valid),
        .rx_ready     (rx_ready),
        .rx_data      (rx_data),
        .rx_last      (rx_last),
        .rx_flags     (rx_flags),
        .link_up      (endpoint_up),
        .link_lost    (link_lost),
        .link_event   (link_event)
    );

    // ------------------------------------------------------------------------
    // Partner
    // ------------------------------------------------------------------------
    wire        word_clk, rx_word_clk;
    wire [31:0] tx_word, rx_word;
    wire        aligned, clock_lost, check_markers, realign;
    wire        txf_valid, txf_ready, txf_last;
    wire [1:0]  txf_class;
    wire [31:0] txf_data;
    wire [7:0]  txf_flags;
    wire [2:0]  rxf_valid, rxf_ready, rxf_last, rxf_cut;
    wire [95:0] rxf_data;
    wire [23:0] rxf_flags;
    wire [31:0] partner_ups, partner_dropped;

    link_phy_partner_tx #(.NAME(NAME), .SEED(SEED)) u_phy_tx (
        .tx_word(tx_word), .ppm(ppm), .clock_stop(clock_stop),
        .word_clk(word_clk), .clk_pin(rx_clk_pin), .data_pin(rx_data_pin));

    link_phy_partner_rx #(.NAME(NAME)) u_phy_rx (
        .clk_pin(tx_clk_pin), .data_pin(tx_data_pin), .check_markers(check_markers), .realign(realign),
        .word_clk(rx_word_clk), .word(rx_word), .aligned(aligned), .clock_lost(clock_lost));

    link_partner #(.NAME(NAME), .NUM_TX_CLASSES(NUM_RX_CLASSES), .NUM_RX_CLASSES(NUM_TX_CLASSES),
                   .RX_CAP_0(16), .RX_CAP_1(40), .RX_CAP_2(40)) u_partner (
        .tx_clk(word_clk), .tx_word(tx_word),
        .rx_clk(rx_word_clk), .rx_word(rx_word), .rx_aligned(aligned), .rx_clock_lost(clock_lost),
        .rx_check_markers(check_markers), .rx_realign(realign),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_class(txf_class),
        .txf_data(txf_data), .txf_last(txf_last), .txf_flags(txf_flags),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data),
        .rxf_last(rxf_last), .rxf_cut(rxf_cut), .rxf_flags(rxf_flags), .rxf_order(),
        .crc_budget(crc_budget), .drop_budget(drop_budget),
        .rx_crc_budget(rx_crc_budget), .rx_drop_budget(rx_drop_budget),
        .tx_hold(1'b0), .credit_hold(credit_hold),
        .link_up(partner_up), .up_count(partner_ups), .down_count(partner_downs),
        .dropped_frames(partner_dropped));

    // ------------------------------------------------------------------------
    // Traffic and checks
    // ------------------------------------------------------------------------
    // Frames may go missing only across a link loss or a reset; the sinks
    // see both as loss events.
    wire [31:0] losses = lost_pulses + partner_downs + reset_events;
    wire [31:0] partner_frames_sent, core_frames_sent, core_blocks_sent;

    frame_source #(.NAME({NAME, " partner source"}), .NUM_CLASSES(NUM_RX_CLASSES)) u_partner_source (
        .clk(word_clk), .enable(traffic),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_class(txf_class),
        .txf_data(txf_data), .txf_last(txf_last), .txf_flags(txf_flags), .frames_sent(partner_frames_sent));

    frame_sink #(.NAME({NAME, " partner sink"}), .NUM_CLASSES(NUM_TX_CLASSES), .SEED(SEED + 100)) u_partner_sink (
        .clk(word_clk), .loss_events(losses), .stall_percent(partner_stall),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data),
        .rxf_last(rxf_last), .rxf_cut(rxf_cut), .rxf_flags(rxf_flags),
        .frames_checked(to_partner_checked), .frames_lost(to_partner_lost));

    core_source #(.NAME({NAME, " core source"}), .NUM_CLASSES(NUM_TX_CLASSES)) u_core_source (
        .clk(clk_core), .rst_n(arst_core_n), .enable(traffic),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_class(tx_class), .tx_flags(tx_flags),
        .tx_data(tx_data), .tx_last(tx_last), .tx_credit_ok(tx_credit_ok),
        .blocks_sent(core_blocks_sent), .frames_sent(core_frames_sent));

    core_sink #(.NAME({NAME, " core sink"}), .NUM_CLASSES(NUM_RX_CLASSES), .SEED(SEED + 200)) u_core_sink (
        .clk(clk_core), .in_reset(!arst_core_n), .link_up(endpoint_up), .loss_events(losses),
        .stall_percent(core_stall),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last), .rx_flags(rx_flags),
        .frames_checked(to_core_checked), .frames_lost(to_core_lost));

    // ------------------------------------------------------------------------
    // Status pulses
    // ------------------------------------------------------------------------
    initial begin
        lost_pulses   = 32'd0;
        crc_events    = 32'd0;
        replay_events = 32'd0;
        sync_events   = 32'd0;
        nak_events    = 32'd0;
    end

    // ------------------------------------------------------------------------
    // Flush on leaving UP
    // ------------------------------------------------------------------------
    // Each side empties its queues when it leaves UP, so a frame begun on the
    // link before a loss must not reach the other side after the next UP.
    // Frame word 0 carries the frame number, which rises in each class, so
    // the first frame number not yet begun at the loss is a boundary.
    integer partner_position;
    reg     partner_block_data;
    reg     partner_block_start;
    reg [1:0] partner_block_class;
    reg     partner_was_up;
    integer partner_begun [0:2];
    integer rx_boundary [0:2];

    integer core_beat [0:2];
    reg     core_was_up;
    reg     core_checking;
    reg     late_head [0:2];

    integer tx_beat;
    integer core_begun [0:2];
    integer tx_boundary [0:2];
    reg     tx_armed;
    reg     tx_checking;
    reg     partner_first [0:2];
    reg     core_was_tx_up;
    reg     partner_was_up_tx;

    integer k;
    integer j;
    integer frame_number;
    integer partner_frame;

    initial begin
        partner_position = 0;
        partner_block_data = 1'b0;
        partner_block_start = 1'b0;
        partner_block_class = 2'd0;
        partner_was_up = 1'b0;
        core_was_up = 1'b0;
        core_checking = 1'b0;
        tx_beat = 0;
        tx_armed = 1'b0;
        tx_checking = 1'b0;
        rx_flush_checks = 32'd0;
        tx_flush_checks = 32'd0;
        core_was_tx_up = 1'b0;
        partner_was_up_tx = 1'b0;
        for (k = 0; k < 3; k = k + 1) begin
            partner_begun[k] = 0;
            rx_boundary[k] = 0;
            core_beat[k] = 0;
            late_head[k] = 1'b0;
            core_begun[k] = 0;
            tx_boundary[k] = 0;
            partner_first[k] = 1'b1;
        end
    end

    task flush_fail;
        input string message;
        begin
            $display("%0d ns FAIL %0s flush: %0s", $time, NAME, message);
            $fatal(1, "link_endpoint_tb failed");
        end
    endtask

    // frames begun by the partner, read from its transmitted words
    always @(posedge word_clk) begin
        if (partner_position == 0) begin
            if (tx_word[31:24] == 8'hB5) begin
                partner_block_data  = (tx_word[23:20] == 4'd1);
                partner_block_class = tx_word[19:18];
                partner_block_start = tx_word[0];
                partner_position    = 1;
            end
        end else begin
            if (partner_position == 2 && partner_block_data && partner_block_start &&
                tx_word[31:24] == {6'd0, partner_block_class}) begin
                partner_frame = {8'd0, tx_word[23:0]};
                if (partner_frame + 1 > partner_begun[partner_block_class])
                    partner_begun[partner_block_class] = partner_frame + 1;
            end
            partner_position = (partner_position + 1) % 32;
        end

        // Checking resumes at the endpoint's next UP, as on the transmit side,
        // because a frame already at the core may still begin there while
        // the endpoint is going down.
        if (partner_was_up && !partner_up) begin
            for (j = 0; j < 3; j = j + 1)
                rx_boundary[j] = partner_begun[j];
            core_checking = 1'b0;
        end
        partner_was_up = partner_up;
    end

    // Core receive side. A block already read out of the FIFO RAM when the
    // link goes down is delivered whole, so each class may begin one more
    // block after the loss. No frame begun by the partner before its loss
    // may begin after the next UP.
    always @(posedge clk_core) begin
        for (k = 0; k < NUM_RX_CLASSES; k = k + 1) begin
            if (!endpoint_up && core_was_up)
                late_head[k] = 1'b1;
            if (!arst_core_n) begin
                core_beat[k] = 0;
                late_head[k] = 1'b0;
            end else if (rx_valid[k] && rx_ready[k]) begin
                if (core_beat[k] == 0) begin
                    if (!endpoint_up) begin
                        if (!late_head[k])
                            flush_fail($sformatf("class %0d block begins while the link is down", k));
                        late_head[k] = 1'b0;
                    end
                    frame_number = {8'd0, rx_data[64 * k + 32 +: 24]};
                    if (core_checking && rx_flags[8 * k] && rx_boundary[k] > 0) begin
                        rx_flush_checks = rx_flush_checks + 1;
                        if (frame_number < rx_boundary[k])
                            flush_fail($sformatf("class %0d frame %0d, begun before the loss, delivered after the next UP",
                                                 k, frame_number));
                    end
                end
                core_beat[k] = rx_last[k] ? 0 : core_beat[k] + 1;
            end
        end

        if (endpoint_up && !core_was_up) begin
            if (rx_valid != {NUM_RX_CLASSES{1'b0}})
                flush_fail($sformatf("rx_valid %b as link_up rises", rx_valid));
            core_checking = 1'b1;
            for (k = 0; k < 3; k = k + 1)
                late_head[k] = 1'b0;
        end
        core_was_up = endpoint_up;
    end

    // Core transmit side: frames begun at the port before the loss
    always @(posedge clk_core) begin
        if (!arst_core_n) begin
            tx_beat = 0;
        end else if (tx_valid && tx_ready) begin
            if (tx_beat == 0 && tx_flags[0] && tx_data[63:56] == {6'd0, tx_class}) begin
                frame_number = {8'd0, tx_data[55:32]};
                if (frame_number + 1 > core_begun[tx_class])
                    core_begun[tx_class] = frame_number + 1;
            end
            tx_beat = (tx_beat == 14) ? 0 : tx_beat + 1;
        end

        if (core_was_tx_up && !endpoint_up) begin
            for (k = 0; k < 3; k = k + 1)
                tx_boundary[k] = core_begun[k];
            tx_armed    = 1'b1;
            tx_checking = 1'b0;
        end
        core_was_tx_up = endpoint_up;
    end

    // partner receive side, checked once the partner is up after the loss
    always @(posedge word_clk) begin
        if (tx_armed && partner_up && !partner_was_up_tx)
            tx_checking = 1'b1;
        partner_was_up_tx = partner_up;

        for (j = 0; j < NUM_TX_CLASSES; j = j + 1) begin
            if (rxf_valid[j] && rxf_ready[j]) begin
                if (rxf_cut[j]) begin
                    if (rxf_last[j])
                        partner_first[j] = 1'b1;
                end else begin
                    if (partner_first[j] && tx_checking && rxf_data[32 * j +: 32] >> 24 == j) begin
                        tx_flush_checks = tx_flush_checks + 1;
                        if ({8'd0, rxf_data[32 * j +: 24]} < tx_boundary[j])
                            flush_fail($sformatf("class %0d frame %0d, begun at the core before the loss, reached the partner after the next UP",
                                                 j, rxf_data[32 * j +: 24]));
                    end
                    partner_first[j] = rxf_last[j];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Registered core flags against their rules
    // ------------------------------------------------------------------------
    // tx_credit_ok must equal the credit rule on the current limit and sent
    // count. tx_ready may lag the room test by the acknowledged count of one
    // cycle, so it must never be high where the rule is low, and must be
    // high inside a block. While the link is not up every beat is taken.
    integer flag_checks = 0;

    wire [7:0] replay_in_buffer = u_endpoint.u_tx_buffer.written - u_endpoint.u_tx_buffer.acked_core;
    wire       ready_rule       = !u_endpoint.u_tx_buffer.first_beat || !u_endpoint.u_tx_buffer.link_up ||
                                  replay_in_buffer < 8'd64;

    genvar t;
    generate
        for (t = 0; t < NUM_TX_CLASSES; t = t + 1) begin : g_flag_check
            wire [11:0] room = u_endpoint.u_tx_buffer.g_credit[t].limit - u_endpoint.u_tx_buffer.g_credit[t].sent;
            wire        rule = u_endpoint.u_tx_buffer.link_up && room != 12'd0 && !room[11];

            always @(posedge clk_core) begin
                if (arst_core_n && u_endpoint.rst_core_n && tx_credit_ok[t] !== rule) begin
                    $display("%0d ns FAIL %0s: tx_credit_ok[%0d] is %b, the credit rule gives %b", $time, NAME, t,
                             tx_credit_ok[t], rule);
                    $fatal(1, "link_endpoint_tb failed");
                end
            end
        end
    endgenerate

    always @(posedge clk_core) begin
        if (arst_core_n && u_endpoint.rst_core_n) begin
            flag_checks <= flag_checks + 1;
            if (tx_ready === 1'bx || (tx_ready && !ready_rule) ||
                (!tx_ready && !u_endpoint.u_tx_buffer.first_beat)) begin
                $display("%0d ns FAIL %0s: tx_ready is %b, the ready rule gives %b", $time, NAME, tx_ready, ready_rule);
                $fatal(1, "link_endpoint_tb failed");
            end
        end
    end

    always @(posedge clk_core) begin
        if (link_lost)     lost_pulses   <= lost_pulses + 1;
        if (link_event[0]) crc_events    <= crc_events + 1;
        if (link_event[1]) replay_events <= replay_events + 1;
        if (link_event[2]) sync_events   <= sync_events + 1;
        if (link_event[3]) nak_events    <= nak_events + 1;
        if (!arst_core_n && tx_ready)
            $fatal(1, "%0d ns %0s: tx_ready high while the core domain is in reset", $time, NAME);
    end

endmodule

// ----------------------------------------------------------------------------
// Test sequence
// ----------------------------------------------------------------------------
module link_endpoint_tb;

    reg clk_core = 1'b0;
    reg tx_eclk  = 1'b0;

    always #(1000.0 / 90.0 / 2.0)  clk_core = ~clk_core;
    always #(1000.0 / 300.0 / 2.0) tx_eclk  = ~tx_eclk;

    reg         arst_rx_n   = 1'b0;
    reg         arst_tx_n   = 1'b0;
    reg         arst_core_n = 1'b0;
    reg         traffic     = 1'b0;
    reg signed [31:0] ppm   = 0;
    reg         clock_stop  = 1'b0;
    reg  [31:0] crc_budget = 0, drop_budget = 0, rx_crc_budget = 0, rx_drop_budget = 0;
    reg         credit_hold = 1'b0;
    reg  [7:0]  partner_stall = 0;
    reg  [7:0]  core_stall = 0;
    reg  [31:0] reset_events = 0;

    wire        host_up, host_partner_up, media_up, media_partner_up;
    wire [31:0] host_lost, host_crc, host_replay, host_sync, host_nak;
    wire [31:0] media_lost, media_crc, media_replay, media_sync, media_nak;
    wire [31:0] host_to_partner, host_to_core, host_partner_lost, host_core_lost, host_partner_downs;
    wire [31:0] media_to_partner, media_to_core, media_partner_lost, media_core_lost, media_partner_downs;
    wire [31:0] host_rx_flush, host_tx_flush, media_rx_flush, media_tx_flush;

    link_endpoint_bench #(.NAME("host"), .NUM_RX_CLASSES(2), .NUM_TX_CLASSES(2),
                          .RX_CAP_0(16), .RX_CAP_1(72), .RX_CAP_2(16), .SEED(3)) u_host (
        .clk_core(clk_core), .tx_eclk(tx_eclk), .arst_rx_n(arst_rx_n), .arst_tx_n(arst_tx_n),
        .arst_core_n(arst_core_n), .traffic(traffic), .ppm(ppm), .clock_stop(clock_stop),
        .crc_budget(crc_budget), .drop_budget(drop_budget), .rx_crc_budget(rx_crc_budget),
        .rx_drop_budget(rx_drop_budget), .credit_hold(credit_hold), .partner_stall(partner_stall),
        .core_stall(core_stall), .reset_events(reset_events),
        .endpoint_up(host_up), .partner_up(host_partner_up), .lost_pulses(host_lost),
        .crc_events(host_crc), .replay_events(host_replay), .sync_events(host_sync), .nak_events(host_nak),
        .to_partner_checked(host_to_partner), .to_core_checked(host_to_core),
        .to_partner_lost(host_partner_lost), .to_core_lost(host_core_lost), .partner_downs(host_partner_downs),
        .rx_flush_checks(host_rx_flush), .tx_flush_checks(host_tx_flush));

    link_endpoint_bench #(.NAME("media"), .NUM_RX_CLASSES(3), .NUM_TX_CLASSES(2),
                          .RX_CAP_0(16), .RX_CAP_1(48), .RX_CAP_2(48), .SEED(7)) u_media (
        .clk_core(clk_core), .tx_eclk(tx_eclk), .arst_rx_n(arst_rx_n), .arst_tx_n(arst_tx_n),
        .arst_core_n(arst_core_n), .traffic(traffic), .ppm(-ppm), .clock_stop(clock_stop),
        .crc_budget(crc_budget), .drop_budget(drop_budget), .rx_crc_budget(rx_crc_budget),
        .rx_drop_budget(rx_drop_budget), .credit_hold(credit_hold), .partner_stall(partner_stall),
        .core_stall(core_stall), .reset_events(reset_events),
        .endpoint_up(media_up), .partner_up(media_partner_up), .lost_pulses(media_lost),
        .crc_events(media_crc), .replay_events(media_replay), .sync_events(media_sync), .nak_events(media_nak),
        .to_partner_checked(media_to_partner), .to_core_checked(media_to_core),
        .to_partner_lost(media_partner_lost), .to_core_lost(media_core_lost), .partner_downs(media_partner_downs),
        .rx_flush_checks(media_rx_flush), .tx_flush_checks(media_tx_flush));

    // ------------------------------------------------------------------------
    // Phase checks
    // ------------------------------------------------------------------------
    integer up_limit_ns = 400000;

    task wait_up;
        input string phase;
        real start;
        begin
            start = $realtime;
            while (!(host_up && host_partner_up && media_up && media_partner_up)) begin
                #200.0;
                if ($realtime - start > up_limit_ns) begin
                    $display("%0d ns FAIL %0s: link not up within %0d ns (host %b/%b, media %b/%b)", $time, phase,
                             up_limit_ns, host_up, host_partner_up, media_up, media_partner_up);
                    $fatal(1, "link_endpoint_tb failed");
                end
            end
            $display("%0d ns %0s: both links up after %0.0f ns", $time, phase, $realtime - start);
        end
    endtask

    reg [31:0] mark [0:3];

    task mark_progress;
        begin
            mark[0] = host_to_partner;
            mark[1] = host_to_core;
            mark[2] = media_to_partner;
            mark[3] = media_to_core;
        end
    endtask

    task expect_progress;
        input string phase;
        begin
            $display("%0d ns %-12s frames checked: host %0d to partner, %0d to core | media %0d to partner, %0d to core | lost %0d %0d %0d %0d",
                     $time, phase, host_to_partner, host_to_core, media_to_partner, media_to_core,
                     host_partner_lost, host_core_lost, media_partner_lost, media_core_lost);
            if (host_to_partner <= mark[0] || host_to_core <= mark[1] ||
                media_to_partner <= mark[2] || media_to_core <= mark[3]) begin
                $display("%0d ns FAIL %0s: a direction checked no frame in this phase", $time, phase);
                $fatal(1, "link_endpoint_tb failed");
            end
            mark_progress;
        end
    endtask

    task expect_count;
        input string what;
        input [31:0] count;
        begin
            if (count == 0) begin
                $display("%0d ns FAIL: no %0s seen", $time, what);
                $fatal(1, "link_endpoint_tb failed");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        if ($value$plusargs("up_limit_ns=%d", up_limit_ns)) ;
        #100.0;
        arst_rx_n = 1'b1; arst_tx_n = 1'b1; arst_core_n = 1'b1;
        wait_up("training");
        mark_progress;

        traffic = 1'b1;
        #40000.0;
        expect_progress("clean");

        // partner sends bad and missing blocks, and loses the engine's
        crc_budget = 6; drop_budget = 3;
        #30000.0;
        rx_crc_budget = 4; rx_drop_budget = 2;
        #40000.0;
        expect_progress("errors");
        expect_count("host CRC error event", host_crc);
        expect_count("media CRC error event", media_crc);
        expect_count("host replay event", host_replay);
        expect_count("media replay event", media_replay);

        // slow consumers on both sides and withheld partner credits
        partner_stall = 90; core_stall = 90; credit_hold = 1'b1;
        #20000.0;
        credit_hold = 1'b0;
        #30000.0;
        partner_stall = 0; core_stall = 0;
        #30000.0;
        expect_progress("credits");

        // partner clock offsets of opposite sign on the two links
        ppm = 200;
        #60000.0;
        ppm = -250;
        #60000.0;
        ppm = 0;
        expect_progress("drift");

        // Losses with full receive FIFOs. The core takes a beat now and then,
        // so a block is usually half read when the link goes down.
        core_stall = 95;
        #20000.0;
        reset_events = reset_events + 1;
        arst_rx_n = 1'b0;
        #1000.0;
        arst_rx_n = 1'b1;
        wait_up("flush, rx reset");
        #10000.0;
        core_stall = 0;
        #30000.0;
        expect_progress("flush, rx");

        core_stall = 95;
        #20000.0;
        reset_events = reset_events + 1;
        arst_tx_n = 1'b0;
        #1000.0;
        arst_tx_n = 1'b1;
        wait_up("flush, tx reset");
        #10000.0;
        core_stall = 0;
        #30000.0;
        expect_progress("flush, tx");
        expect_count("host frame checked against a loss boundary at the core", host_rx_flush);
        expect_count("host frame checked against a loss boundary at the partner", host_tx_flush);
        expect_count("media frame checked against a loss boundary at the core", media_rx_flush);
        expect_count("media frame checked against a loss boundary at the partner", media_tx_flush);

        // each endpoint domain reset alone in mid-traffic
        reset_events = reset_events + 1;
        arst_rx_n = 1'b0;
        #1000.0;
        arst_rx_n = 1'b1;
        wait_up("rx reset");
        #30000.0;
        expect_progress("rx reset");

        reset_events = reset_events + 1;
        arst_tx_n = 1'b0;
        #1000.0;
        arst_tx_n = 1'b1;
        wait_up("tx reset");
        #30000.0;
        expect_progress("tx reset");

        reset_events = reset_events + 1;
        arst_core_n = 1'b0;
        #1000.0;
        arst_core_n = 1'b1;
        wait_up("core reset");
        #30000.0;
        expect_progress("core reset");

        // loss of the forwarded clock
        clock_stop = 1'b1;
        #3000.0;
        clock_stop = 1'b0;
        wait_up("clock loss");
        #30000.0;
        expect_progress("clock loss");
        expect_count("host link_lost pulse", host_lost);
        expect_count("media link_lost pulse", media_lost);

        $display("events: host crc %0d replay %0d sync %0d nak %0d lost %0d | media crc %0d replay %0d sync %0d nak %0d lost %0d",
                 host_crc, host_replay, host_sync, host_nak, host_lost,
                 media_crc, media_replay, media_sync, media_nak, media_lost);
        if (u_host.flag_checks == 0 || u_media.flag_checks == 0) begin
            $display("FAIL: the core flag rules were never checked");
            $fatal(1, "link_endpoint_tb failed");
        end
        $display("core flag checks: host %0d, media %0d cycles", u_host.flag_checks, u_media.flag_checks);
        $display("PASS link_endpoint_tb");
        $finish;
    end

    initial begin
        #5000000.0;
        $display("FAIL: time-out");
        $fatal(1, "link_endpoint_tb failed");
    end

endmodule
