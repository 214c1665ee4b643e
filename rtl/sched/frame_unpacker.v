// ============================================================================
// frame_unpacker.v : link blocks of one class into 128-bit frame entries
// ============================================================================
// Each item is one frame entry or a bad-end marker. A good frame is 261
// entries, the last marked end_ok. A frame cut by a new start of frame, an
// early end of frame or a flush ends with an extra item that has only
// end_bad set, and a frame longer than 36 blocks has end_bad on its last
// entry. Blocks outside a frame are dropped.
module frame_unpacker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [63:0]  beat_data,
    input  wire         beat_last,
    input  wire [1:0]   beat_flags,

    output reg          item_valid,
    input  wire         item_ready,
    output reg  [127:0] item_data,
    output reg  [8:0]   item_index,
    output reg          item_entry,
    output reg          item_end_ok,
    output reg          item_end_bad,

    output reg          error
);

    reg        in_frame;
    reg        dropping;
    reg        stray_run;
    reg        pending_bad;
    reg        start_beat;
    reg [5:0]  block;
    reg [8:0]  entries;
    reg [95:0] held;
    reg [1:0]  held_count;

    wire short_beat = beat_last;
    wire sof        = beat_flags[0];
    wire eof        = beat_flags[1];

    wire [31:0] word_high = beat_data[63:32];
    wire [31:0] word_low  = beat_data[31:0];
    wire [2:0]  total     = {1'b0, held_count} + (short_beat ? 3'd1 : 3'd2);
    wire        forms     = total[2];
    wire        item_free = !item_valid || item_ready;

    // a start of frame inside a frame closes the old one first
    wire cut_by_start = start_beat && sof && in_frame;
    wire open_frame   = start_beat && sof && !in_frame;
    wire stray_start  = start_beat && !sof && !in_frame;
    wire carrying     = in_frame || open_frame;

    assign beat_ready = !flush && !pending_bad && !cut_by_start && (!carrying || !forms || item_free);

    wire take = beat_valid && beat_ready;

    // entry from the held words and this beat
    reg [127:0] formed;
    reg [95:0]  next_held;
    reg [1:0]   next_count;

    always @* begin
        formed     = 128'd0;
        next_held  = held;
        next_count = total[1:0];
        case ({held_count, short_beat})
            3'b00_1: next_held = {word_high, 64'd0};
            3'b00_0: next_held = {word_high, word_low, 32'd0};
            3'b01_1: next_held = {held[95:64], word_high, 32'd0};
            3'b01_0: next_held = {held[95:64], word_high, word_low};
            3'b10_1: next_held = {held[95:32], word_high};
            3'b10_0: formed    = {held[95:32], word_high, word_low};
            3'b11_1: formed    = {held, word_high};
            default: begin
                formed    = {held, word_high};
                next_held = {word_low, 64'd0};
            end
        endcase
    end

    wire last_block = (block == 6'd35);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame     <= 1'b0;
            dropping     <= 1'b0;
            stray_run    <= 1'b0;
            pending_bad  <= 1'b0;
            start_beat   <= 1'b1;
            block        <= 6'd0;
            entries      <= 9'd0;
            held         <= 96'd0;
            held_count   <= 2'd0;
            item_valid   <= 1'b0;
            item_data    <= 128'd0;
            item_index   <= 9'd0;
            item_entry   <= 1'b0;
            item_end_ok  <= 1'b0;
            item_end_bad <= 1'b0;
            error        <= 1'b0;
        end else begin
            error <= 1'b0;

            if (item_valid && item_ready)
                item_valid <= 1'b0;

            if (flush) begin
                pending_bad <= in_frame || pending_bad;
                in_frame    <= 1'b0;
                dropping    <= 1'b0;
                held_count  <= 2'd0;
            end else if (pending_bad) begin
                if (item_free) begin
                    item_valid   <= 1'b1;
                    item_entry   <= 1'b0;
                    item_end_ok  <= 1'b0;
                    item_end_bad <= 1'b1;
                    error        <= 1'b1;
                    pending_bad  <= 1'b0;
                end
            end else if (beat_valid && cut_by_start) begin
                pending_bad <= 1'b1;
                in_frame    <= 1'b0;
                held_count  <= 2'd0;
            end else if (take) begin
                start_beat <= short_beat;

                if (stray_start) begin
                    dropping  <= 1'b1;
                    stray_run <= 1'b1;
                    error     <= !stray_run;
                end else if (dropping) begin
                    if (short_beat)
                        dropping <= 1'b0;
                end else if (carrying) begin
                    if (open_frame) begin
                        in_frame  <= 1'b1;
                        stray_run <= 1'b0;
                        block     <= 6'd0;
                        entries   <= 9'd0;
                    end

                    held       <= next_held;
                    held_count <= next_count;

                    if (forms) begin
                        item_valid   <= 1'b1;
                        item_data    <= formed;
                        item_index   <= open_frame ? 9'd0 : entries;
                        item_entry   <= 1'b1;
                        item_end_ok  <= short_beat && last_block && eof;
                        item_end_bad <= short_beat && last_block && !eof;
                        error        <= short_beat && last_block && !eof;
                        entries      <= (open_frame ? 9'd0 : entries) + 9'd1;
                    end

                    if (short_beat) begin
                        block <= block + 6'd1;
                        if (last_block || eof) begin
                            in_frame   <= 1'b0;
                            held_count <= 2'd0;
                        end
                        if (!last_block && eof)
                            pending_bad <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
