// ============================================================================
// partner_loop_tb.v : two link partner models joined back to back
// ============================================================================
`timescale 1ns/1ps

module partner_loop_tb;

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    reg signed [31:0] ppm_a = 0;
    reg signed [31:0] ppm_b = 0;
    reg         stop_a = 1'b0;
    reg         stop_b = 1'b0;
    reg  [31:0] crc_a = 0, drop_a = 0, crc_b = 0, drop_b = 0;
    reg         hold_a = 1'b0, credit_hold_b = 1'b0;
    reg  [7:0]  stall_a = 0, stall_b = 0;
    reg         traffic = 1'b0;

    // ------------------------------------------------------------------------
    // PHYs
    // ------------------------------------------------------------------------
    wire        a_word_clk, a_clk_pin, b_word_clk, b_clk_pin;
    wire [7:0]  a_data_pin, b_data_pin;
    wire [31:0] a_tx_word, b_tx_word;
    wire        a_rx_clk, b_rx_clk;
    wire [31:0] a_rx_word, b_rx_word;
    wire        a_aligned, b_aligned, a_lost, b_lost;
    wire        a_check, b_check, a_realign, b_realign;

    // The partner receiver samples each lane at mid-bit from the clock, so
    // skews here are whole bit times and test only the word deskew.
    localparam [127:0] WHOLE_BIT_SKEWS = {16'd1667, 16'd0, 16'd0, 16'd1667,
                                          16'd0, 16'd1667, 16'd0, 16'd1667};

    link_phy_partner_tx #(.NAME("loop_a"), .SEED(3), .SKEW_PS(WHOLE_BIT_SKEWS)) u_a_phy_tx (
        .tx_word(a_tx_word), .ppm(ppm_a), .clock_stop(stop_a),
        .word_clk(a_word_clk), .clk_pin(a_clk_pin), .data_pin(a_data_pin));
    link_phy_partner_tx #(.NAME("loop_b"), .SEED(5), .SKEW_PS(WHOLE_BIT_SKEWS)) u_b_phy_tx (
        .tx_word(b_tx_word), .ppm(ppm_b), .clock_stop(stop_b),
        .word_clk(b_word_clk), .clk_pin(b_clk_pin), .data_pin(b_data_pin));

    link_phy_partner_rx #(.NAME("loop_a")) u_a_phy_rx (
        .clk_pin(b_clk_pin), .data_pin(b_data_pin), .check_markers(a_check), .realign(a_realign),
        .word_clk(a_rx_clk), .word(a_rx_word), .aligned(a_aligned), .clock_lost(a_lost));
    link_phy_partner_rx #(.NAME("loop_b")) u_b_phy_rx (
        .clk_pin(a_clk_pin), .data_pin(a_data_pin), .check_markers(b_check), .realign(b_realign),
        .word_clk(b_rx_clk), .word(b_rx_word), .aligned(b_aligned), .clock_lost(b_lost));

    // ------------------------------------------------------------------------
    // Link layers
    // ------------------------------------------------------------------------
    wire        a_txf_valid, a_txf_ready, a_txf_last, b_txf_valid, b_txf_ready, b_txf_last;
    wire [1:0]  a_txf_class, b_txf_class;
    wire [31:0] a_txf_data, b_txf_data;
    wire [7:0]  a_txf_flags, b_txf_flags;
    wire [2:0]  a_rxf_valid, a_rxf_ready, a_rxf_last, a_rxf_cut;
    wire [2:0]  b_rxf_valid, b_rxf_ready, b_rxf_last, b_rxf_cut;
    wire [95:0] a_rxf_data, b_rxf_data;
    wire [23:0] a_rxf_flags, b_rxf_flags;
    wire        a_up, b_up;
    wire [31:0] a_ups, a_downs, a_dropped, b_ups, b_downs, b_dropped;

    link_partner #(.NAME("loop_a"), .NUM_TX_CLASSES(2), .NUM_RX_CLASSES(3),
                   .RX_CAP_0(16), .RX_CAP_1(48), .RX_CAP_2(48)) u_a (
        .tx_clk(a_word_clk), .tx_word(a_tx_word),
        .rx_clk(a_rx_clk), .rx_word(a_rx_word), .rx_aligned(a_aligned), .rx_clock_lost(a_lost),
        .rx_check_markers(a_check), .rx_realign(a_realign),
        .txf_valid(a_txf_valid), .txf_ready(a_txf_ready), .txf_class(a_txf_class),
        .txf_data(a_txf_data), .txf_last(a_txf_last), .txf_flags(a_txf_flags),
        .rxf_valid(a_rxf_valid), .rxf_ready(a_rxf_ready), .rxf_data(a_rxf_data),
        .rxf_last(a_rxf_last), .rxf_cut(a_rxf_cut), .rxf_flags(a_rxf_flags), .rxf_order(),
        .crc_budget(crc_a), .drop_budget(drop_a), .rx_crc_budget(32'd0), .rx_drop_budget(32'd0),
        .tx_hold(hold_a), .credit_hold(1'b0),
        .link_up(a_up), .up_count(a_ups), .down_count(a_downs), .dropped_frames(a_dropped));

    link_partner #(.NAME("loop_b"), .NUM_TX_CLASSES(3), .NUM_RX_CLASSES(2),
                   .RX_CAP_0(16), .RX_CAP_1(72)) u_b (
        .tx_clk(b_word_clk), .tx_word(b_tx_word),
        .rx_clk(b_rx_clk), .rx_word(b_rx_word), .rx_aligned(b_aligned), .rx_clock_lost(b_lost),
        .rx_check_markers(b_check), .rx_realign(b_realign),
        .txf_valid(b_txf_valid), .txf_ready(b_txf_ready), .txf_class(b_txf_class),
        .txf_data(b_txf_data), .txf_last(b_txf_last), .txf_flags(b_txf_flags),
        .rxf_valid(b_rxf_valid), .rxf_ready(b_rxf_ready), .rxf_data(b_rxf_data),
        .rxf_last(b_rxf_last), .rxf_cut(b_rxf_cut), .rxf_flags(b_rxf_flags), .rxf_order(),
        .crc_budget(crc_b), .drop_budget(drop_b), .rx_crc_budget(32'd0), .rx_drop_budget(32'd0),
        .tx_hold(1'b0), .credit_hold(credit_hold_b),
        .link_up(b_up), .up_count(b_ups), .down_count(b_downs), .dropped_frames(b_dropped));

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    wire [31:0] a_sent, b_sent, a_checked, b_checked, a_lost_frames, b_lost_frames;
    wire [31:0] losses = a_downs + b_downs;

    frame_source #(.NAME("loop_a source"), .NUM_CLASSES(2)) u_a_source (
        .clk(a_word_clk), .enable(traffic),
        .txf_valid(a_txf_valid), .txf_ready(a_txf_ready), .txf_class(a_txf_class),
        .txf_data(a_txf_data), .txf_last(a_txf_last), .txf_flags(a_txf_flags), .frames_sent(a_sent));
    frame_source #(.NAME("loop_b source"), .NUM_CLASSES(3)) u_b_source (
        .clk(b_word_clk), .enable(traffic),
        .txf_valid(b_txf_valid), .txf_ready(b_txf_ready), .txf_class(b_txf_class),
        .txf_data(b_txf_data), .txf_last(b_txf_last), .txf_flags(b_txf_flags), .frames_sent(b_sent));

    frame_sink #(.NAME("loop_b sink"), .NUM_CLASSES(2), .SEED(11)) u_b_sink (
        .clk(b_word_clk), .loss_events(losses), .stall_percent(stall_b),
        .rxf_valid(b_rxf_valid), .rxf_ready(b_rxf_ready), .rxf_data(b_rxf_data),
        .rxf_last(b_rxf_last), .rxf_cut(b_rxf_cut), .rxf_flags(b_rxf_flags),
        .frames_checked(b_checked), .frames_lost(b_lost_frames));
    frame_sink #(.NAME("loop_a sink"), .NUM_CLASSES(3), .SEED(13)) u_a_sink (
        .clk(a_word_clk), .loss_events(losses), .stall_percent(stall_a),
        .rxf_valid(a_rxf_valid), .rxf_ready(a_rxf_ready), .rxf_data(a_rxf_data),
        .rxf_last(a_rxf_last), .rxf_cut(a_rxf_cut), .rxf_flags(a_rxf_flags),
        .frames_checked(a_checked), .frames_lost(a_lost_frames));

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task wait_up;
        input real limit_ns;
        real start;
        begin
            start = $realtime;
            while (!(a_up && b_up)) begin
                #100;
                if ($realtime - start > limit_ns)
                    $fatal(1, "link did not come up within %0.0f ns", limit_ns);
            end
        end
    endtask

    task report;
        input string phase;
        begin
            $display("%0d ns %-14s a->b %0d sent %0d checked | b->a %0d sent %0d checked | lost %0d %0d | downs %0d %0d | replays %0d %0d timeouts %0d %0d",
                     $time, phase, a_sent, b_checked, b_sent, a_checked, b_lost_frames, a_lost_frames,
                     a_downs, b_downs, u_a.replays, u_b.replays, u_a.timeouts, u_b.timeouts);
        end
    endtask

    task expect_progress;
        input [31:0] before_b;
        input [31:0] before_a;
        begin
            if (b_checked <= before_b || a_checked <= before_a)
                $fatal(1, "no frames checked in the last phase");
        end
    endtask

    reg [31:0] mark_a, mark_b;

    initial begin
        wait_up(20000);
        report("up");
        traffic = 1'b1;

        #20000;
        report("clean");
        mark_a = a_checked; mark_b = b_checked;

        crc_a = 5; drop_b = 3;
        #30000;
        drop_a = 4; crc_b = 6;
        #30000;
        report("crc and drops");
        expect_progress(mark_b, mark_a);
        mark_a = a_checked; mark_b = b_checked;

        stall_a = 90; stall_b = 85; hold_a = 1'b1; credit_hold_b = 1'b1;
        #10000;
        hold_a = 1'b0; credit_hold_b = 1'b0;
        #20000;
        stall_a = 0; stall_b = 0;
        #20000;
        report("stalls");
        expect_progress(mark_b, mark_a);
        mark_a = a_checked; mark_b = b_checked;

        ppm_a = 300; ppm_b = -300;
        #40000;
        ppm_a = -250; ppm_b = 200;
        #40000;
        report("drift");
        expect_progress(mark_b, mark_a);
        mark_a = a_checked; mark_b = b_checked;

        stop_a = 1'b1;
        #2000;
        stop_a = 1'b0;
        wait_up(40000);
        #30000;
        report("clock loss");
        expect_progress(mark_b, mark_a);

        if (a_downs == 0 || b_downs == 0)
            $fatal(1, "clock stop did not take the link down");
        if (u_a.replays + u_b.replays + u_a.timeouts + u_b.timeouts == 0)
            $fatal(1, "injected errors caused no replay");
        $display("PASS partner_loop_tb");
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "time-out");
    end

endmodule
