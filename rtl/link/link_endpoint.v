// ============================================================================
// link_endpoint.v : framed LVDS link endpoint, PHY to core blocks
// ============================================================================
module link_endpoint #(
    parameter NUM_RX_CLASSES = 2,
    parameter NUM_TX_CLASSES = 2,
    parameter RX_CAP_0       = 24,
    parameter RX_CAP_1       = 72,
    parameter RX_CAP_2       = 48,
    parameter TX_ECLK_BRIDGE = 1,
    parameter TX_SCLK_PLL    = 0,
    parameter CENTRE_DWELL   = 128
) (
    input  wire                          rx_clk_pin,
    input  wire [7:0]                    rx_data_pin,
    output wire                          tx_clk_pin,
    output wire [7:0]                    tx_data_pin,
    input  wire                          tx_eclk_in,
    input  wire                          tx_sclk_in,

    input  wire                          arst_rx_n,
    input  wire                          arst_tx_n,
    input  wire                          clk_core,
    input  wire                          arst_core_n,

    input  wire                          tx_valid,
    output wire                          tx_ready,
    input  wire [1:0]                    tx_class,
    input  wire [7:0]                    tx_flags,
    input  wire [63:0]                   tx_data,
    input  wire                          tx_last,
    output wire [NUM_TX_CLASSES-1:0]     tx_credit_ok,

    output wire [NUM_RX_CLASSES-1:0]     rx_valid,
    input  wire [NUM_RX_CLASSES-1:0]     rx_ready,
    output wire [64*NUM_RX_CLASSES-1:0]  rx_data,
    output wire [NUM_RX_CLASSES-1:0]     rx_last,
    output wire [8*NUM_RX_CLASSES-1:0]   rx_flags,

    output wire                          link_up,
    output reg                           link_lost,
    output reg  [7:0]                    link_event
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    wire rx_sclk;
    wire tx_sclk;

    wire link_up_tx;
    wire retrain_request_tx;
    wire rx_clock_ok_tx;

    // the link layer resets are retimed, and the receive link layer also
    // reads the buffer reset as a level
    /* verilator lint_off SYNCASYNCNET */
    wire rst_rx_n;
    wire rst_rx_buffer_n;
    wire rst_tx_n;
    /* verilator lint_on SYNCASYNCNET */
    wire rst_tx_buffer_n;
    wire rst_core_n;

    // The block buffers belong to the core, so their two halves in the link
    // clocks are reset by the core reset. A reset of the receive or transmit
    // domain empties them through the flush that follows the link loss.
    reset_sync u_rst_rx        (.clk(rx_sclk),  .arst_n(arst_rx_n),   .rst_n(rst_rx_n));
    reset_sync u_rst_rx_buffer (.clk(rx_sclk),  .arst_n(arst_core_n), .rst_n(rst_rx_buffer_n));
    reset_sync u_rst_tx        (.clk(tx_sclk),  .arst_n(arst_tx_n),   .rst_n(rst_tx_n));
    reset_sync u_rst_tx_buffer (.clk(tx_sclk),  .arst_n(arst_core_n), .rst_n(rst_tx_buffer_n));
    reset_sync u_rst_core      (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_core_n));

    // The link layer drives the write, commit and acknowledge strobes of the
    // buffers, whose flops stay out of its reset. Its reset is therefore
    // taken on a clock edge, so that an asynchronous reset cannot change a
    // strobe just before an edge and leave the buffer counts inconsistent.
    reg rst_rx_link_n;
    reg rst_tx_link_n;

    always @(posedge rx_sclk)
        rst_rx_link_n <= rst_rx_n;

    always @(posedge tx_sclk)
        rst_tx_link_n <= rst_tx_n;

    // ========================================================================
    // Receive path
    // ========================================================================
    wire        delay_loadn;
    wire [7:0]  delay_move;
    wire        delay_direction;
    wire [31:0] rx_nibbles;

    link_rx_phy u_rx_phy (
        .rx_clk_pin      (rx_clk_pin),
        .rx_data_pin     (rx_data_pin),
        .rx_sclk         (rx_sclk),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .rx_nibbles      (rx_nibbles)
    );

    // link state from the transmit clock
    wire link_up_rx;
    wire retrain_request_rx;

    sync_bit u_link_up_rx (
        .clk   (rx_sclk),
        .rst_n (rst_rx_n),
        .d     (link_up_tx),
        .q     (link_up_rx)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_retrain_rx (
        .clk   (rx_sclk),
        .rst_n (rst_rx_n),
        .d     (retrain_request_tx),
        .q     (retrain_request_rx)
    );

    wire [31:0] rx_word;
    wire [31:0] rx_word_ahead;
    wire        rx_word_sync;
    wire        rx_word_valid;
    wire        rx_trained;
    wire        rx_partner_ready;
    wire        rx_up_entry;
    wire        rx_sync_lost;

    link_rx_train #(
        .CENTRE_DWELL (CENTRE_DWELL)
    ) u_rx_train (
        .clk             (rx_sclk),
        .rst_n           (rst_rx_link_n),
        .rx_nibbles      (rx_nibbles),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .retrain_request (retrain_request_rx),
        .link_up         (link_up_rx),
        .sync_lost       (rx_sync_lost),
        .word            (rx_word),
        .word_ahead      (rx_word_ahead),
        .word_sync       (rx_word_sync),
        .word_valid      (rx_word_valid),
        .trained         (rx_trained),
        .partner_ready   (rx_partner_ready),
        .up_entry        (rx_up_entry)
    );

    wire [NUM_RX_CLASSES-1:0]     class_space;
    wire [12*NUM_RX_CLASSES-1:0]  class_limit;
    wire                          fifo_write;
    wire [1:0]                    fifo_class;
    wire [3:0]                    fifo_beat;
    wire [71:0]                   fifo_data;
    wire                          fifo_commit;
    wire [7:0]                    ack_seq;
    wire                          ack_valid;
    wire                          nak;
    wire [7:0]                    partner_ack_seq;
    wire                          partner_ack_valid;
    wire                          partner_nak;
    wire [12*NUM_TX_CLASSES-1:0]  partner_limit;
    wire                          rx_crc_error;

    link_rx #(
        .NUM_RX_CLASSES (NUM_RX_CLASSES),
        .NUM_TX_CLASSES (NUM_TX_CLASSES)
    ) u_rx (
        .clk               (rx_sclk),
        .rst_n             (rst_rx_link_n),
        .buffer_ready      (rst_rx_buffer_n),
        .word              (rx_word),
        .word_ahead        (rx_word_ahead),
        .word_sync         (rx_word_sync),
        .word_valid        (rx_word_valid),
        .class_space       (class_space),
        .fifo_write        (fifo_write),
        .fifo_class        (fifo_class),
        .fifo_beat         (fifo_beat),
        .fifo_data         (fifo_data),
        .fifo_commit       (fifo_commit),
        .ack_seq           (ack_seq),
        .ack_valid         (ack_valid),
        .nak               (nak),
        .partner_ack_seq   (partner_ack_seq),
        .partner_ack_valid (partner_ack_valid),
        .partner_nak       (partner_nak),
        .partner_limit     (partner_limit),
        .crc_error         (rx_crc_error),
        .sync_lost         (rx_sync_lost)
    );

    wire link_up_core;
    wire link_up_next;
    wire rx_flush_ready;
    wire rx_flushed;

    link_rx_fifo #(
        .NUM_CLASSES (NUM_RX_CLASSES),
        .CAP_0       (RX_CAP_0),
        .CAP_1       (RX_CAP_1),
        .CAP_2       (RX_CAP_2)
    ) u_rx_fifo (
        .rx_clk      (rx_sclk),
        .rx_rst_n    (rst_rx_buffer_n),
        .write       (fifo_write),
        .write_class (fifo_class),
        .write_beat  (fifo_beat),
        .write_data  (fifo_data),
        .commit      (fifo_commit),
        .receiving   (rx_word_valid),
        .up_entry    (rx_up_entry),
        .class_space (class_space),
        .class_limit (class_limit),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .link_up     (link_up_core),
        .open_next   (link_up_next),
        .flush_ready (rx_flush_ready),
        .flushed     (rx_flushed),
        .rx_valid    (rx_valid),
        .rx_ready    (rx_ready),
        .rx_data     (rx_data),
        .rx_last     (rx_last),
        .rx_flags    (rx_flags)
    );

    // ========================================================================
    // Receive clock to transmit clock
    // ========================================================================
    // Header fields are sent again whenever the handshake is free, about
    // every eight cycles, so the transmitter always holds a recent copy.
    localparam HEADER_BITS = 20 + 12 * NUM_RX_CLASSES;

    wire [HEADER_BITS-1:0] header_rx = {ack_seq, ack_valid, nak, class_limit,
                                        partner_ack_seq, partner_ack_valid, partner_nak};
    wire [HEADER_BITS-1:0] header_tx;

    /* verilator lint_off PINCONNECTEMPTY */
    bus_handshake #(.WIDTH(HEADER_BITS)) u_header_to_tx (
        .src_clk   (rx_sclk),
        .src_rst_n (arst_rx_n),
        .src_valid (1'b1),
        .src_ready (),
        .src_data  (header_rx),
        .dst_clk   (tx_sclk),
        .dst_rst_n (arst_tx_n),
        .dst_valid (),
        .dst_data  (header_tx)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire [1:0] rx_status_tx;
    wire       rx_flushed_tx;

    sync_bit u_flushed_tx (
        .clk   (tx_sclk),
        .rst_n (rst_tx_n),
        .d     (rx_flush_ready),
        .q     (rx_flushed_tx)
    );

    sync_bit #(.WIDTH(2)) u_rx_status_tx (
        .clk   (tx_sclk),
        .rst_n (rst_tx_n),
        .d     ({rx_trained, rx_partner_ready}),
        .q     (rx_status_tx)
    );

    // ========================================================================
    // Transmit path
    // ========================================================================
    wire [7:0]  write_pointer;
    wire [7:0]  ack_pointer;
    wire        ack_advance;
    wire [9:0]  replay_address;
    wire [71:0] replay_data;
    wire [31:0] tx_word;
    wire        tx_replay_started;
    wire        tx_nak_sent;

    link_tx #(
        .NUM_RX_CLASSES (NUM_RX_CLASSES)
    ) u_tx (
        .clk               (tx_sclk),
        .rst_n             (rst_tx_link_n),
        .buffer_ready      (rst_tx_buffer_n),
        .rx_flushed        (rx_flushed_tx),
        .rx_trained        (rx_status_tx[1]),
        .rx_partner_ready  (rx_status_tx[0]),
        .rx_clock_ok       (rx_clock_ok_tx),
        .ack_seq           (header_tx[HEADER_BITS-1 -: 8]),
        .ack_valid         (header_tx[HEADER_BITS-9]),
        .nak               (header_tx[HEADER_BITS-10]),
        .rx_limit          (header_tx[10 +: 12*NUM_RX_CLASSES]),
        .partner_ack_seq   (header_tx[9:2]),
        .partner_ack_valid (header_tx[1]),
        .partner_nak       (header_tx[0]),
        .write_pointer     (write_pointer),
        .ack_pointer       (ack_pointer),
        .ack_advance       (ack_advance),
        .read_address      (replay_address),
        .read_data         (replay_data),
        .tx_word           (tx_word),
        .link_up           (link_up_tx),
        .retrain_request   (retrain_request_tx),
        .replay_started    (tx_replay_started),
        .nak_sent          (tx_nak_sent)
    );

    link_tx_phy #(
        .ECLK_BRIDGE   (TX_ECLK_BRIDGE),
        .SCLK_FROM_PLL (TX_SCLK_PLL)
    ) u_tx_phy (
        .tx_eclk_in  (tx_eclk_in),
        .tx_sclk_in  (tx_sclk_in),
        .tx_sclk     (tx_sclk),
        .tx_word     (tx_word),
        .clock_run   (rst_tx_link_n),
        .tx_clk_pin  (tx_clk_pin),
        .tx_data_pin (tx_data_pin)
    );

    // ========================================================================
    // Core side
    // ========================================================================
    wire [12*NUM_TX_CLASSES-1:0]  partner_limit_core;
    wire                          partner_limit_update;

    sync_bit u_link_up_core (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (link_up_tx),
        .q     (link_up_core)
    );

    // The core sees the link up only once the receive FIFOs hold nothing
    // from before the last loss.
    reg link_up_open;

    assign link_up_next = link_up_core && rx_flushed;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            link_up_open <= 1'b0;
        else
            link_up_open <= link_up_next;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    bus_handshake #(.WIDTH(12*NUM_TX_CLASSES)) u_limit_to_core (
        .src_clk   (rx_sclk),
        .src_rst_n (arst_rx_n),
        .src_valid (1'b1),
        .src_ready (),
        .src_data  (partner_limit),
        .dst_clk   (clk_core),
        .dst_rst_n (arst_core_n),
        .dst_valid (partner_limit_update),
        .dst_data  (partner_limit_core)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    link_tx_buffer #(
        .NUM_CLASSES (NUM_TX_CLASSES)
    ) u_tx_buffer (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .link_up              (link_up_open),
        .link_up_next         (link_up_next),
        .partner_limit        (partner_limit_core),
        .partner_limit_update (partner_limit_update),
        .tx_valid             (tx_valid),
        .tx_ready             (tx_ready),
        .tx_class             (tx_class),
        .tx_flags             (tx_flags),
        .tx_data              (tx_data),
        .tx_last              (tx_last),
        .tx_credit_ok         (tx_credit_ok),
        .tx_clk               (tx_sclk),
        .tx_rst_n             (rst_tx_buffer_n),
        .ack_advance          (ack_advance),
        .ack_pointer          (ack_pointer),
        .write_pointer        (write_pointer),
        .read_address         (replay_address),
        .read_data            (replay_data)
    );

    // ------------------------------------------------------------------------
    // Receive clock activity
    // ------------------------------------------------------------------------
    // The receive domain toggles a flop every 8 of its cycles, which is slow
    // enough for a two-flop synchronizer. 64 core cycles without a change
    // mean the forwarded clock has stopped.
    reg  [2:0] activity_count;
    reg        activity;
    wire       activity_core;
    reg        activity_seen;
    reg  [5:0] idle_cycles;
    reg        rx_clock_ok;

    always @(posedge rx_sclk or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            activity_count <= 3'd0;
            activity       <= 1'b0;
        end else begin
            activity_count <= activity_count + 3'd1;
            if (activity_count == 3'd7)
                activity <= ~activity;
        end
    end

    sync_bit u_activity_core (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (activity),
        .q     (activity_core)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            activity_seen <= 1'b0;
            idle_cycles   <= 6'd0;
            rx_clock_ok   <= 1'b0;
        end else begin
            activity_seen <= activity_core;
            if (activity_core != activity_seen) begin
                idle_cycles <= 6'd0;
                rx_clock_ok <= 1'b1;
            end else if (idle_cycles == 6'd63) begin
                rx_clock_ok <= 1'b0;
            end else begin
                idle_cycles <= idle_cycles + 6'd1;
            end
        end
    end

    sync_bit u_clock_ok_tx (
        .clk   (tx_sclk),
        .rst_n (rst_tx_n),
        .d     (rx_clock_ok),
        .q     (rx_clock_ok_tx)
    );

    // ------------------------------------------------------------------------
    // Status and events
    // ------------------------------------------------------------------------
    wire crc_error_core;
    wire sync_lost_core;
    wire replay_core;
    wire nak_core;
    reg  link_up_last;

    // The event toggles are reset with the core, so a reset of a link
    // domain alone cannot fake an event.
    pulse_sync u_crc_event (
        .src_clk   (rx_sclk),
        .src_rst_n (rst_rx_buffer_n),
        .src_pulse (rx_crc_error),
        .dst_clk   (clk_core),
        .dst_rst_n (rst_core_n),
        .dst_pulse (crc_error_core)
    );

    pulse_sync u_sync_event (
        .src_clk   (rx_sclk),
        .src_rst_n (rst_rx_buffer_n),
        .src_pulse (rx_sync_lost),
        .dst_clk   (clk_core),
        .dst_rst_n (rst_core_n),
        .dst_pulse (sync_lost_core)
    );

    pulse_sync u_replay_event (
        .src_clk   (tx_sclk),
        .src_rst_n (rst_tx_buffer_n),
        .src_pulse (tx_replay_started),
        .dst_clk   (clk_core),
        .dst_rst_n (rst_core_n),
        .dst_pulse (replay_core)
    );

    pulse_sync u_nak_event (
        .src_clk   (tx_sclk),
        .src_rst_n (rst_tx_buffer_n),
        .src_pulse (tx_nak_sent),
        .dst_clk   (clk_core),
        .dst_rst_n (rst_core_n),
        .dst_pulse (nak_core)
    );

    assign link_up = link_up_open;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            link_up_last <= 1'b0;
            link_lost    <= 1'b0;
            link_event   <= 8'd0;
        end else begin
            link_up_last <= link_up_open;
            link_lost    <= link_up_last && !link_up_open;
            link_event   <= {4'd0, nak_core, sync_lost_core, replay_core, crc_error_core};
        end
    end

endmodule
