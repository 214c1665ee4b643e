// ============================================================================
// frame_unpacker.v : link blocks of one class into 128-bit frame entries
// ============================================================================
// Each item is one frame entry or a bad-end marker. A good frame is 261
// entries, the last marked end_ok. A frame cut by a new start of frame, an
// early end of frame or a flush, and a frame whose last block leaves words
// that fill no entry, end with an extra item that has only end_bad set. A
// frame longer than 36 blocks has end_bad on its last entry. The consumer
// counts each bad frame from its items. Blocks outside a frame are dropped,
// and error marks the first block of each run of them. The blocks after the
// 36th of a long frame, up to the next start of frame, are its tail and are
// not marked.
module frame_unpacker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [63:0]  beat_data,
    input  wire         beat_last,
    input  wire [1:0]   beat_flags,

    output wire         item_valid,
    input  wire         item_ready,
    output wire [127:0] item_data,
    output wire [8:0]   item_index,
    output wire         item_entry,
    output wire         item_end_ok,
    output wire         item_end_bad,

    output reg          error,
    output wire         busy,
    output wire         frame_open
);

    reg         form_valid;
    wire        form_ready;
    reg [127:0] form_data;
    reg [8:0]   form_index;
    reg         form_entry;
    reg         form_end_ok;
    reg         form_end_bad;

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
    wire        item_free = !form_valid || form_ready;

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
            form_valid   <= 1'b0;
            form_data    <= 128'd0;
            form_index   <= 9'd0;
            form_entry   <= 1'b0;
            form_end_ok  <= 1'b0;
            form_end_bad <= 1'b0;
            error        <= 1'b0;
        end else begin
            error <= 1'b0;

            if (form_valid && form_ready)
                form_valid <= 1'b0;

            // the endpoint empties its FIFO on a link loss, so the next beat
            // starts a block
            if (flush) begin
                pending_bad <= in_frame || pending_bad;
                in_frame    <= 1'b0;
                dropping    <= 1'b0;
                start_beat  <= 1'b1;
                held_count  <= 2'd0;
            end else if (pending_bad) begin
                if (item_free) begin
                    form_valid   <= 1'b1;
                    form_entry   <= 1'b0;
                    form_end_ok  <= 1'b0;
                    form_end_bad <= 1'b1;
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
                        form_valid   <= 1'b1;
                        form_data    <= formed;
                        form_index   <= open_frame ? 9'd0 : entries;
                        form_entry   <= 1'b1;
                        form_end_ok  <= short_beat && last_block && eof;
                        form_end_bad <= short_beat && last_block && !eof;
                        entries      <= (open_frame ? 9'd0 : entries) + 9'd1;
                    end

                    if (short_beat) begin
                        block <= block + 6'd1;
                        if (last_block || eof) begin
                            in_frame   <= 1'b0;
                            held_count <= 2'd0;
                        end
                        if (last_block && !eof)
                            stray_run <= 1'b1;
                        if ((!last_block && eof) || (last_block && !forms))
                            pending_bad <= 1'b1;
                    end
                end
            end
        end
    end

    assign busy       = form_valid;
    assign frame_open = in_frame || pending_bad;

    // The items leave through a skid buffer, so the consumer's ready does
    // not reach back into the beat path.
    skid_buffer #(.WIDTH(140)) u_items (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (form_valid),
        .in_ready  (form_ready),
        .in_way    (1'b1),
        .in_data   ({form_data, form_index, form_entry, form_end_ok, form_end_bad}),
        .out_valid (item_valid),
        .out_ready (item_ready),
        .out_data  ({item_data, item_index, item_entry, item_end_ok, item_end_bad})
    );

endmodule
