// ============================================================================
// link_tx.v : link state, block transmitter with replay, training pattern
// ============================================================================
module link_tx #(
    parameter NUM_RX_CLASSES = 2
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          buffer_ready,
    input  wire                          rx_flushed,

    input  wire                          rx_trained,
    input  wire                          rx_partner_ready,
    input  wire                          rx_clock_ok,

    input  wire [7:0]                    ack_seq,
    input  wire                          ack_valid,
    input  wire                          nak,
    input  wire [12*NUM_RX_CLASSES-1:0]  rx_limit,
    input  wire [7:0]                    partner_ack_seq,
    input  wire                          partner_ack_valid,
    input  wire                          partner_nak,

    input  wire [7:0]                    write_pointer,
    input  wire [7:0]                    ack_pointer,
    output wire                          ack_advance,
    output reg  [9:0]                    read_address,
    input  wire [71:0]                   read_data,

    output reg  [31:0]                   tx_word,
    output reg                           link_up,
    output reg                           retrain_request,
    output reg                           replay_started,
    output reg                           nak_sent
);

    localparam integer LAST_VALUE   = NUM_RX_CLASSES - 1;
    localparam [1:0]   LAST_CLASS   = LAST_VALUE[1:0];
    localparam [7:0]   SYNC         = 8'hB5;
    localparam [6:0]   DOWN_MINIMUM = 7'd127;
    localparam [1:0]   TAIL_PERIODS = 2'd2;

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------
    // After UP the training pattern runs for two more whole periods with
    // status C, so a partner that has just become aligned still sees C.
    localparam [1:0] L_DOWN  = 2'd0,
                     L_TRAIN = 2'd1,
                     L_TAIL  = 2'd2,
                     L_UP    = 2'd3;

    reg  [1:0] link_state;
    reg  [6:0] down_timer;
    reg  [1:0] tail_count;
    reg  [4:0] word_index;
    reg  [4:0] index_ahead;
    reg        word_first;
    reg        word_second;
    reg        word_last;
    reg        decision;

    wire drained     = (ack_pointer == write_pointer);
    wire fault       = !rx_clock_ok || !buffer_ready;
    wire go_up       = (link_state == L_TAIL) && decision && (tail_count == TAIL_PERIODS);
    wire link_active = (link_state == L_TAIL) || (link_state == L_UP);

    // ------------------------------------------------------------------------
    // Sequence pointers
    // ------------------------------------------------------------------------
    reg  [7:0]  base;
    reg  [7:0]  send_pointer;
    reg  [7:0]  high_pointer;
    reg  [7:0]  ack_target;
    reg         replay_pending;
    reg         nak_ignore;
    reg         mark_armed;
    reg  [7:0]  replay_mark;
    reg  [12:0] idle_timer;

    // An acknowledgement is taken in four steps (pointer, distances, test,
    // update), which is quick against the eight cycles between header
    // copies. A test made against the pointer that the previous update has
    // just replaced only repeats that update.
    reg  [7:0] ack_candidate;
    reg  [7:0] ack_step;
    reg  [7:0] outstanding;
    reg        ack_step_valid;
    reg  [7:0] ack_stepped;
    reg  [7:0] ack_accepted;
    reg        ack_progress;
    wire       all_acked     = (high_pointer == ack_target);

    // Registered copies for the state changes and the idle timer, which can
    // act a cycle late. The acknowledge strobe keeps the exact compare.
    reg        drained_seen;
    reg        acked_seen;
    wire       ack_fits      = ack_step_valid && (ack_step != 8'd0) && (ack_step <= outstanding);
    wire [7:0] mark_passed   = ack_target - replay_mark;

    // The mark test is registered. It is ignored for one cycle after a new
    // mark is set, when it still compares against the old mark.
    reg        mark_acked;
    reg        mark_moved;

    // The next block is planned in the cycle before the decision. A replay
    // planned from an acknowledgement that moves on in that cycle only sends
    // the partner a duplicate, which it drops.
    reg        plan_replay;
    reg  [7:0] plan_from;
    reg        plan_data;

    assign ack_advance = link_active ? (ack_pointer != ack_target) : !drained;

    // ------------------------------------------------------------------------
    // Block being sent and the next one
    // ------------------------------------------------------------------------
    reg        block_mode;
    reg        current_data;
    reg  [5:0] current_slot;
    reg        current_mark;
    reg        next_mode;
    reg        next_data;
    reg  [7:0] next_seq;
    reg  [5:0] next_slot;
    reg        next_mark;
    reg        next_replay;
    reg  [1:0] credit_class;
    reg        header_nak;

    // ------------------------------------------------------------------------
    // Word generation
    // ------------------------------------------------------------------------
    // The CRC word is worked out a cycle before it is sent, while word 30
    // is still at the replay buffer output, by one update over the word
    // being sent and word 30. Word 30 is zero in an IDLE block. The update
    // is linear, so the part of the state and current word and the part of
    // word 30 are registered apart and joined in the output multiplexer,
    // which keeps each parity tree to three levels. The state register is
    // kept one zero word ahead of the block CRC, so it already holds the
    // state part when word 30 is at the buffer output and one parity tree
    // serves both.
    reg  [31:0] crc_ahead;
    wire [31:0] crc_ahead_next;
    wire [31:0] crc_ahead_start;
    wire [31:0] crc_last_data;
    reg  [31:0] crc_word_data;
    reg  [31:0] word_data;
    reg  [31:0] word_next;
    reg         source_crc;

    link_crc32 #(.AHEAD(1)) u_crc (
        .crc_in    (crc_ahead),
        .data      (tx_word),
        .data_next (32'd0),
        .crc_out   (crc_ahead_next)
    );

    // 32'hFFFF_FFFF advanced by one zero word, a constant
    link_crc32 u_crc_start (
        .crc_in    (32'hFFFF_FFFF),
        .data      (32'd0),
        .data_next (32'd0),
        .crc_out   (crc_ahead_start)
    );

    link_crc32 #(.WORDS(2)) u_crc_last_data (
        .crc_in    (32'd0),
        .data      (32'd0),
        .data_next (current_data ? read_data[63:32] : 32'd0),
        .crc_out   (crc_last_data)
    );

    // the class changes at word 1 and is read again at word 0 of the next
    // block, so the limit can be picked a cycle early
    reg  [11:0] advertised;

    // The source of every word and its fixed part are chosen a cycle ahead,
    // so only the RAM data and the CRC pass through the last multiplexer.
    localparam [2:0] SOURCE_PREPARED = 3'd0,
                     SOURCE_HEADER   = 3'd1,
                     SOURCE_HIGH     = 3'd2,
                     SOURCE_LOW      = 3'd3,
                     SOURCE_CRC      = 3'd4;

    reg  [31:0] prepared;
    wire        mode_ahead  = word_last ? next_mode : block_mode;
    wire        data_ahead  = word_last ? next_data : current_data;
    reg  [2:0]  source_ahead;
    reg  [31:0] prepared_ahead;

    always @(*) begin
        source_ahead   = SOURCE_PREPARED;
        prepared_ahead = 32'h0000_0000;
        if (!mode_ahead) begin
            case (index_ahead)
                5'd28:   prepared_ahead = (rx_trained && link_state != L_DOWN) ? 32'hCCCC_CCCC : 32'hAAAA_AAAA;
                5'd29:   prepared_ahead = 32'h0000_0000;
                5'd30:   prepared_ahead = 32'hFFFF_FFFF;
                default: prepared_ahead = 32'hAAAA_AAAA;
            endcase
        end else begin
            case (index_ahead)
                5'd0: begin
                    source_ahead   = data_ahead ? SOURCE_HEADER : SOURCE_PREPARED;
                    prepared_ahead = {SYNC, 3'd0, data_ahead, 4'b0000, next_seq, 8'h00};
                end
                5'd1:    prepared_ahead = {ack_seq, ack_valid, nak, credit_class, advertised, 8'h00};
                5'd31:   source_ahead   = SOURCE_CRC;
                default: source_ahead   = !data_ahead     ? SOURCE_PREPARED :
                                          index_ahead[0]  ? SOURCE_LOW : SOURCE_HIGH;
            endcase
        end
    end

    // The sources are selected one-hot, and the CRC enters through the last
    // 2:1 multiplexer only.
    reg  [3:0] source_hot;

    always @(*) begin
        word_data = ({32{source_hot[0]}} & prepared) |
                    ({32{source_hot[1]}} & {prepared[31:20], read_data[71:70], prepared[17:8], 2'b00, read_data[69:64]}) |
                    ({32{source_hot[2]}} & read_data[63:32]) |
                    ({32{source_hot[3]}} & read_data[31:0]);
        word_next = source_crc ? ~(crc_ahead ^ crc_word_data) : word_data;
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state      <= L_DOWN;
            link_up         <= 1'b0;
            retrain_request <= 1'b1;
            decision        <= 1'b0;
            down_timer      <= 7'd0;
            tail_count      <= 2'd0;
            word_index      <= 5'd0;
            index_ahead     <= 5'd1;
            word_first      <= 1'b1;
            word_second     <= 1'b0;
            word_last       <= 1'b0;
            advertised      <= 12'd0;
            base            <= 8'd0;
            send_pointer    <= 8'd0;
            high_pointer    <= 8'd0;
            ack_target      <= 8'd0;
            replay_pending  <= 1'b0;
            nak_ignore      <= 1'b0;
            mark_armed      <= 1'b0;
            replay_mark     <= 8'd0;
            idle_timer      <= 13'd0;
            ack_candidate   <= 8'd0;
            ack_step        <= 8'd0;
            outstanding     <= 8'd0;
            ack_step_valid  <= 1'b0;
            ack_stepped     <= 8'd0;
            plan_replay     <= 1'b0;
            plan_from       <= 8'd0;
            plan_data       <= 1'b0;
            ack_accepted    <= 8'd0;
            ack_progress    <= 1'b0;
            block_mode      <= 1'b0;
            current_data    <= 1'b0;
            current_slot    <= 6'd0;
            current_mark    <= 1'b0;
            next_mode       <= 1'b0;
            next_data       <= 1'b0;
            next_seq        <= 8'd0;
            next_slot       <= 6'd0;
            next_mark       <= 1'b0;
            next_replay     <= 1'b0;
            credit_class    <= 2'd0;
            header_nak      <= 1'b0;
            crc_ahead       <= 32'd0;
            crc_word_data   <= 32'd0;
            tx_word         <= 32'd0;
            source_hot      <= 4'b0001;
            source_crc      <= 1'b0;
            mark_acked      <= 1'b0;
            mark_moved      <= 1'b0;
            drained_seen    <= 1'b0;
            acked_seen      <= 1'b1;
            prepared        <= 32'd0;
            read_address    <= 10'd0;
            replay_started  <= 1'b0;
            nak_sent        <= 1'b0;
        end else begin
            word_index      <= word_index + 5'd1;
            index_ahead     <= index_ahead + 5'd1;
            word_first      <= word_last;
            word_second     <= word_first;
            word_last       <= (word_index == 5'd30);
            advertised      <= rx_limit[12*credit_class +: 12];
            decision        <= (word_index == 5'd28);

            // both levels leave through synchronizers, so they come from flops
            link_up         <= link_active;
            retrain_request <= (link_state == L_DOWN);
            tx_word         <= word_next;
            source_hot      <= {source_ahead == SOURCE_LOW, source_ahead == SOURCE_HIGH,
                                source_ahead == SOURCE_HEADER, source_ahead == SOURCE_PREPARED};
            source_crc      <= (source_ahead == SOURCE_CRC);
            mark_acked      <= (mark_passed != 8'd0) && !mark_passed[7];
            mark_moved      <= 1'b0;
            drained_seen    <= drained;
            acked_seen      <= all_acked;
            prepared        <= prepared_ahead;
            crc_ahead       <= word_first ? crc_ahead_start : crc_ahead_next;
            crc_word_data   <= crc_last_data;
            replay_started  <= 1'b0;
            nak_sent        <= 1'b0;

            // state
            case (link_state)
                L_DOWN: begin
                    if (down_timer != DOWN_MINIMUM)
                        down_timer <= down_timer + 7'd1;
                    else if (!rx_trained && !fault && drained_seen)
                        link_state <= L_TRAIN;
                end
                L_TRAIN: begin
                    if (fault) begin
                        link_state <= L_DOWN;
                    // The receive FIFOs must have counted the blocks to drop
                    // before the partner can send new ones.
                    end else if (rx_trained && rx_partner_ready && drained_seen && rx_flushed) begin
                        link_state <= L_TAIL;
                        tail_count <= 2'd0;
                    end
                end
                L_TAIL: begin
                    if (fault || !rx_trained)
                        link_state <= L_DOWN;
                    else if (go_up)
                        link_state <= L_UP;
                    else if (decision)
                        tail_count <= tail_count + 2'd1;
                end
                default: begin
                    if (fault || !rx_trained)
                        link_state <= L_DOWN;
                end
            endcase
            if (link_state != L_DOWN)
                down_timer <= 7'd0;

            ack_candidate  <= base + partner_ack_seq + 8'd1;
            ack_step       <= ack_candidate - ack_target;
            outstanding    <= high_pointer - ack_target;
            ack_step_valid <= partner_ack_valid;
            ack_stepped    <= ack_candidate;
            plan_replay   <= replay_pending;
            plan_from     <= replay_pending ? ack_target : send_pointer;
            plan_data     <= replay_pending ? (ack_target != write_pointer) : (send_pointer != write_pointer);

            // pointers
            if (!link_active) begin
                base           <= ack_pointer;
                send_pointer   <= ack_pointer;
                high_pointer   <= ack_pointer;
                ack_target     <= ack_pointer;
                replay_pending <= 1'b0;
                nak_ignore     <= 1'b0;
                mark_armed     <= 1'b0;
                idle_timer     <= 13'd0;
                credit_class   <= 2'd0;
                header_nak     <= 1'b0;
                ack_progress   <= 1'b0;
            end else begin
                ack_progress <= ack_fits;
                ack_accepted <= ack_stepped;
                if (ack_progress)
                    ack_target <= ack_accepted;

                if (acked_seen || ack_progress)
                    idle_timer <= 13'd0;
                else if (idle_timer[12]) begin
                    idle_timer     <= 13'd0;
                    replay_pending <= 1'b1;
                end else
                    idle_timer <= idle_timer + 13'd1;

                if (partner_nak && !nak_ignore && link_state == L_UP) begin
                    replay_pending <= 1'b1;
                    nak_ignore     <= 1'b1;
                end

                // the marked block was acknowledged by its first send
                if (mark_armed && mark_acked && !mark_moved) begin
                    mark_armed <= 1'b0;
                    nak_ignore <= 1'b0;
                end
            end

            // next block, decided three cycles ahead, the read latency of
            // the replay buffer, so its first entry is ready at word 0
            if (decision) begin
                next_mode   <= (link_state == L_UP) || go_up;
                next_data   <= 1'b0;
                next_mark   <= 1'b0;
                next_replay <= plan_replay;
                next_seq    <= plan_from - base;
                next_slot   <= plan_from[5:0];
                if ((link_state == L_UP) || go_up) begin
                    send_pointer <= plan_from;
                    if (plan_replay) begin
                        replay_pending <= 1'b0;
                        mark_armed     <= 1'b1;
                        mark_moved     <= 1'b1;
                        replay_mark    <= plan_from;
                        if (!acked_seen)
                            replay_started <= 1'b1;
                    end
                    if (plan_data) begin
                        next_data    <= 1'b1;
                        next_mark    <= plan_replay || (mark_armed && plan_from == replay_mark);
                        send_pointer <= plan_from + 8'd1;
                        if (plan_from == high_pointer)
                            high_pointer <= plan_from + 8'd1;
                    end
                end
                read_address <= {plan_from[5:0], 4'd0};
            end else if (word_index <= 5'd27) begin
                read_address <= {current_slot, word_index[4:1] + {3'd0, word_index[0]}};
            end

            // period boundary, where a replay decided in this period keeps
            // its own episode open
            if (word_last) begin
                if (current_mark && !next_replay) begin
                    nak_ignore <= 1'b0;
                    mark_armed <= 1'b0;
                end
                block_mode   <= next_mode;
                current_data <= next_data;
                current_slot <= next_slot;
                current_mark <= next_mark;
            end

            if (block_mode && word_second) begin
                credit_class <= (credit_class == LAST_CLASS) ? 2'd0 : credit_class + 2'd1;
                header_nak   <= nak;
                if (nak && !header_nak)
                    nak_sent <= 1'b1;
            end
        end
    end

endmodule
