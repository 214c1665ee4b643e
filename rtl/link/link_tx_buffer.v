// ============================================================================
// link_tx_buffer.v : core block interface, credits and replay buffer
// ============================================================================
// The replay buffer is also the crossing into the transmit clock. The core
// writes each block into the slot of its future sequence number, and the
// transmit side reads it for the first send and for every replay. Written
// and acknowledged block counts cross as Gray codes, and both sides are reset
// by the core reset only. When the link leaves UP the core side drops every
// beat until the next UP, and the transmit side moves the
// acknowledged count up to the written count before the link may train
// again, so the buffer is empty on both sides at the next UP.
module link_tx_buffer #(
    parameter NUM_CLASSES = 2
) (
    input  wire                       clk_core,
    input  wire                       rst_core_n,
    input  wire                       link_up,
    input  wire                       link_up_next,
    input  wire [12*NUM_CLASSES-1:0]  partner_limit,
    input  wire                       partner_limit_update,

    input  wire                       tx_valid,
    output reg                        tx_ready,
    input  wire [1:0]                 tx_class,
    input  wire [7:0]                 tx_flags,
    input  wire [63:0]                tx_data,
    input  wire                       tx_last,
    output reg  [NUM_CLASSES-1:0]     tx_credit_ok,

    input  wire                       tx_clk,
    input  wire                       tx_rst_n,
    input  wire                       ack_advance,
    output wire [7:0]                 ack_pointer,
    output wire [7:0]                 write_pointer,
    input  wire [9:0]                 read_address,
    output reg  [71:0]                read_data
);

    // ------------------------------------------------------------------------
    // Block RAM, 64 slots of 16 entries
    // ------------------------------------------------------------------------
    // The RAM output is registered once more in the fabric, because the
    // unregistered DP16KD output alone takes most of a 150 MHz cycle.
    reg [71:0] memory [0:1023];
    reg [71:0] memory_data;

    always @(posedge tx_clk) begin
        memory_data <= memory[read_address];
        read_data   <= memory_data;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    reg  [7:0] written;
    reg  [7:0] written_gray;
    reg  [7:0] acked;
    reg  [7:0] acked_gray;
    reg  [3:0] beat;
    reg        block_live;
    reg  [1:0] block_class;
    reg  [5:0] block_flags;
    wire [7:0] acked_gray_core;
    reg  [7:0] acked_core;
    wire [7:0] in_buffer    = written - acked_core;
    wire [7:0] written_next = written + 8'd1;
    wire       first_beat   = (beat == 4'd0);
    wire       last_beat    = (beat == 4'd14);
    wire       accept       = tx_valid && tx_ready;
    wire       block_done   = accept && last_beat && block_live && link_up;

    // The spare byte of every entry holds the class and flags 5:0. Flags
    // 7:6 are reserved and sent as zero, and the beat count, not tx_last,
    // ends a block.
    /* verilator lint_off UNUSEDSIGNAL */
    wire       unused_inputs = tx_last ^ (^tx_flags[7:6]);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [7:0] spare = first_beat ? {tx_class, tx_flags[5:0]} : {block_class, block_flags};

    // tx_ready is a flop set from the next beat count and link state. The
    // room test uses the acknowledged count one cycle old, which can only
    // hold a full buffer closed one cycle longer. While the link is not up
    // every beat is taken and dropped, so a block that a transport began
    // before a loss drains whole and never reaches the next session.
    wire next_first = accept ? last_beat : first_beat;
    wire next_room  = block_done ? (in_buffer < 8'd63) : (in_buffer < 8'd64);

    always @(posedge clk_core) begin
        if (accept)
            memory[{written[5:0], beat}] <= {spare, tx_data};
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            written      <= 8'd0;
            written_gray <= 8'd0;
            beat         <= 4'd0;
            block_live   <= 1'b0;
            block_class  <= 2'd0;
            block_flags  <= 6'd0;
            acked_core   <= 8'd0;
            tx_ready     <= 1'b0;
        end else begin
            acked_core <= gray_to_binary(acked_gray_core);
            tx_ready   <= !next_first || !link_up_next || next_room;
            if (accept) begin
                if (first_beat) begin
                    block_class <= tx_class;
                    block_flags <= tx_flags[5:0];
                    block_live  <= 1'b1;
                end
                if (last_beat)
                    beat <= 4'd0;
                else
                    beat <= beat + 4'd1;
            end
            if (block_done) begin
                written      <= written_next;
                written_gray <= written_next ^ (written_next >> 1);
            end

            // a block begun before a link loss is taken in full and dropped
            if (!link_up)
                block_live <= 1'b0;
        end
    end

    sync_bit #(.WIDTH(8)) u_acked_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (acked_gray),
        .q     (acked_gray_core)
    );

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    // Each credit flag is a flop loaded with the test on the next limit and
    // sent count. Both candidate limits are tested against the sent count and
    // against one more, so the count and update strobes only select a result.
    genvar c;
    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : g_credit
            reg  [11:0] limit;
            reg  [11:0] sent;
            wire [11:0] limit_next = partner_limit_update ? partner_limit[12*c +: 12] : limit;
            wire [11:0] room_kept  = limit - sent;
            wire [11:0] room_new   = partner_limit[12*c +: 12] - sent;
            wire        take       = accept && first_beat && tx_class == c;
            wire        room       = partner_limit_update ? credit_test(room_new, take)
                                                          : credit_test(room_kept, take);

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    limit           <= 12'd0;
                    sent            <= 12'd0;
                    tx_credit_ok[c] <= 1'b0;
                end else if (!link_up) begin
                    limit           <= 12'd0;
                    sent            <= 12'd0;
                    tx_credit_ok[c] <= 1'b0;
                end else begin
                    limit           <= limit_next;
                    tx_credit_ok[c] <= link_up_next && room;
                    if (take)
                        sent <= sent + 12'd1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Transmit side
    // ------------------------------------------------------------------------
    wire [7:0] written_gray_tx;
    reg  [8:0] written_parity;
    reg  [7:0] written_tx;
    wire [7:0] acked_next = acked + 8'd1;

    assign ack_pointer   = acked;
    assign write_pointer = written_tx;

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            acked      <= 8'd0;
            acked_gray <= 8'd0;
            written_parity <= 9'd0;
            written_tx     <= 8'd0;
        end else begin
            written_parity <= gray_parity(written_gray_tx);
            written_tx     <= parity_to_binary(written_parity);
            if (ack_advance) begin
                acked      <= acked_next;
                acked_gray <= acked_next ^ (acked_next >> 1);
            end
        end
    end

    sync_bit #(.WIDTH(8)) u_written_sync (
        .clk   (tx_clk),
        .rst_n (tx_rst_n),
        .d     (written_gray),
        .q     (written_gray_tx)
    );

    // room after this cycle's send lies in 1 to 2047
    function credit_test;
        input [11:0] room;
        input        take;
        begin
            if (take)
                credit_test = (room != 12'd1) && (room != 12'd0) && (!room[11] || room == 12'd2048);
            else
                credit_test = (room != 12'd0) && !room[11];
        end
    endfunction

    // Each bit is the parity of the Gray bits at and above it, written flat
    // so that it maps to a tree and not to a chain. The transmit side splits
    // it over two cycles, parities within each nibble first, because the
    // mapper shares the flat form back into a chain.
    function [8:0] gray_parity;
        input [7:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                gray_parity[bit_index] = ^(((gray >> (4 * (bit_index / 4))) & 8'h0F) >> (bit_index % 4));
            gray_parity[8] = ^gray[7:4];
        end
    endfunction

    function [7:0] parity_to_binary;
        input [8:0] parity;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                parity_to_binary[bit_index] = parity[bit_index] ^ (parity[8] && bit_index < 4);
        end
    endfunction

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                gray_to_binary[bit_index] = ^(gray >> bit_index);
        end
    endfunction

endmodule
