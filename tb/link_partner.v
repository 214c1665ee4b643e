// ============================================================================
// link_partner.v : link layer of the host and media partner models
// ============================================================================
`timescale 1ns/1ps

module link_partner #(
    parameter NAME           = "host",
    parameter NUM_TX_CLASSES = 2,
    parameter NUM_RX_CLASSES = 2,
    parameter RX_CAP_0       = 16,
    parameter RX_CAP_1       = 40,
    parameter RX_CAP_2       = 40,
    parameter QUEUE_WORDS    = 8192
) (
    // PHY, transmit side on the partner's own word clock
    input  wire        tx_clk,
    output reg  [31:0] tx_word,

    // PHY, receive side on the recovered word clock
    input  wire        rx_clk,
    input  wire [31:0] rx_word,
    input  wire        rx_aligned,
    input  wire        rx_clock_lost,
    output wire        rx_check_markers,
    output reg         rx_realign,

    // Frames to send, one word a cycle, all on tx_clk
    input  wire        txf_valid,
    output wire        txf_ready,
    input  wire [1:0]  txf_class,
    input  wire [31:0] txf_data,
    input  wire        txf_last,
    input  wire [7:0]  txf_flags,

    // Received frames per class, 29 payload words per block, on tx_clk
    output wire [2:0]  rxf_valid,
    input  wire [2:0]  rxf_ready,
    output wire [95:0] rxf_data,
    output wire [2:0]  rxf_last,
    output wire [2:0]  rxf_cut,
    output wire [23:0] rxf_flags,
    output wire [95:0] rxf_order,

    // Error injection budgets (running totals) and stalls
    input  wire [31:0] crc_budget,
    input  wire [31:0] drop_budget,
    input  wire [31:0] rx_crc_budget,
    input  wire [31:0] rx_drop_budget,
    input  wire        tx_hold,
    input  wire        credit_hold,

    // Status
    output reg         link_up,
    output reg  [31:0] up_count,
    output reg  [31:0] down_count,
    output reg  [31:0] dropped_frames
);

    localparam [7:0] SYNC          = 8'hB5;
    localparam       REPLAY_DEPTH  = 64;
    localparam       TIMEOUT       = 4096;
    localparam       MAX_CAP       = (RX_CAP_0 > RX_CAP_1) ? ((RX_CAP_0 > RX_CAP_2) ? RX_CAP_0 : RX_CAP_2)
                                                           : ((RX_CAP_1 > RX_CAP_2) ? RX_CAP_1 : RX_CAP_2);
    // Two spare slots per class hold the markers of frames cut by link loss
    localparam       SLOTS         = MAX_CAP + 2;

    // ========================================================================
    // State across the two clocks
    // ========================================================================
    // Each variable below has one writing process. The receive process runs
    // on the recovered clock and the transmit process on the partner's own
    // clock, as the two halves of a real partner would.

    // written by the receive side
    reg  [7:0]  peer_ack;
    reg         peer_ack_valid;
    integer     peer_ack_count;
    integer     peer_nak_count;
    reg  [11:0] peer_limit [0:2];
    reg         peer_ready;
    integer     sync_loss_count;
    integer     rx_down_seen;
    reg  [7:0]  rx_ack_seq;
    reg         rx_ack_valid;
    reg         rx_nak_pending;
    integer     freed_base [0:2];
    integer     held_base [0:2];
    integer     rx_wr_blk [0:2];
    integer     rx_link_written [0:2];
    reg  [31:0] rx_mem [0:3*SLOTS*29-1];
    reg  [7:0]  rx_blk_flags [0:3*SLOTS-1];
    reg  [31:0] rx_blk_order [0:3*SLOTS-1];
    reg  [31:0] delivered_total;
    integer     rx_crc_errors;
    integer     rx_blocks;
    integer     rx_crc_done;
    integer     rx_drop_done;

    // written by the transmit side
    integer     rx_rd_blk [0:2];
    integer     rx_rd_word [0:2];
    integer     freed_total [0:2];

    function integer rx_cap;
        input integer class_index;
        begin
            case (class_index)
                0:       rx_cap = RX_CAP_0;
                1:       rx_cap = RX_CAP_1;
                default: rx_cap = RX_CAP_2;
            endcase
        end
    endfunction

    // ========================================================================
    // CRC-32 as zlib.crc32 over words taken as big-endian bytes
    // ========================================================================
    function [31:0] crc_word;
        input [31:0] crc_in;
        input [31:0] data;
        reg   [31:0] crc;
        integer      byte_index;
        integer      bit_index;
        begin
            crc = crc_in;
            for (byte_index = 3; byte_index >= 0; byte_index = byte_index - 1) begin
                crc = crc ^ {24'd0, data[8 * byte_index +: 8]};
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
            end
            crc_word = crc;
        end
    endfunction

    task fail;
        input string message;
        begin
            $display("%0d ns %0s partner: protocol violation: %0s", $time, NAME, message);
            $fatal(1, "%0s partner stopped the run", NAME);
        end
    endtask

    // ========================================================================
    // Receive side
    // ========================================================================
    localparam RX_TRAIN = 0;
    localparam RX_BLOCK = 1;

    integer     rx_mode;
    integer     rx_index;
    integer     bad_syncs;
    reg  [31:0] rx_block [0:31];
    reg  [31:0] tp_history [0:1];
    reg  [7:0]  expected_seq;
    reg         frame_open [0:2];
    reg         resync [0:2];
    integer     rx_class;
    integer     k;
    integer     slot;
    reg  [31:0] crc;
    reg  [7:0]  seq;
    reg  [7:0]  flags;
    reg  [7:0]  gap;
    integer     credit_class;

    initial begin
        peer_ack        = 8'd0;
        peer_ack_valid  = 1'b0;
        peer_ack_count  = 0;
        peer_nak_count  = 0;
        peer_ready      = 1'b0;
        sync_loss_count = 0;
        rx_down_seen    = 0;
        rx_ack_seq      = 8'd0;
        rx_ack_valid    = 1'b0;
        rx_nak_pending  = 1'b0;
        rx_crc_errors   = 0;
        rx_blocks       = 0;
        rx_crc_done     = 0;
        rx_drop_done    = 0;
        delivered_total = 32'd0;
        rx_mode         = RX_TRAIN;
        rx_index        = 0;
        bad_syncs       = 0;
        expected_seq    = 8'd0;
        tp_history[0]   = 32'd0;
        tp_history[1]   = 32'd0;
        for (k = 0; k < 3; k = k + 1) begin
            peer_limit[k]      = 12'd0;
            freed_base[k]      = 0;
            held_base[k]       = 0;
            rx_wr_blk[k]       = 0;
            rx_link_written[k] = 0;
            frame_open[k]      = 1'b0;
            resync[k]          = 1'b0;
        end
    end

    // occupancy of one class FIFO in link blocks, markers excluded
    function integer link_held;
        input integer class_index;
        begin
            link_held = rx_link_written[class_index] - freed_total[class_index];
        end
    endfunction

    task start_epoch;
        begin
            expected_seq   = 8'd0;
            rx_ack_seq     = 8'd0;
            rx_ack_valid   = 1'b0;
            rx_nak_pending = 1'b0;
            peer_ack       = 8'd0;
            peer_ack_valid = 1'b0;
            bad_syncs      = 0;
            for (k = 0; k < 3; k = k + 1) begin
                peer_limit[k] = 12'd0;
                freed_base[k] = freed_total[k];
                held_base[k]  = link_held(k);
            end
        end
    endtask

    task push_block;
        input integer class_index;
        input [7:0]   block_flags;
        input         from_link;
        begin
            if (rx_wr_blk[class_index] - rx_rd_blk[class_index] >= SLOTS)
                fail($sformatf("class %0d receive FIFO has no slot left", class_index));
            slot = class_index * SLOTS + (rx_wr_blk[class_index] % SLOTS);
            for (k = 0; k < 29; k = k + 1)
                rx_mem[slot * 29 + k] = from_link ? rx_block[k + 2] : 32'd0;
            rx_blk_flags[slot] = block_flags;
            rx_blk_order[slot] = delivered_total;
            delivered_total    = delivered_total + 32'd1;
            if (from_link)
                rx_link_written[class_index] = rx_link_written[class_index] + 1;
            rx_wr_blk[class_index] = rx_wr_blk[class_index] + 1;
        end
    endtask

    task link_went_down;
        begin
            rx_mode        = RX_TRAIN;
            peer_ready     = 1'b0;
            expected_seq   = 8'd0;
            rx_ack_seq     = 8'd0;
            rx_ack_valid   = 1'b0;
            rx_nak_pending = 1'b0;
            peer_ack_valid = 1'b0;
            for (k = 0; k < 3; k = k + 1)
                peer_limit[k] = 12'd0;
            for (rx_class = 0; rx_class < NUM_RX_CLASSES; rx_class = rx_class + 1) begin
                if (frame_open[rx_class])
                    push_block(rx_class, 8'h82, 1'b0);
                frame_open[rx_class] = 1'b0;
                resync[rx_class]     = 1'b1;
            end
        end
    endtask

    task deliver;
        begin
            rx_class = {30'd0, rx_block[0][19:18]};
            flags    = rx_block[0][7:0];
            if (rx_class >= NUM_RX_CLASSES)
                fail($sformatf("DATA block seq %0d in class %0d, which this direction does not carry", seq, rx_class));
            if (flags[7:4] != 4'd0)
                fail($sformatf("DATA block seq %0d has reserved flags %02h", seq, flags));
            if ((flags[2] || flags[3]) && !flags[1])
                fail($sformatf("DATA block seq %0d has commit or abort without end of frame", seq));
            if (flags[2] && flags[3])
                fail($sformatf("DATA block seq %0d has both commit and abort", seq));

            if (resync[rx_class] && !flags[0] && !frame_open[rx_class]) begin
                $display("%0d ns %0s partner: class %0d block seq %0d continues a frame from before the link restart, discarded",
                         $time, NAME, rx_class, seq);
            end else begin
                resync[rx_class] = 1'b0;
                if (flags[0] && frame_open[rx_class])
                    fail($sformatf("class %0d block seq %0d starts a frame inside an open frame", rx_class, seq));
                if (!flags[0] && !frame_open[rx_class])
                    fail($sformatf("class %0d block seq %0d continues no open frame", rx_class, seq));
                if (link_held(rx_class) >= rx_cap(rx_class))
                    fail($sformatf("class %0d block seq %0d overflows the %0d-block FIFO: credit not obeyed",
                                   rx_class, seq, rx_cap(rx_class)));
                frame_open[rx_class] = !flags[1];
                push_block(rx_class, flags, 1'b1);
            end
        end
    endtask

    task process_block;
        begin
            rx_blocks = rx_blocks + 1;
            crc = 32'hFFFF_FFFF;
            for (k = 0; k < 31; k = k + 1)
                crc = crc_word(crc, rx_block[k]);
            crc = ~crc;
            seq = rx_block[0][15:8];

            if (rx_block[0][23:20] == 4'd1 && rx_drop_done < rx_drop_budget) begin
                rx_drop_done = rx_drop_done + 1;
            end else begin
                if (rx_block[0][23:20] == 4'd1 && rx_crc_done < rx_crc_budget) begin
                    rx_crc_done = rx_crc_done + 1;
                    crc = ~rx_block[31];
                end

                if (crc != rx_block[31]) begin
                    rx_crc_errors  = rx_crc_errors + 1;
                    rx_nak_pending = 1'b1;
                end else begin
                    // Header
                    if (rx_block[0][17:16] != 2'd0 || rx_block[1][7:0] != 8'd0)
                        fail($sformatf("block seq %0d has reserved header bits set: %08h %08h",
                                       seq, rx_block[0], rx_block[1]));
                    if (rx_block[1][23]) begin
                        peer_ack       = rx_block[1][31:24];
                        peer_ack_valid = 1'b1;
                        peer_ack_count = peer_ack_count + 1;
                    end
                    if (rx_block[1][22])
                        peer_nak_count = peer_nak_count + 1;
                    credit_class = {30'd0, rx_block[1][21:20]};
                    if (credit_class >= NUM_TX_CLASSES)
                        fail($sformatf("credit for class %0d, which this partner never sends", credit_class));
                    peer_limit[credit_class] = rx_block[1][19:8];

                    // Payload
                    case (rx_block[0][23:20])
                        4'd0: ;
                        4'd1: begin
                            if (seq == expected_seq) begin
                                deliver;
                                expected_seq   = expected_seq + 8'd1;
                                rx_ack_seq     = seq;
                                rx_ack_valid   = 1'b1;
                                rx_nak_pending = 1'b0;
                            end else begin
                                gap = seq - expected_seq;
                                if (gap < 8'd128)
                                    rx_nak_pending = 1'b1;
                            end
                        end
                        default:
                            fail($sformatf("block type %0d", rx_block[0][23:20]));
                    endcase
                end
            end
        end
    endtask

    always @(posedge rx_clk) begin
        if (rx_down_seen != down_count) begin
            rx_down_seen = down_count;
            link_went_down;
        end

        if (rx_mode == RX_TRAIN) begin
            // TP status is the word ahead of the 0, FFFF_FFFF pair
            if (tp_history[0] == 32'd0 && rx_word == 32'hFFFF_FFFF && rx_aligned) begin
                if (tp_history[1] == 32'hCCCC_CCCC)
                    peer_ready = 1'b1;
                else if (tp_history[1] == 32'hAAAA_AAAA)
                    peer_ready = 1'b0;
            end
            tp_history[1] = tp_history[0];
            tp_history[0] = rx_word;

            if (rx_word[31:24] == SYNC && rx_word[23:20] <= 4'd1 && peer_ready && rx_aligned) begin
                rx_mode  = RX_BLOCK;
                rx_index = 0;
                start_epoch;
            end
        end

        if (rx_mode == RX_BLOCK) begin
            rx_block[rx_index] = rx_word;
            rx_index = rx_index + 1;
            if (rx_index == 32) begin
                rx_index = 0;
                if (rx_block[0][31:24] != SYNC) begin
                    bad_syncs = bad_syncs + 1;
                    if (bad_syncs >= 4) begin
                        sync_loss_count = sync_loss_count + 1;
                        link_went_down;
                    end
                end else begin
                    bad_syncs = 0;
                    process_block;
                end
            end
        end
    end

    // ========================================================================
    // Receive FIFO read ports
    // ========================================================================
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_rx_port
            wire [7:0] head_flags = rx_blk_flags[g * SLOTS + (rx_rd_blk[g] % SLOTS)];
            assign rxf_valid[g]          = (g < NUM_RX_CLASSES) && (rx_rd_blk[g] != rx_wr_blk[g]);
            assign rxf_data[32 * g +: 32] = rx_mem[(g * SLOTS + (rx_rd_blk[g] % SLOTS)) * 29 + rx_rd_word[g]];
            assign rxf_flags[8 * g +: 8]  = head_flags;
            assign rxf_last[g]           = (rx_rd_word[g] == 28) && head_flags[1];
            assign rxf_cut[g]            = head_flags[7];
            // Delivery order across classes, for consumers that need the
            // order of the link rather than that of each class
            assign rxf_order[32 * g +: 32] = rx_blk_order[g * SLOTS + (rx_rd_blk[g] % SLOTS)];
        end
    endgenerate

    integer port;

    initial begin
        for (port = 0; port < 3; port = port + 1) begin
            rx_rd_blk[port]   = 0;
            rx_rd_word[port]  = 0;
            freed_total[port] = 0;
        end
    end

    always @(posedge tx_clk) begin
        for (port = 0; port < NUM_RX_CLASSES; port = port + 1) begin
            if (rxf_valid[port] && rxf_ready[port]) begin
                if (rx_rd_word[port] == 28) begin
                    rx_rd_word[port] <= 0;
                    rx_rd_blk[port]  <= rx_rd_blk[port] + 1;
                    if (!rx_blk_flags[port * SLOTS + (rx_rd_blk[port] % SLOTS)][7])
                        freed_total[port] <= freed_total[port] + 1;
                end else begin
                    rx_rd_word[port] <= rx_rd_word[port] + 1;
                end
            end
        end
    end

    // ========================================================================
    // Transmit queues
    // ========================================================================
    // Word layout: [31:0] data, [32] last word of frame, [40:33] flags
    reg  [40:0] tx_queue [0:3*QUEUE_WORDS-1];
    integer     queue_wr [0:2];
    integer     queue_rd [0:2];
    integer     queue_lasts_written [0:2];
    integer     queue_lasts_read [0:2];
    reg         frame_started [0:2];
    reg         tail_open [0:2];
    integer     drop_frames [0:2];
    integer     queued;

    assign txf_ready = (txf_class < NUM_TX_CLASSES) &&
                       (queue_wr[txf_class] - queue_rd[txf_class] < QUEUE_WORDS);

    always @(posedge tx_clk) begin
        if (txf_valid && txf_ready) begin
            tx_queue[txf_class * QUEUE_WORDS + (queue_wr[txf_class] % QUEUE_WORDS)] <= {txf_flags, txf_last, txf_data};
            queue_wr[txf_class]  <= queue_wr[txf_class] + 1;
            tail_open[txf_class] <= !txf_last;
            if (txf_last)
                queue_lasts_written[txf_class] <= queue_lasts_written[txf_class] + 1;
        end
    end

    // ========================================================================
    // Transmit side
    // ========================================================================
    localparam TX_TRAIN = 0;
    localparam TX_UP    = 1;

    integer     tx_mode;
    integer     tp_index;
    integer     status_c_sent;
    reg         status_c_now;
    integer     sync_loss_seen;
    integer     word_index;
    reg  [31:0] out_block [0:31];
    reg  [31:0] replay_mem [0:REPLAY_DEPTH*32-1];

    reg  [7:0]  next_seq;
    reg  [7:0]  base_seq;
    integer     outstanding;
    reg         replay_active;
    reg  [7:0]  replay_seq;
    reg         nak_ignore;
    integer     nak_seen;
    integer     ack_seen;
    integer     idle_cycles;
    reg  [11:0] sent_count [0:2];
    reg  [11:0] advertised [0:2];
    integer     credit_turn;
    integer     class_turn;
    integer     tx_crc_done;
    integer     tx_drop_done;
    integer     chosen;
    integer     candidate;
    integer     c;
    integer     w;
    reg  [7:0]  distance;
    reg  [7:0]  replay_lead;
    reg  [11:0] room;
    reg  [40:0] entry;
    reg  [31:0] block_crc;
    reg         corrupt;

    // statistics
    integer     blocks_sent;
    integer     data_blocks_sent;
    integer     replays;
    integer     timeouts;

    assign rx_check_markers = (tx_mode == TX_TRAIN);

    initial begin
        tx_word        = 32'hAAAA_AAAA;
        rx_realign     = 1'b0;
        link_up        = 1'b0;
        up_count       = 32'd0;
        down_count     = 32'd0;
        dropped_frames = 32'd0;
        tx_mode        = TX_TRAIN;
        tp_index       = 0;
        status_c_sent  = 0;
        status_c_now   = 1'b0;
        sync_loss_seen = 0;
        word_index     = 0;
        credit_turn    = 0;
        class_turn     = 0;
        tx_crc_done    = 0;
        tx_drop_done   = 0;
        blocks_sent      = 0;
        data_blocks_sent = 0;
        replays          = 0;
        timeouts         = 0;
        reset_counters;
        for (c = 0; c < 3; c = c + 1) begin
            queue_wr[c]            = 0;
            queue_rd[c]            = 0;
            queue_lasts_written[c] = 0;
            queue_lasts_read[c]    = 0;
            frame_started[c]       = 1'b0;
            tail_open[c]           = 1'b0;
            drop_frames[c]         = 0;
            advertised[c]          = 12'd0;
        end
    end

    task reset_counters;
        begin
            next_seq      = 8'd0;
            base_seq      = 8'd0;
            outstanding   = 0;
            replay_active = 1'b0;
            replay_seq    = 8'd0;
            nak_ignore    = 1'b0;
            nak_seen      = peer_nak_count;
            ack_seen      = peer_ack_count;
            idle_cycles   = 0;
            for (c = 0; c < 3; c = c + 1)
                sent_count[c] = 12'd0;
        end
    endtask

    function [31:0] tp_word;
        input integer index;
        input         status_c;
        begin
            case (index)
                28:      tp_word = status_c ? 32'hCCCC_CCCC : 32'hAAAA_AAAA;
                29:      tp_word = 32'h0000_0000;
                30:      tp_word = 32'hFFFF_FFFF;
                default: tp_word = 32'hAAAA_AAAA;
            endcase
        end
    endfunction

    function [11:0] credit_limit;
        input integer class_index;
        integer       limit;
        begin
            limit = freed_total[class_index] - freed_base[class_index]
                  + rx_cap(class_index) - held_base[class_index];
            credit_limit = limit[11:0];
        end
    endfunction


    // a class can start a block when its frame end or a full block is queued
    function block_ready;
        input integer class_index;
        begin
            block_ready = (queue_lasts_written[class_index] != queue_lasts_read[class_index]) ||
                          (queue_wr[class_index] - queue_rd[class_index] >= 29);
        end
    endfunction

    task go_down;
        begin
            tx_mode       = TX_TRAIN;
            tp_index      = 0;
            status_c_sent = 0;
            link_up       = 1'b0;
            down_count    = down_count + 1;
            rx_realign    = ~rx_realign;
            if (outstanding > 0)
                $display("%0d ns %0s partner: link down with %0d blocks unacknowledged, dropped",
                         $time, NAME, outstanding);
            // Leaving UP empties the queues, so every frame queued before the
            // loss is dropped, a partly queued one included
            for (c = 0; c < NUM_TX_CLASSES; c = c + 1) begin
                queued           = queue_lasts_written[c] - queue_lasts_read[c] + (tail_open[c] ? 1 : 0);
                dropped_frames   = dropped_frames + queued - drop_frames[c];
                drop_frames[c]   = queued;
                frame_started[c] = 1'b0;
            end
            reset_counters;
        end
    endtask

    task take_acks;
        begin
            if (peer_ack_count != ack_seen) begin
                ack_seen = peer_ack_count;
                if (peer_ack_valid) begin
                    distance = peer_ack + 8'd1 - base_seq;
                    if ({24'd0, distance} > outstanding)
                        fail($sformatf("ack %0d is outside the %0d outstanding blocks from seq %0d",
                                       peer_ack, outstanding, base_seq));
                    if (distance != 0) begin
                        base_seq    = peer_ack + 8'd1;
                        outstanding = outstanding - {24'd0, distance};
                        idle_cycles = 0;
                    end
                end
            end
            if (peer_nak_count != nak_seen) begin
                nak_seen = peer_nak_count;
                if (!nak_ignore && outstanding > 0) begin
                    replay_active = 1'b1;
                    replay_seq    = base_seq;
                    nak_ignore    = 1'b1;
                    replays       = replays + 1;
                end
            end
        end
    endtask

    task discard_dropped_frames;
        begin
            for (c = 0; c < NUM_TX_CLASSES; c = c + 1) begin
                while (drop_frames[c] > 0 && queue_rd[c] != queue_wr[c]) begin
                    entry = tx_queue[c * QUEUE_WORDS + (queue_rd[c] % QUEUE_WORDS)];
                    queue_rd[c] = queue_rd[c] + 1;
                    if (entry[32]) begin
                        queue_lasts_read[c] = queue_lasts_read[c] + 1;
                        drop_frames[c]      = drop_frames[c] - 1;
                    end
                end
            end
        end
    endtask

    task build_idle;
        begin
            out_block[0] = {SYNC, 4'd0, 2'd0, 2'd0, next_seq, 8'd0};
            for (w = 2; w < 31; w = w + 1)
                out_block[w] = 32'd0;
        end
    endtask

    task build_new_data;
        input integer class_index;
        reg [7:0] block_flags;
        reg       done;
        begin
            block_flags = frame_started[class_index] ? 8'h00 : 8'h01;
            frame_started[class_index] = 1'b1;
            done = 1'b0;
            for (w = 2; w < 31; w = w + 1) begin
                if (!done) begin
                    entry = tx_queue[class_index * QUEUE_WORDS + (queue_rd[class_index] % QUEUE_WORDS)];
                    queue_rd[class_index] = queue_rd[class_index] + 1;
                    out_block[w] = entry[31:0];
                    if (entry[32]) begin
                        done = 1'b1;
                        queue_lasts_read[class_index] = queue_lasts_read[class_index] + 1;
                        block_flags = block_flags | 8'h02 | (entry[40:33] & 8'h0C);
                        frame_started[class_index] = 1'b0;
                    end
                end else begin
                    out_block[w] = 32'd0;
                end
            end
            out_block[0] = {SYNC, 4'd1, class_index[1:0], 2'd0, next_seq, block_flags};
            for (w = 0; w < 32; w = w + 1)
                replay_mem[next_seq[5:0] * 32 + w] = out_block[w];
            next_seq    = next_seq + 8'd1;
            outstanding = outstanding + 1;
            sent_count[class_index] = sent_count[class_index] + 12'd1;
        end
    endtask

    task build_block;
        begin
            take_acks;
            discard_dropped_frames;

            // Replay catches up with acks that arrived meanwhile
            replay_lead = replay_seq - base_seq;
            if (replay_active && {24'd0, replay_lead} >= outstanding) begin
                if (outstanding == 0)
                    replay_active = 1'b0;
                else
                    replay_seq = base_seq;
            end

            chosen = -1;
            if (replay_active) begin
                for (w = 0; w < 32; w = w + 1)
                    out_block[w] = replay_mem[replay_seq[5:0] * 32 + w];
                if (replay_seq == base_seq)
                    nak_ignore = 1'b0;
                replay_seq = replay_seq + 8'd1;
                if (replay_seq == next_seq)
                    replay_active = 1'b0;
                chosen = {30'd0, out_block[0][19:18]};
            end else if (!tx_hold && outstanding < REPLAY_DEPTH) begin
                for (candidate = 0; candidate < NUM_TX_CLASSES; candidate = candidate + 1) begin
                    c = (class_turn + candidate) % NUM_TX_CLASSES;
                    room = peer_limit[c] - sent_count[c];
                    if (chosen < 0 && block_ready(c) && room >= 12'd1 && room <= 12'd2047)
                        chosen = c;
                end
                if (chosen >= 0) begin
                    class_turn = (chosen + 1) % NUM_TX_CLASSES;
                    build_new_data(chosen);
                end
            end

            if (chosen < 0)
                build_idle;

            // Error injection applies to DATA blocks, first sends and replays
            corrupt = 1'b0;
            if (chosen >= 0 && tx_drop_done < drop_budget) begin
                tx_drop_done = tx_drop_done + 1;
                build_idle;
                chosen = -1;
            end else if (chosen >= 0 && tx_crc_done < crc_budget) begin
                tx_crc_done = tx_crc_done + 1;
                corrupt = 1'b1;
            end

            // Credits are frozen while the partner withholds them
            if (!credit_hold)
                advertised[credit_turn] = credit_limit(credit_turn);
            out_block[1] = {rx_ack_seq, rx_ack_valid, rx_nak_pending, credit_turn[1:0],
                            advertised[credit_turn], 8'd0};
            credit_turn  = (credit_turn + 1) % NUM_RX_CLASSES;

            block_crc = 32'hFFFF_FFFF;
            for (w = 0; w < 31; w = w + 1)
                block_crc = crc_word(block_crc, out_block[w]);
            out_block[31] = ~block_crc ^ {31'd0, corrupt};

            blocks_sent = blocks_sent + 1;
            if (chosen >= 0)
                data_blocks_sent = data_blocks_sent + 1;
        end
    endtask

    always @(posedge tx_clk) begin
        if (outstanding > 0)
            idle_cycles = idle_cycles + 1;
        else
            idle_cycles = 0;

        if (tx_mode == TX_UP &&
            (rx_clock_lost || !rx_aligned || sync_loss_count != sync_loss_seen)) begin
            sync_loss_seen = sync_loss_count;
            go_down;
        end
        sync_loss_seen = sync_loss_count;

        if (tx_mode == TX_TRAIN) begin
            if (tp_index == 28)
                status_c_now = rx_aligned && !rx_clock_lost;
            tx_word <= tp_word(tp_index, status_c_now);
            // Two whole patterns with status C go out after the peer's C was
            // first seen, so a peer that aligned late still sees ours
            // before this side stops sending the pattern.
            if (tp_index == 31) begin
                status_c_sent = (status_c_now && peer_ready) ? status_c_sent + 1 : 0;
                if (status_c_sent >= 2 && peer_ready && rx_down_seen == down_count &&
                    rx_aligned && !rx_clock_lost) begin
                    tx_mode    = TX_UP;
                    word_index = 0;
                    link_up    = 1'b1;
                    up_count   = up_count + 1;
                    reset_counters;
                end
            end
            tp_index = (tp_index + 1) % 32;
        end else begin
            if (word_index == 0) begin
                if (idle_cycles >= TIMEOUT && outstanding > 0) begin
                    replay_active = 1'b1;
                    replay_seq    = base_seq;
                    idle_cycles   = 0;
                    timeouts      = timeouts + 1;
                end
                build_block;
            end
            tx_word <= out_block[word_index];
            word_index = (word_index + 1) % 32;
        end
    end

endmodule
