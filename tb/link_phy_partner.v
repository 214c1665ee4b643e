// ============================================================================
// link_phy_partner.v : link partner serializer and deserializer models
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Transmitter: 32-bit words onto 8 lanes, edge-aligned forwarded clock
// ----------------------------------------------------------------------------
// The partner's own oscillator runs the word clock, so the link layer above
// sees the offset in ppm as well. Each lane is driven by its own process from
// one queue of bit slots, because a lane with 3 ns of skew still has an
// edge pending when the next bit slot starts.
module link_phy_partner_tx #(
    parameter NAME      = "host",
    parameter SEED      = 1,
    parameter JITTER_PS = 120,
    // lane 7 in the top 16 bits
    parameter [127:0] SKEW_PS = {16'd2470, 16'd90, 16'd1980, 16'd760,
                                 16'd2900, 16'd1230, 16'd410, 16'd0}
) (
    input  wire        [31:0] tx_word,
    input  wire signed [31:0] ppm,
    input  wire               clock_stop,
    output reg                word_clk,
    output reg                clk_pin,
    output wire        [7:0]  data_pin
);

    localparam real UNIT_INTERVAL = 1000.0 / 600.0;
    localparam      DEPTH         = 32;

    // ------------------------------------------------------------------------
    // Lane skew and jitter settings
    // ------------------------------------------------------------------------
    // The default skews spread the lanes over 0 to 2.9 ns in steps that are
    // no multiple of the bit time, so both bit and word deskew are needed.
    integer skew_ps [0:7];
    integer jitter_ps;
    integer value;
    integer lane;
    string  plusarg;

    initial begin
        jitter_ps = JITTER_PS;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            skew_ps[lane] = {16'd0, SKEW_PS[16 * lane +: 16]};
            plusarg = $sformatf("%s_skew%0d_ps=%%d", NAME, lane);
            if ($value$plusargs(plusarg, value))
                skew_ps[lane] = value;
            if (skew_ps[lane] < 0 || skew_ps[lane] > 3000)
                $fatal(1, "%s PHY: lane %0d skew %0d ps is outside 0 to 3000 ps", NAME, lane, skew_ps[lane]);
        end
        plusarg = $sformatf("%s_jitter_ps=%%d", NAME);
        if ($value$plusargs(plusarg, value))
            jitter_ps = value;
    end

    // ------------------------------------------------------------------------
    // Bit slot generator
    // ------------------------------------------------------------------------
    real      slot_time  [0:DEPTH-1];
    reg [7:0] slot_bits  [0:DEPTH-1];
    reg       slot_drive [0:DEPTH-1];
    integer   slot_count;

    reg [31:0] current_word;
    real       next_slot;
    integer    bit_slot;
    integer    entry;

    initial begin
        word_clk     = 1'b0;
        clk_pin      = 1'b0;
        current_word = 32'd0;
        slot_count   = 0;
        bit_slot     = 0;
        next_slot    = 1.0 + (SEED % 7) * 0.37;
        forever begin
            if (next_slot > $realtime)
                #(next_slot - $realtime);

            if (bit_slot == 0) begin
                current_word = tx_word;
                word_clk     = 1'b1;
            end else if (bit_slot == 2) begin
                word_clk = 1'b0;
            end

            if (!clock_stop)
                clk_pin = (bit_slot == 0 || bit_slot == 2);

            entry = slot_count % DEPTH;
            slot_time[entry]  = $realtime;
            slot_drive[entry] = !clock_stop;
            for (lane = 0; lane < 8; lane = lane + 1)
                slot_bits[entry][lane] = current_word[4 * lane + 3 - bit_slot];
            slot_count = slot_count + 1;

            bit_slot  = (bit_slot + 1) % 4;
            next_slot = next_slot + UNIT_INTERVAL / (1.0 + ppm * 1.0e-6);
        end
    end

    // ------------------------------------------------------------------------
    // Lane drivers
    // ------------------------------------------------------------------------
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_lane
            reg     level;
            integer taken;
            integer state;
            real    due;

            assign data_pin[g] = level;

            initial begin
                level = 1'b0;
                taken = 0;
                state = SEED * 977 + g * 131 + 1;
                forever begin
                    wait (slot_count > taken);
                    if (slot_count - taken >= DEPTH)
                        $fatal(1, "%s PHY: lane %0d driver fell behind", NAME, g);
                    state = xorshift(state);
                    due = slot_time[taken % DEPTH] + skew_ps[g] / 1000.0
                        + ((state % (2 * jitter_ps + 1)) - jitter_ps) / 1000.0;
                    if (due > $realtime)
                        #(due - $realtime);
                    if (slot_drive[taken % DEPTH])
                        level = slot_bits[taken % DEPTH][g];
                    taken = taken + 1;
                end
            end
        end
    endgenerate

    function integer xorshift;
        input integer seed_in;
        reg [31:0] x;
        begin
            x = seed_in;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift = {1'b0, x[30:0]};
        end
    endfunction

endmodule

// ----------------------------------------------------------------------------
// Receiver: words from the engine's 8 lanes
// ----------------------------------------------------------------------------
// Each lane is sampled half a bit after every forwarded clock edge, using
// the measured clock period. Word alignment and deskew come from the 0 then
// F nibbles of the training pattern, found on each lane separately.
module link_phy_partner_rx #(
    parameter NAME = "host"
) (
    input  wire        clk_pin,
    input  wire [7:0]  data_pin,
    input  wire        check_markers,
    input  wire        realign,
    output reg         word_clk,
    output reg  [31:0] word,
    output reg         aligned,
    output reg         clock_lost
);

    localparam HISTORY = 64;

    reg [HISTORY-1:0] history [0:7];
    integer           marker_at [0:7];
    integer           marker_prev [0:7];
    integer           lag [0:7];
    integer           bit_count;
    integer           boundary;
    integer           lane;
    integer           latest;
    integer           earliest;
    integer           confirmed;
    integer           realign_seen;
    real              last_edge;
    real              half_period;
    reg [31:0]        assembled;
    reg               consistent;
    reg               same_set;

    initial begin
        word_clk     = 1'b0;
        word         = 32'd0;
        aligned      = 1'b0;
        clock_lost   = 1'b1;
        bit_count    = 0;
        boundary     = 0;
        confirmed    = 0;
        realign_seen = 0;
        last_edge    = -1000.0;
        half_period  = 1000.0 / 600.0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            history[lane]     = {HISTORY{1'b0}};
            marker_at[lane]   = -1;
            marker_prev[lane] = -1;
            lag[lane]         = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Clock activity
    // ------------------------------------------------------------------------
    initial begin
        forever begin
            #10.0;
            if ($realtime - last_edge > 20.0 && !clock_lost) begin
                clock_lost = 1'b1;
                aligned    = 1'b0;
                confirmed  = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sampling and alignment
    // ------------------------------------------------------------------------
    always @(clk_pin) begin
        if ($realtime - last_edge > 1.0 && $realtime - last_edge < 2.5)
            half_period = $realtime - last_edge;
        last_edge  = $realtime;
        clock_lost = 1'b0;

        #(half_period / 2.0);

        for (lane = 0; lane < 8; lane = lane + 1)
            history[lane] = {history[lane][HISTORY-2:0], data_pin[lane]};
        bit_count = bit_count + 1;

        if (realign != realign_seen[0]) begin
            realign_seen = {31'd0, realign};
            aligned      = 1'b0;
            confirmed    = 0;
        end

        // Markers: a lane's last 8 bits are 0000 then 1111
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (history[lane][7:0] == 8'b0000_1111) begin
                marker_prev[lane] = marker_at[lane];
                marker_at[lane]   = bit_count;
            end
        end

        // A lane set is taken once every lane has shown its marker twice,
        // one training pattern (128 bits) apart, with all markers within 40
        // bits of each other. The same set must be seen twice before the
        // receiver reports alignment, and a different set drops it.
        if (!aligned || check_markers) begin
            consistent = 1'b1;
            latest     = marker_at[0];
            earliest   = marker_at[0];
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (marker_at[lane] < 0 || marker_at[lane] - marker_prev[lane] != 128)
                    consistent = 1'b0;
                if (marker_at[lane] > latest)
                    latest = marker_at[lane];
                if (marker_at[lane] < earliest)
                    earliest = marker_at[lane];
            end
            if (latest - earliest > 40)
                consistent = 1'b0;
            if (consistent && latest == bit_count) begin
                same_set = ((latest - boundary) % 4 == 0);
                for (lane = 0; lane < 8; lane = lane + 1)
                    if (lag[lane] != latest - marker_at[lane])
                        same_set = 1'b0;
                if (!same_set) begin
                    for (lane = 0; lane < 8; lane = lane + 1)
                        lag[lane] = latest - marker_at[lane];
                    boundary  = latest;
                    confirmed = 1;
                    aligned   = 1'b0;
                end else if (confirmed >= 1) begin
                    confirmed = 2;
                    aligned   = 1'b1;
                end else begin
                    confirmed = 1;
                end
            end
        end

        // Word output on the word boundary
        if ((bit_count - boundary) % 4 == 0) begin
            for (lane = 0; lane < 8; lane = lane + 1)
                assembled[4 * lane +: 4] = history[lane][lag[lane] +: 4];
            word     = assembled;
            word_clk = 1'b1;
        end else if ((bit_count - boundary) % 4 == 2) begin
            word_clk = 1'b0;
        end
    end

endmodule
