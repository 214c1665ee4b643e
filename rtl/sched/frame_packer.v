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
    // Entry queue in four word banks
    // ------------------------------------------------------------------------
    // Word k of every entry is held in bank k, and each bank is read at its
    // own row, so the two words of a beat come straight from the LUT RAM
    // whatever their position in the entry. A bank's row moves on when its
    // word leaves, and the entry is freed with its last word.
    reg  [31:0]          bank_0 [0:DEPTH-1];
    reg  [31:0]          bank_1 [0:DEPTH-1];
    reg  [31:0]          bank_2 [0:DEPTH-1];
    reg  [31:0]          bank_3 [0:DEPTH-1];
    reg  [ADDR_BITS-1:0] write_row;
    reg  [ADDR_BITS-1:0] row_0;
    reg  [ADDR_BITS-1:0] row_1;
    reg  [ADDR_BITS-1:0] row_2;
    reg  [ADDR_BITS-1:0] row_3;
    reg  [ADDR_BITS:0]   count;
    reg  [1:0]           offset;
    reg  [3:0]           beat;

    wire full = (count == DEPTH[ADDR_BITS:0]);
    wire push = in_valid && !full;

    assign in_ready = !full;
    assign space    = DEPTH[ADDR_BITS:0] - count;

    always @(posedge clk) begin
        if (push) begin
            bank_0[write_row] <= in_data[127:96];
            bank_1[write_row] <= in_data[95:64];
            bank_2[write_row] <= in_data[63:32];
            bank_3[write_row] <= in_data[31:0];
        end
    end

    wire [127:0] head_words = {bank_0[row_0], bank_1[row_1], bank_2[row_2], bank_3[row_3]};

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------
    wire [8:0] available  = {{(6-ADDR_BITS){1'b0}}, count, 2'b00} - {7'd0, offset};
    wire       short_beat = (beat == 4'd14);
    wire [2:0] need       = short_beat ? 3'd1 : 3'd2;

    // Words only leave by a beat, so a block found ready in a cycle without
    // a beat is still ready in the next one.
    reg block_found;

    assign block_ready = block_found && (beat == 4'd0);
    assign beat_valid  = (available >= {6'd0, need});
    assign beat_last   = short_beat;

    wire [1:0]  offset_second = offset + 2'd1;
    wire [31:0] word_first    = word_of(head_words, offset);
    wire [31:0] word_second   = word_of(head_words, offset_second);

    assign beat_data = short_beat ? {word_first, 32'd0} : {word_first, word_second};

    wire       take    = beat_valid && beat_ready;
    wire [2:0] moved   = {1'b0, offset} + (take ? need : 3'd0);
    wire       pop     = moved[2];
    wire [3:0] leaving = take ? (word_bit(offset) | (short_beat ? 4'd0 : word_bit(offset_second))) : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_row   <= {ADDR_BITS{1'b0}};
            row_0       <= {ADDR_BITS{1'b0}};
            row_1       <= {ADDR_BITS{1'b0}};
            row_2       <= {ADDR_BITS{1'b0}};
            row_3       <= {ADDR_BITS{1'b0}};
            count       <= {(ADDR_BITS+1){1'b0}};
            offset      <= 2'd0;
            beat        <= 4'd0;
            frame_block <= 6'd0;
            block_found <= 1'b0;
        end else if (flush) begin
            write_row   <= {ADDR_BITS{1'b0}};
            row_0       <= {ADDR_BITS{1'b0}};
            row_1       <= {ADDR_BITS{1'b0}};
            row_2       <= {ADDR_BITS{1'b0}};
            row_3       <= {ADDR_BITS{1'b0}};
            count       <= {(ADDR_BITS+1){1'b0}};
            offset      <= 2'd0;
            beat        <= 4'd0;
            frame_block <= 6'd0;
            block_found <= 1'b0;
        end else begin
            if (push)
                write_row <= write_row + 1'b1;
            if (leaving[0])
                row_0 <= row_0 + 1'b1;
            if (leaving[1])
                row_1 <= row_1 + 1'b1;
            if (leaving[2])
                row_2 <= row_2 + 1'b1;
            if (leaving[3])
                row_3 <= row_3 + 1'b1;
            count       <= count + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, pop};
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

    function [3:0] word_bit;
        input [1:0] position;
        begin
            word_bit = 4'd1 << position;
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
