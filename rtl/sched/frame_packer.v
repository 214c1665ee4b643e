// ============================================================================
// frame_packer.v : 128-bit frame entries into 29-word link blocks
// ============================================================================
// A sector frame is 261 entries (1,044 words), exactly 36 blocks, so every
// frame starts on an entry and a block boundary and nothing spills over.
module frame_packer #(
    parameter ADDR_BITS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 flush,

    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [127:0]         in_data,
    output wire [ADDR_BITS:0]   space,

    output wire                 block_ready,
    output wire                 beat_valid,
    input  wire                 beat_ready,
    output wire [63:0]          beat_data,
    output wire                 beat_last,
    output reg  [5:0]           frame_block
);

    localparam DEPTH = 1 << ADDR_BITS;

    // ------------------------------------------------------------------------
    // Entry queue
    // ------------------------------------------------------------------------
    wire [127:0]       queue_head;
    wire               queue_empty;
    wire               queue_full;
    wire [ADDR_BITS:0] queue_count;
    wire               queue_pop;

    sched_fifo #(.WIDTH(128), .ADDR_BITS(ADDR_BITS)) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .push      (in_valid),
        .push_data (in_data),
        .full      (queue_full),
        .pop       (queue_pop),
        .head      (queue_head),
        .empty     (queue_empty),
        .count     (queue_count)
    );

    assign in_ready = !queue_full;
    assign space    = DEPTH[ADDR_BITS:0] - queue_count;

    // ------------------------------------------------------------------------
    // Two-entry window
    // ------------------------------------------------------------------------
    reg [127:0] entry_0;
    reg [127:0] entry_1;
    reg         valid_0;
    reg         valid_1;
    reg [1:0]   offset;
    reg [3:0]   beat;

    wire [3:0] window_words = (valid_0 ? 4'd4 - {2'b00, offset} : 4'd0) + (valid_1 ? 4'd4 : 4'd0);
    wire [8:0] available    = {5'd0, window_words} + {{(6-ADDR_BITS){1'b0}}, queue_count, 2'b00};
    wire       short_beat   = (beat == 4'd14);
    wire [3:0] need         = short_beat ? 4'd1 : 4'd2;

    // Words only leave the window by a beat, so a block found ready in a
    // cycle without a beat is still ready in the next one.
    reg block_found;

    assign block_ready = block_found && (beat == 4'd0);
    assign beat_valid  = (window_words >= need);
    assign beat_last   = short_beat;

    wire [31:0] word_first  = word_of(entry_0, offset);
    wire [31:0] word_second = (offset == 2'd3) ? word_of(entry_1, 2'd0) : word_of(entry_0, offset + 2'd1);

    assign beat_data = short_beat ? {word_first, 32'd0} : {word_first, word_second};

    // consume, then refill one entry
    wire       take       = beat_valid && beat_ready;
    wire [2:0] moved      = {1'b0, offset} + (take ? need[2:0] : 3'd0);
    wire       drop_first = moved[2];

    reg [127:0] next_entry_0;
    reg [127:0] next_entry_1;
    reg         next_valid_0;
    reg         next_valid_1;
    reg         refill;

    always @* begin
        next_entry_0 = drop_first ? entry_1 : entry_0;
        next_valid_0 = drop_first ? valid_1 : valid_0;
        next_entry_1 = entry_1;
        next_valid_1 = drop_first ? 1'b0 : valid_1;
        refill       = 1'b0;
        if (!queue_empty && !next_valid_0) begin
            next_entry_0 = queue_head;
            next_valid_0 = 1'b1;
            refill       = 1'b1;
        end else if (!queue_empty && !next_valid_1) begin
            next_entry_1 = queue_head;
            next_valid_1 = 1'b1;
            refill       = 1'b1;
        end
    end

    assign queue_pop = refill;

    always @(posedge clk) begin
        entry_0 <= next_entry_0;
        entry_1 <= next_entry_1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0     <= 1'b0;
            valid_1     <= 1'b0;
            offset      <= 2'd0;
            beat        <= 4'd0;
            frame_block <= 6'd0;
            block_found <= 1'b0;
        end else if (flush) begin
            valid_0     <= 1'b0;
            valid_1     <= 1'b0;
            offset      <= 2'd0;
            beat        <= 4'd0;
            frame_block <= 6'd0;
            block_found <= 1'b0;
        end else begin
            valid_0     <= next_valid_0;
            valid_1     <= next_valid_1;
            offset      <= moved[1:0];
            block_found <= (available >= 9'd29) && !take;
            if (take) begin
                beat <= short_beat ? 4'd0 : beat + 4'd1;
                if (short_beat)
                    frame_block <= (frame_block == 6'd35) ? 6'd0 : frame_block + 6'd1;
            end
        end
    end

    function [31:0] word_of;
        input [127:0] entry;
        input [1:0]   position;
        begin
            word_of = entry[127 - 32*position -: 32];
        end
    endfunction

endmodule

// ============================================================================
// Stream register of the transports
// ============================================================================
// Valid and data leave from flops. With SPARE set a second entry catches the
// transfer that arrives while the output stalls, so in_ready is a flop too.
// Without it in_ready follows out_ready. WAYS splits valid among one-hot
// destinations that share the data, and out_ready must hold the ready of
// each.
module skid_buffer #(
    parameter WIDTH = 8,
    parameter WAYS  = 1,
    parameter SPARE = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WAYS-1:0]  in_way,
    input  wire [WIDTH-1:0] in_data,

    output reg  [WAYS-1:0]  out_valid,
    input  wire [WAYS-1:0]  out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg              spare_valid;
    reg  [WAYS-1:0]  spare_way;
    reg  [WIDTH-1:0] spare_data;
    reg              ready_flop;

    wire out_free = (out_valid & ~out_ready) == {WAYS{1'b0}};

    assign in_ready = SPARE ? ready_flop : out_free;

    wire in_take = in_valid && in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= {WAYS{1'b0}};
            out_data    <= {WIDTH{1'b0}};
            spare_valid <= 1'b0;
            ready_flop  <= 1'b0;
        end else if (flush) begin
            out_valid   <= {WAYS{1'b0}};
            spare_valid <= 1'b0;
            ready_flop  <= 1'b1;
        end else if (out_free) begin
            out_valid   <= spare_valid ? spare_way : (in_take ? in_way : {WAYS{1'b0}});
            out_data    <= spare_valid ? spare_data : in_data;
            spare_valid <= 1'b0;
            ready_flop  <= 1'b1;
        end else begin
            spare_valid <= SPARE && (spare_valid || in_take);
            ready_flop  <= !(spare_valid || in_take);
        end
    end

    always @(posedge clk) begin
        if (!spare_valid) begin
            spare_way  <= in_way;
            spare_data <= in_data;
        end
    end

endmodule
