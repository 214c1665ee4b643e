// ============================================================================
// link_rx_fifo.v : per-class receive block FIFOs into the core clock
// ============================================================================
// Block slots of all classes share one block RAM of 16 entries a block, each
// entry two payload words and the frame flags. The receive side writes a
// block into its class's next free slot as it arrives and commits it only
// after its CRC has passed. Committed and freed block counts cross as Gray
// codes, and both sides are reset by the core reset only.
//
// When the link leaves UP the core side starts no new block. A block it has
// begun to read is read to its end, and every other block committed before
// the loss is freed unread. The number of blocks to free is taken once the
// receive side has stopped committing, and flush_ready holds the link out
// of UP until then, so no block of the next session is counted with them.
module link_rx_fifo #(
    parameter NUM_CLASSES = 2,
    parameter CAP_0       = 24,
    parameter CAP_1       = 72,
    parameter CAP_2       = 48
) (
    input  wire                        rx_clk,
    input  wire                        rx_rst_n,
    input  wire                        write,
    input  wire [1:0]                  write_class,
    input  wire [3:0]                  write_beat,
    input  wire [71:0]                 write_data,
    input  wire                        commit,
    input  wire                        receiving,
    input  wire                        up_entry,
    output wire [NUM_CLASSES-1:0]      class_space,
    output wire [12*NUM_CLASSES-1:0]   class_limit,

    input  wire                        clk_core,
    input  wire                        rst_core_n,
    input  wire                        link_up,
    input  wire                        open_next,
    output reg                         flush_ready,
    output wire                        flushed,
    output wire [NUM_CLASSES-1:0]      rx_valid,
    input  wire [NUM_CLASSES-1:0]      rx_ready,
    output wire [64*NUM_CLASSES-1:0]   rx_data,
    output wire [NUM_CLASSES-1:0]      rx_last,
    output wire [8*NUM_CLASSES-1:0]    rx_flags
);

    localparam BASE_1     = CAP_0;
    localparam BASE_2     = CAP_0 + CAP_1;
    localparam TOTAL      = (NUM_CLASSES == 1) ? CAP_0 :
                            (NUM_CLASSES == 2) ? CAP_0 + CAP_1 : CAP_0 + CAP_1 + CAP_2;
    localparam SLOT_BITS  = $clog2(TOTAL);
    localparam ADDR_BITS  = SLOT_BITS + 4;

    // ------------------------------------------------------------------------
    // Block RAM
    // ------------------------------------------------------------------------
    reg  [71:0]          memory [0:16*TOTAL-1];
    wire [SLOT_BITS-1:0] write_slot;
    wire [ADDR_BITS-1:0] read_address;
    reg  [71:0]          read_data;

    always @(posedge rx_clk) begin
        if (write)
            memory[{write_slot, write_beat}] <= write_data;
    end

    always @(posedge clk_core)
        read_data <= memory[read_address];

    // ------------------------------------------------------------------------
    // Flush after a link loss
    // ------------------------------------------------------------------------
    // The receive side counts as open one cycle past its last commit, so the
    // committed counts have settled when the open flag falls. The counts take
    // one cycle more than the flag to reach the core, and the core waits four.
    reg        rx_open;
    wire       rx_open_core;
    reg  [1:0] quiet_cycles;
    reg        flush_take;
    wire [NUM_CLASSES-1:0] flushing;

    assign flushed = (flushing == {NUM_CLASSES{1'b0}});

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            rx_open <= 1'b0;
        else
            rx_open <= receiving || commit;
    end

    sync_bit u_open_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (rx_open),
        .q     (rx_open_core)
    );

    wire flush_take_next = !link_up && !rx_open_core && !flush_ready && quiet_cycles == 2'd3;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            quiet_cycles <= 2'd0;
            flush_take   <= 1'b0;
            flush_ready  <= 1'b0;
        end else begin
            flush_take <= flush_take_next;
            if (link_up || rx_open_core) begin
                quiet_cycles <= 2'd0;
                flush_ready  <= 1'b0;
            end else if (!flush_ready) begin
                quiet_cycles <= quiet_cycles + 2'd1;
                if (quiet_cycles == 2'd3)
                    flush_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Per-class pointers and output buffers
    // ------------------------------------------------------------------------
    wire [SLOT_BITS*NUM_CLASSES-1:0] write_slots;
    wire [SLOT_BITS*NUM_CLASSES-1:0] read_slots;
    wire [4*NUM_CLASSES-1:0]         read_beats;
    wire [NUM_CLASSES-1:0]           can_read;

    reg  [1:0] grant;
    reg        grant_valid;
    reg  [1:0] round_robin;
    reg  [1:0] fetch_class;
    reg        fetch_valid;
    reg        fetch_last;
    reg  [1:0] return_class;
    reg        return_valid;
    reg        return_last;

    assign write_slot = write_slots[SLOT_BITS*write_class +: SLOT_BITS];

    genvar c;
    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : g_class
            localparam integer         CAP_VALUE  = (c == 0) ? CAP_0 : (c == 1) ? CAP_1 : CAP_2;
            localparam integer         BASE_VALUE = (c == 0) ? 0 : (c == 1) ? BASE_1 : BASE_2;
            localparam integer         LAST_VALUE = BASE_VALUE + CAP_VALUE - 1;
            localparam [11:0]          CAP        = CAP_VALUE[11:0];
            localparam [SLOT_BITS-1:0] BASE       = BASE_VALUE[SLOT_BITS-1:0];
            localparam [SLOT_BITS-1:0] LAST       = LAST_VALUE[SLOT_BITS-1:0];

            reg  [11:0]          freed;
            reg  [11:0]          freed_gray;

            // receive side
            reg  [11:0]          committed;
            reg  [11:0]          committed_gray;
            reg  [11:0]          committed_at_up;
            reg  [SLOT_BITS-1:0] write_slot_class;
            reg  [11:0]          freed_rx;
            reg  [14:0]          freed_parity;
            reg                  space;
            reg  [11:0]          limit;
            wire [11:0]          freed_gray_rx;
            wire [11:0]          committed_next = committed + 12'd1;
            wire [11:0]          occupancy = committed - freed_rx;

            // the decoded count, room and limit are registered, which makes
            // them one cycle older and so only more cautious
            assign class_space[c]           = space;
            assign class_limit[12*c +: 12]  = limit;
            assign write_slots[SLOT_BITS*c +: SLOT_BITS] = write_slot_class;

            always @(posedge rx_clk or negedge rx_rst_n) begin
                if (!rx_rst_n) begin
                    committed        <= 12'd0;
                    committed_gray   <= 12'd0;
                    committed_at_up  <= 12'd0;
                    write_slot_class <= BASE;
                    freed_rx         <= 12'd0;
                    freed_parity     <= 15'd0;
                    space            <= 1'b0;
                    limit            <= 12'd0;
                end else begin
                    freed_parity <= gray_parity(freed_gray_rx);
                    freed_rx     <= parity_to_binary(freed_parity);
                    space    <= (occupancy < CAP) && !(commit && write_class == c);
                    limit    <= freed_rx + CAP - committed_at_up;
                    if (up_entry)
                        committed_at_up <= committed;
                    if (commit && write_class == c) begin
                        committed        <= committed_next;
                        committed_gray   <= committed_next ^ (committed_next >> 1);
                        write_slot_class <= (write_slot_class == LAST) ? BASE : write_slot_class + 1'b1;
                    end
                end
            end

            sync_bit #(.WIDTH(12)) u_freed_sync (
                .clk   (rx_clk),
                .rst_n (rx_rst_n),
                .d     (freed_gray),
                .q     (freed_gray_rx)
            );

            // core side
            wire [11:0]          committed_gray_core;
            reg  [11:0]          committed_core;
            reg  [SLOT_BITS-1:0] read_slot;
            reg  [3:0]           read_beat;
            reg  [11:0]          freed_ahead;
            reg                  has_block;

            sync_bit #(.WIDTH(12)) u_committed_sync (
                .clk   (clk_core),
                .rst_n (rst_core_n),
                .d     (committed_gray),
                .q     (committed_gray_core)
            );

            // Four-entry output buffer, written in place from the RAM output.
            // Four entries cover the two-cycle read and the beat being taken,
            // so one class alone streams a beat every cycle without the read
            // test looking at rx_ready. The pending count holds the beats
            // granted and not yet taken, whether in the read or the buffer.
            // The entries are LUT RAM read at the head pointer, which costs
            // fewer LUTs than flops and a four-way multiplexer. Their
            // contents are undefined while valid is low.
            reg  [72:0] entries [0:3];
            reg  [1:0]  head;
            reg  [1:0]  tail;
            reg  [2:0]  count;
            reg  [2:0]  pending;
            reg         valid;
            wire        pop        = valid && rx_ready[c];
            wire        push       = return_valid && (return_class == c);
            wire [2:0]  count_next = count + {2'b00, push} - {2'b00, pop};
            wire [72:0] returned   = {return_last, read_data};
            wire [72:0] head_entry = entries[head];
            wire        granted    = grant_valid && (grant == c);
            wire        read_end   = granted && (read_beat == 4'd14);

            // flush state
            reg  [11:0] flush_end;
            reg         flush_active;
            reg         flush_left;
            reg         skip_blocked;
            reg         held;
            wire        started    = (read_beat != 4'd0);
            wire        skip       = flush_active && !started && flush_left && !skip_blocked;
            wire        free       = skip || read_end;
            wire        flush_done = flush_active && !started && !flush_left && !skip_blocked &&
                                     pending == 3'd0;
            wire        flush_active_next = flush_take || (flush_active && !flush_done);

            assign flushing[c] = flush_active;

            assign can_read[c]                         = has_block && !pending[2] && (started || !held);
            assign read_slots[SLOT_BITS*c +: SLOT_BITS] = read_slot;
            assign read_beats[4*c +: 4]                 = read_beat;
            assign rx_valid[c]                          = valid;
            assign rx_data[64*c +: 64]                  = head_entry[63:0];
            assign rx_flags[8*c +: 8]                   = head_entry[71:64];
            assign rx_last[c]                           = head_entry[72];

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    freed          <= 12'd0;
                    freed_ahead    <= 12'd1;
                    freed_gray     <= 12'd0;
                    has_block      <= 1'b0;
                    read_slot      <= BASE;
                    read_beat      <= 4'd0;
                    pending        <= 3'd0;
                    head           <= 2'd0;
                    tail           <= 2'd0;
                    count          <= 3'd0;
                    valid          <= 1'b0;
                    committed_core <= 12'd0;
                    flush_end      <= 12'd0;
                    flush_active   <= 1'b0;
                    flush_left     <= 1'b0;
                    skip_blocked   <= 1'b0;
                    held           <= 1'b1;
                end else begin
                    committed_core <= gray_to_binary(committed_gray_core);
                    pending        <= pending + {2'b00, granted} - {2'b00, pop};

                    // The block test compares the committed count of the
                    // last cycle, which lags by one and can only hold a new
                    // block back for a cycle.
                    has_block <= free ? (committed_core != freed_ahead) : (committed_core != freed);

                    // A flush ends when every block counted at its start is
                    // freed and the last beats of a block begun before it
                    // have left the output buffer. The remaining-block test
                    // is registered, so a skip waits one cycle after each
                    // free and after the count is taken.
                    if (flush_take)
                        flush_end <= committed_core;
                    flush_active <= flush_active_next;
                    flush_left   <= (freed != flush_end);
                    skip_blocked <= free || flush_take;
                    held         <= !open_next || flush_active_next || flush_take_next;

                    if (free) begin
                        freed       <= freed_ahead;
                        freed_ahead <= freed_ahead + 12'd1;
                        freed_gray  <= freed_ahead ^ (freed_ahead >> 1);
                        read_slot   <= (read_slot == LAST) ? BASE : read_slot + 1'b1;
                    end

                    if (granted)
                        read_beat <= (read_beat == 4'd14) ? 4'd0 : read_beat + 4'd1;

                    if (push)
                        tail <= tail + 2'd1;
                    if (pop)
                        head <= head + 2'd1;
                    count       <= count_next;
                    valid       <= (count_next != 3'd0);
                end
            end

            always @(posedge clk_core) begin
                if (push)
                    entries[tail] <= returned;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read arbiter
    // ------------------------------------------------------------------------
    localparam integer CLASS_COUNT = NUM_CLASSES;
    localparam [2:0]   CLASSES     = CLASS_COUNT[2:0];

    wire [3:0] can_read_padded = {{(4-NUM_CLASSES){1'b0}}, can_read};

    integer    k;
    reg [2:0]  candidate;

    // The read address is registered, so the data returns two cycles after
    // the grant.
    reg [ADDR_BITS-1:0] fetch_address;

    assign read_address = fetch_address;

    always @(*) begin
        grant       = 2'd0;
        grant_valid = 1'b0;
        for (k = 0; k < NUM_CLASSES; k = k + 1) begin
            candidate = {1'b0, round_robin} + k[2:0];
            if (candidate >= CLASSES)
                candidate = candidate - CLASSES;
            if (!grant_valid && can_read_padded[candidate[1:0]]) begin
                grant_valid = 1'b1;
                grant       = candidate[1:0];
            end
        end
    end

    always @(posedge clk_core)
        fetch_address <= {read_slots[SLOT_BITS*grant +: SLOT_BITS], read_beats[4*grant +: 4]};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            round_robin  <= 2'd0;
            fetch_class  <= 2'd0;
            fetch_valid  <= 1'b0;
            fetch_last   <= 1'b0;
            return_class <= 2'd0;
            return_valid <= 1'b0;
            return_last  <= 1'b0;
        end else begin
            fetch_valid  <= grant_valid;
            fetch_class  <= grant;
            fetch_last   <= (read_beats[4*grant +: 4] == 4'd14);
            return_valid <= fetch_valid;
            return_class <= fetch_class;
            return_last  <= fetch_last;
            if (grant_valid)
                round_robin <= (grant == CLASSES[1:0] - 2'd1) ? 2'd0 : grant + 2'd1;
        end
    end

    // Each bit is the parity of the Gray bits at and above it, written flat
    // so that it maps to a tree and not to a chain. The receive side splits
    // it over two cycles, parities within each nibble first, because the
    // mapper shares the flat form back into a chain.
    function [14:0] gray_parity;
        input [11:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
                gray_parity[bit_index] = ^(((gray >> (4 * (bit_index / 4))) & 12'h00F) >> (bit_index % 4));
            gray_parity[12] = ^gray[11:4];
            gray_parity[13] = ^gray[11:8];
            gray_parity[14] = 1'b0;
        end
    endfunction

    function [11:0] parity_to_binary;
        input [14:0] parity;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
                parity_to_binary[bit_index] = parity[bit_index] ^ parity[12 + bit_index / 4];
        end
    endfunction

    function [11:0] gray_to_binary;
        input [11:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
                gray_to_binary[bit_index] = ^(gray >> bit_index);
        end
    endfunction

endmodule
