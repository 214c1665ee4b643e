// ============================================================================
// xts_tweak_engine.v : initial sector tweak under K2 for both lanes
// ============================================================================

module xts_tweak_engine (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   start,
    input  wire [63:0]  start_lba,

    output reg  [1:0]   done,
    output reg  [127:0] value,

    input  wire         key_valid,
    input  wire         key_lane,
    input  wire [3:0]   key_round,
    input  wire [127:0] key_data
);

    // ------------------------------------------------------------------------
    // Round keys, bank = lane
    // ------------------------------------------------------------------------

    reg  [255:0] entry_key;
    reg  [255:0] exit_key;
    wire [127:0] mapped_key;
    reg          unit_key_write;
    reg          unit_key_bank;
    reg  [3:0]   unit_key_round;
    reg  [127:0] unit_key_data;

    wire key_entry = key_valid && (key_round == 4'd0);
    wire key_exit  = key_valid && (key_round == 4'd14);

    xts_key_map #(.INVERSE(0)) u_key_map (
        .x (key_data),
        .y (mapped_key)
    );

    always @(posedge clk) begin
        if (!rst_n)
            unit_key_write <= 1'b0;
        else
            unit_key_write <= key_valid && !key_entry && !key_exit;
        unit_key_bank  <= key_lane;
        unit_key_round <= key_round;
        unit_key_data  <= mapped_key;

        if (key_entry) begin
            if (key_lane)
                entry_key[255:128] <= key_data;
            else
                entry_key[127:0] <= key_data;
        end
        if (key_exit) begin
            if (key_lane)
                exit_key[255:128] <= key_data;
            else
                exit_key[127:0] <= key_data;
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    // The unit takes blocks at phases 0 and 1, so a request pops at 26 or 27.

    reg  [4:0]  phase;
    reg         pop_slot;
    reg  [1:0]  pending;
    reg  [63:0] lba;

    wire [4:0] phase_next = (phase == 5'd27) ? 5'd0 : phase + 5'd1;
    wire       pop        = pop_slot && (pending != 2'b00);
    wire       pop_lane   = !pending[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            phase    <= 5'd0;
            pop_slot <= 1'b0;
            pending  <= 2'b00;
        end else begin
            phase    <= phase_next;
            pop_slot <= (phase_next == 5'd26) || (phase_next == 5'd27);
            pending  <= (pending | start) & ~({pop && pop_lane, pop && !pop_lane});
        end
        if (start[0])
            lba[31:0] <= start_lba[31:0];
        if (start[1])
            lba[63:32] <= start_lba[63:32];
    end

    // LBA as a 128-bit little-endian block
    wire [31:0]  pop_lba  = pop_lane ? lba[63:32] : lba[31:0];
    wire [127:0] lba_word = {pop_lba[7:0], pop_lba[15:8], pop_lba[23:16], pop_lba[31:24], 96'd0};

    reg  [127:0] whitened;
    reg          whitened_bank;
    wire [127:0] entry_word;
    reg  [127:0] load_data;
    reg          load_bank;

    xts_entry_map #(.INVERSE(0)) u_entry_map (
        .x (whitened),
        .y (entry_word)
    );

    always @(posedge clk) begin
        whitened      <= lba_word ^ (pop_lane ? entry_key[255:128] : entry_key[127:0]);
        whitened_bank <= pop_lane;
        load_data     <= entry_word;
        load_bank     <= whitened_bank;
    end

    reg [31:0] meta_valid;
    reg [31:0] meta_lane;

    always @(posedge clk) begin
        if (!rst_n)
            meta_valid <= 32'd0;
        else
            meta_valid <= {meta_valid[30:0], pop};
        meta_lane <= {meta_lane[30:0], pop_lane};
    end

    // ------------------------------------------------------------------------
    // Round unit and result
    // ------------------------------------------------------------------------

    wire [127:0] exit_data;
    reg  [127:0] combined;
    wire [127:0] exit_word;

    xts_round_unit #(
        .INVERSE     (0),
        .START_PHASE (5'd0)
    ) u_round (
        .clk       (clk),
        .rst_n     (rst_n),
        .load_data (load_data),
        .load_bank (load_bank),
        .key_write (unit_key_write),
        .key_bank  (unit_key_bank),
        .key_round (unit_key_round),
        .key_data  (unit_key_data),
        .exit_data (exit_data)
    );

    always @(posedge clk)
        combined <= exit_data;

    xts_exit_map #(.INVERSE(0)) u_exit_map (
        .x (combined),
        .y (exit_word)
    );

    always @(posedge clk) begin
        if (!rst_n)
            done <= 2'b00;
        else
            done <= {meta_valid[31] && meta_lane[31], meta_valid[31] && !meta_lane[31]};
        value <= exit_word ^ (meta_lane[31] ? exit_key[255:128] : exit_key[127:0]);
    end

endmodule
