// ============================================================================
// link_rx.v : receive block framing, CRC and sequence check
// ============================================================================
module link_rx #(
    parameter NUM_RX_CLASSES = 2,
    parameter NUM_TX_CLASSES = 2
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          buffer_ready,

    input  wire [31:0]                   word,
    input  wire [31:0]                   word_ahead,
    input  wire                          word_sync,
    input  wire                          word_valid,

    input  wire [NUM_RX_CLASSES-1:0]     class_space,
    output reg                           fifo_write,
    output reg  [1:0]                    fifo_class,
    output reg  [3:0]                    fifo_beat,
    output reg  [71:0]                   fifo_data,
    output reg                           fifo_commit,

    output reg  [7:0]                    ack_seq,
    output reg                           ack_valid,
    output reg                           nak,

    output reg  [7:0]                    partner_ack_seq,
    output reg                           partner_ack_valid,
    output reg                           partner_nak,
    output reg  [12*NUM_TX_CLASSES-1:0]  partner_limit,

    output reg                           crc_error,
    output reg                           sync_lost
);

    localparam [3:0] TYPE_DATA  = 4'd1;
    localparam [9:0] HUNT_LIMIT = 10'd1023;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    // Before the first sync byte every word is a training pattern word, and
    // none of those has B5 in its top byte.
    reg        framed;
    reg  [4:0] index;
    reg  [9:0] hunt_timer;
    reg  [1:0] bad_syncs;

    wire       sync_byte = word_sync;
    wire       in_block  = word_valid && (framed || sync_byte);
    wire [4:0] position  = framed ? index : 5'd0;

    // The word positions that the block logic tests are decoded a cycle
    // ahead, from the position that follows this one.
    reg at_first;
    reg at_link;
    reg at_room;
    reg at_tail;
    reg at_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_first <= 1'b1;
            at_link  <= 1'b0;
            at_room  <= 1'b0;
            at_tail  <= 1'b0;
            at_last  <= 1'b0;
        end else begin
            at_first <= !in_block || (position == 5'd31);
            at_link  <= in_block && (position == 5'd0);
            at_room  <= in_block && (position == 5'd1);
            at_tail  <= in_block && (position == 5'd29);
            at_last  <= in_block && (position == 5'd30);
        end
    end

    // ------------------------------------------------------------------------
    // CRC
    // ------------------------------------------------------------------------
    // The update is split into its state and data parts, and the data part
    // is taken from the word of the next cycle, which the training block
    // offers a cycle early.
    reg  [31:0] crc;
    reg  [31:0] crc_data;
    wire [31:0] crc_state;
    wire [31:0] crc_data_next;
    wire [31:0] crc_next = crc_state ^ crc_data;

    // the register holds 32'hFFFF_FFFF whenever a block may start
    link_crc32 u_crc_state (
        .crc_in    (crc),
        .data      (32'd0),
        .data_next (32'd0),
        .crc_out   (crc_state)
    );

    link_crc32 u_crc_data (
        .crc_in    (32'd0),
        .data      (word_ahead),
        .data_next (32'd0),
        .crc_out   (crc_data_next)
    );

    always @(posedge clk)
        crc_data <= crc_data_next;

    // Word 31 is compared with the CRC a cycle early, from the word offered
    // ahead, and only the registered bit matches are combined on word 31.
    reg  [31:0] crc_match;

    always @(posedge clk)
        crc_match <= crc_next ^ word_ahead;

    wire crc_good = &crc_match;

    // ------------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------------
    reg        header_sync;
    reg  [3:0] header_type;
    reg  [1:0] header_class;
    reg  [7:0] header_seq;
    reg  [7:0] header_flags;
    reg [31:8] header_link;
    reg        block_write;
    reg [31:0] payload_high;
    reg  [7:0] expected;

    // Room is looked up at word 2. A block committed at word 31 of the
    // previous block is counted by the FIFO during word 0 and shows in its
    // registered room flags from word 2 on.
    wire [3:0] space_padded = {{(4-NUM_RX_CLASSES){1'b0}}, class_space};
    wire [3:0] class_known  = {{(4-NUM_RX_CLASSES){1'b0}}, {NUM_RX_CLASSES{1'b1}}};
    reg        header_data;

    // the sequence tests settle by word 30, so word 31 adds only the CRC test
    reg  [7:0] seq_distance;
    reg        in_order;
    reg        ahead;
    reg        block_end;
    reg        block_ok;
    wire       block_good   = header_sync && crc_good;

    // the sequence test at word 30 takes this distance from word 29, and
    // both operands are settled from word 1 on
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            seq_distance <= 8'd0;
        else
            seq_distance <= header_seq - expected;
    end

    integer c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framed            <= 1'b0;
            index             <= 5'd0;
            hunt_timer        <= 10'd0;
            bad_syncs         <= 2'd0;
            crc               <= 32'hFFFF_FFFF;
            header_sync       <= 1'b0;
            header_type       <= 4'd0;
            header_class      <= 2'd0;
            header_seq        <= 8'd0;
            header_flags      <= 8'd0;
            header_link       <= 24'd0;
            block_write       <= 1'b0;
            header_data       <= 1'b0;
            in_order          <= 1'b0;
            ahead             <= 1'b0;
            block_end         <= 1'b0;
            block_ok          <= 1'b0;
            expected          <= 8'd0;
            ack_seq           <= 8'd0;
            ack_valid         <= 1'b0;
            nak               <= 1'b0;
            partner_ack_seq   <= 8'd0;
            partner_ack_valid <= 1'b0;
            partner_nak       <= 1'b0;
            partner_limit     <= {12*NUM_TX_CLASSES{1'b0}};
            fifo_write        <= 1'b0;
            fifo_commit       <= 1'b0;
            crc_error         <= 1'b0;
            sync_lost         <= 1'b0;
        end else begin
            fifo_write  <= 1'b0;
            fifo_commit <= 1'b0;
            crc_error   <= 1'b0;
            sync_lost   <= 1'b0;
            block_end   <= 1'b0;

            if (!buffer_ready)
                block_write <= 1'b0;

            if (!word_valid) begin
                // link not up: counters restart from zero at the next UP
                crc               <= 32'hFFFF_FFFF;
                framed            <= 1'b0;
                hunt_timer        <= 10'd0;
                bad_syncs         <= 2'd0;
                block_write       <= 1'b0;
                expected          <= 8'd0;
                ack_seq           <= 8'd0;
                ack_valid         <= 1'b0;
                nak               <= 1'b0;
                partner_ack_seq   <= 8'd0;
                partner_ack_valid <= 1'b0;
                partner_nak       <= 1'b0;
                partner_limit     <= {12*NUM_TX_CLASSES{1'b0}};
            end else begin
                // Outcome of the block that ended in the last cycle. A block
                // refused for lack of room is not acknowledged, so the
                // partner sends it again.
                if (block_end) begin
                    if (block_ok) begin
                        partner_ack_seq   <= header_link[31:24];
                        partner_ack_valid <= header_link[23];
                        partner_nak       <= header_link[22];
                        for (c = 0; c < NUM_TX_CLASSES; c = c + 1)
                            if (header_link[21:20] == c[1:0])
                                partner_limit[12*c +: 12] <= header_link[19:8];
                    end else begin
                        nak <= 1'b1;
                    end

                    if (fifo_commit) begin
                        expected  <= expected + 8'd1;
                        ack_seq   <= header_seq;
                        ack_valid <= 1'b1;
                        nak       <= 1'b0;
                    end else if (block_ok && ahead) begin
                        nak <= 1'b1;
                    end
                end

                // first sync
                if (!framed) begin
                    hunt_timer <= hunt_timer + 10'd1;
                    if (sync_byte) begin
                        framed <= 1'b1;
                        index  <= 5'd1;
                    end else if (hunt_timer == HUNT_LIMIT) begin
                        sync_lost <= 1'b1;
                    end
                end else begin
                    index <= index + 5'd1;
                end

                if (!in_block || at_last)
                    crc <= 32'hFFFF_FFFF;
                else
                    crc <= crc_next;

                if (in_block) begin
                    if (at_first) begin
                        header_sync  <= sync_byte;
                        header_type  <= word[23:20];
                        header_class <= word[19:18];
                        header_seq   <= word[15:8];
                        header_flags <= word[7:0];
                        header_data  <= sync_byte && (word[23:20] == TYPE_DATA) &&
                                        class_known[word[19:18]];
                        block_write  <= 1'b0;
                        if (framed) begin
                            if (sync_byte) begin
                                bad_syncs <= 2'd0;
                            end else begin
                                bad_syncs <= bad_syncs + 2'd1;
                                if (bad_syncs == 2'd3)
                                    sync_lost <= 1'b1;
                            end
                        end
                    end else if (at_link) begin
                        header_link <= word[31:8];
                    end else if (!at_last) begin
                        if (at_room)
                            block_write <= header_data && space_padded[header_class] && buffer_ready;
                        if (at_tail) begin
                            in_order <= (header_type == TYPE_DATA) && (seq_distance == 8'd0);
                            ahead    <= (header_type == TYPE_DATA) && (seq_distance != 8'd0) && !seq_distance[7];
                        end
                        if (index[0] || at_tail)
                            fifo_write <= block_write && buffer_ready;
                    end
                end

                // Only the commit is decided on word 31 itself. The rest of
                // the outcome follows a cycle later, while the header
                // registers still hold this block. Word 31 is always inside
                // a block, so the position alone selects it.
                if (at_last) begin
                    block_end   <= 1'b1;
                    block_ok    <= block_good;
                    crc_error   <= !crc_good;
                    fifo_commit <= block_good && in_order && block_write && buffer_ready;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Payload beats
    // ------------------------------------------------------------------------
    // The beat fields are loaded in every cycle and only fifo_write and
    // fifo_commit qualify them, which keeps the framing logic off their
    // enables.
    always @(posedge clk) begin
        payload_high <= word;
        fifo_class   <= header_class;
        fifo_beat    <= at_tail ? 4'd14 : index[4:1] - 4'd1;
        fifo_data    <= at_tail ? {header_flags, word, 32'd0} : {header_flags, payload_high, word};
    end

endmodule
