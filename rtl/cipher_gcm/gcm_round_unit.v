// ============================================================================
// gcm_round_unit.v : iterated AES-256 round, two blocks interleaved
// ============================================================================
// A block enters every 28 cycles in each of two slots. Slot s is loaded and
// its previous block leaves when the phase equals s. The state is kept in the
// tower basis, so the key words written here are already mapped.

module gcm_round_unit #(
    parameter [4:0] START_PHASE = 5'd0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] load_data,
    input  wire         load_bank,

    input  wire         key_write,
    input  wire         key_bank,
    input  wire [3:0]   key_round,
    input  wire [127:0] key_data,

    output reg  [127:0] exit_data
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    reg [4:0] phase;
    reg       load_cycle;
    reg [1:0] slot_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase      <= START_PHASE;
            load_cycle <= (START_PHASE < 5'd2);
        end else begin
            phase      <= (phase == 5'd27) ? 5'd0 : phase + 5'd1;
            load_cycle <= (phase == 5'd27) || (phase == 5'd0);
        end
    end

    always @(posedge clk) begin
        if (load_cycle)
            slot_bank[phase[0]] <= load_bank;
    end

    // ------------------------------------------------------------------------
    // Round keys
    // ------------------------------------------------------------------------

    (* ram_style = "block" *)
    reg [127:0] key_ram [0:31];
    reg [4:0]   read_address;
    reg [127:0] round_key;

    wire [3:0] next_round = phase[4:1] + 4'd1;
    wire       next_bank  = load_cycle ? load_bank : slot_bank[phase[0]];

    always @(posedge clk) begin
        if (key_write)
            key_ram[{key_bank, key_round}] <= key_data;
    end

    // Address for the round two cycles ahead; the key is read one cycle ahead.
    always @(posedge clk) begin
        read_address <= {next_bank, next_round};
        round_key    <= key_ram[read_address];
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    reg  [127:0] state_a;
    reg  [127:0] state_b;
    wire [127:0] inverted;
    wire [127:0] stepped;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_byte
            gcm_tower_inv u_inv (
                .a (state_a[8*n +: 8]),
                .y (inverted[8*n +: 8])
            );
        end
    endgenerate

    gcm_round_map u_round_map (
        .x (state_b),
        .y (stepped)
    );

    always @(posedge clk) begin
        state_b   <= inverted;
        state_a   <= load_cycle ? load_data : stepped ^ round_key;
        exit_data <= load_cycle ? state_b : 128'd0;
    end

endmodule
