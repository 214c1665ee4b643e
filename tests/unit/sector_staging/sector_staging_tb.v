// ============================================================================
// sector_staging_tb.v : sector_staging ports, conflicts, SECDED and reset
// ============================================================================
`timescale 1ns/1ps

module sector_staging_tb;

    localparam SLOTS        = 24;
    localparam WORDS        = 256;
    localparam META_WORDS   = 4;
    localparam DATA_ENTRIES = SLOTS * WORDS;
    localparam ENTRIES      = DATA_ENTRIES + SLOTS * META_WORDS;
    localparam HAZARD       = 8;
    localparam STARVATION   = 64;
    localparam QUEUE        = 64;

    // writes 0 to 2, reads 3 to 5
    localparam WA = 0, WB = 1, MW = 2, RA = 3, RB = 4, MR = 5;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clk         = 1'b0;
    reg arst_core_n = 1'b1;

    always #5.555 clk = ~clk;
    initial #1 arst_core_n = 1'b0;

    reg [31:0] cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    wire core_out_of_reset;
    reset_sync u_reference_reset (.clk(clk), .arst_n(arst_core_n), .rst_n(core_out_of_reset));

    // ------------------------------------------------------------------------
    // Port drive, one set of registers per port
    // ------------------------------------------------------------------------
    reg          valid [0:5];
    reg  [4:0]   slot  [0:5];
    reg  [7:0]   index [0:5];
    reg  [127:0] data  [0:2];
    reg          inject_single = 1'b0;
    reg          inject_double = 1'b0;

    wire         wa_ready, wb_ready, mw_ready, ra_req_ready, rb_req_ready, mr_req_ready;
    wire         ra_rsp_valid, rb_rsp_valid, mr_rsp_valid;
    wire         ra_rsp_error, rb_rsp_error, mr_rsp_error;
    wire [127:0] ra_rsp_data, rb_rsp_data, mr_rsp_data;
    wire         ecc_corrected, ecc_uncorrectable;

    wire [5:0]   ready = {mr_req_ready, rb_req_ready, ra_req_ready, mw_ready, wb_ready, wa_ready};
    wire [5:3]   rsp_valid = {mr_rsp_valid, rb_rsp_valid, ra_rsp_valid};
    wire [5:3]   rsp_error = {mr_rsp_error, rb_rsp_error, ra_rsp_error};
    wire [127:0] rsp_data [3:5];

    assign rsp_data[RA] = ra_rsp_data;
    assign rsp_data[RB] = rb_rsp_data;
    assign rsp_data[MR] = mr_rsp_data;

    sector_staging dut (
        .clk_core(clk), .arst_core_n(arst_core_n),
        .wa_valid(valid[WA]), .wa_ready(wa_ready), .wa_slot(slot[WA]), .wa_index(index[WA]), .wa_data(data[WA]),
        .wb_valid(valid[WB]), .wb_ready(wb_ready), .wb_slot(slot[WB]), .wb_index(index[WB]), .wb_data(data[WB]),
        .ra_req_valid(valid[RA]), .ra_req_ready(ra_req_ready), .ra_req_slot(slot[RA]),
        .ra_req_index(index[RA]), .ra_rsp_valid(ra_rsp_valid), .ra_rsp_data(ra_rsp_data),
        .ra_rsp_error(ra_rsp_error),
        .rb_req_valid(valid[RB]), .rb_req_ready(rb_req_ready), .rb_req_slot(slot[RB]),
        .rb_req_index(index[RB]), .rb_rsp_valid(rb_rsp_valid), .rb_rsp_data(rb_rsp_data),
        .rb_rsp_error(rb_rsp_error),
        .mw_valid(valid[MW]), .mw_ready(mw_ready), .mw_slot(slot[MW]), .mw_index(index[MW][1:0]),
        .mw_data(data[MW]),
        .mr_req_valid(valid[MR]), .mr_req_ready(mr_req_ready), .mr_req_slot(slot[MR]),
        .mr_req_index(index[MR][1:0]), .mr_rsp_valid(mr_rsp_valid), .mr_rsp_data(mr_rsp_data),
        .mr_rsp_error(mr_rsp_error),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
        .inject_single(inject_single), .inject_double(inject_double));

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    reg [8*24-1:0] test_name = "reset";

    task automatic fail(input string message);
        begin
            $display("FAIL sector_staging: %0s: %0s", test_name, message);
            $fatal(1);
        end
    endtask

    function automatic [8*2-1:0] port_name(input integer port);
        case (port)
            WA: port_name = "wa";
            WB: port_name = "wb";
            MW: port_name = "mw";
            RA: port_name = "ra";
            RB: port_name = "rb";
            default: port_name = "mr";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reference contents and hazards
    // ------------------------------------------------------------------------
    reg [127:0] contents     [0:ENTRIES-1];
    reg         written      [0:ENTRIES-1];
    reg [31:0]  written_at   [0:ENTRIES-1];
    integer     reads_open   [0:ENTRIES-1];

    function automatic integer entry_of(input integer port, input [4:0] slot_number, input [7:0] word);
        entry_of = (port == MW || port == MR) ? DATA_ENTRIES + slot_number * META_WORDS + word[1:0]
                                              : slot_number * WORDS + word;
    endfunction

    task automatic forget_contents;
        integer e;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            written[e]    = 1'b0;
            written_at[e] = 0;
            reads_open[e] = 0;
        end
    endtask

    initial forget_contents;

    // ------------------------------------------------------------------------
    // Traffic engine
    // ------------------------------------------------------------------------
    // mode 0 idle, 1 random, 2 focus, 3 directed
    integer     mode = 0;
    integer     gap_percent = 0;
    reg [4:0]   focus_slot, read_slot;
    reg [7:0]   focus_index, read_index;
    reg [4:0]   slot_low = 0, slot_high = SLOTS - 1;

    integer     presented   [0:5];
    integer     presented_at[0:5];
    integer     worst_wait  [0:5];
    integer     transfers   [0:5];
    integer     responses   [3:5];
    integer     flight_entry[0:6*QUEUE-1];
    reg [31:0]  flight_cycle[0:6*QUEUE-1];
    reg         flight_check[0:6*QUEUE-1];
    reg         flight_error[0:6*QUEUE-1];
    integer     flight_head [3:5];
    integer     flight_tail [3:5];
    integer     corrected_pulses   = 0;
    integer     uncorrected_pulses = 0;

    // directed requests
    reg         directed_valid [0:5];
    reg [4:0]   directed_slot  [0:5];
    reg [7:0]   directed_index [0:5];
    reg [127:0] directed_data  [0:2];
    reg         directed_error [3:5];
    reg         directed_check [3:5];
    reg [31:0]  directed_cycle [0:5];

    integer     port, entry, tries, position;

    task automatic clear_engine;
        integer p;
        begin
            for (p = 0; p < 6; p = p + 1) begin
                presented[p]      = -1;
                directed_valid[p] = 1'b0;
                worst_wait[p]     = 0;
                transfers[p]      = 0;
            end
            for (p = 3; p < 6; p = p + 1) begin
                flight_head[p] = 0;
                flight_tail[p] = 0;
                responses[p]   = 0;
            end
        end
    endtask

    initial clear_engine;

    // entry free of hazards, or -1
    function automatic integer pick_entry(input integer p);
        integer e, n, q;
        reg [4:0] s;
        reg [7:0] w;
        reg       ok;
        begin
            pick_entry = -1;
            for (n = 0; n < 16 && pick_entry < 0; n = n + 1) begin
                if (mode == 2) begin
                    s = p < 3 ? focus_slot : read_slot;
                    w = p < 3 ? focus_index : read_index;
                    if (p == MW || p == MR)
                        w = (w + (p == MR && read_slot == focus_slot
                                  && read_index % META_WORDS == focus_index % META_WORDS)) % META_WORDS;
                end else begin
                    s = slot_low + $urandom % (slot_high - slot_low + 1);
                    w = (p == MW || p == MR) ? $urandom % META_WORDS : $urandom % WORDS;
                end
                e = entry_of(p, s, w);
                ok = 1'b1;
                for (q = 0; q < 6; q = q + 1)
                    if (q != p && presented[q] == e && mode != 2 && p < 3)
                        ok = 1'b0;
                if (p < 3 && mode != 2 && reads_open[e] != 0)
                    ok = 1'b0;
                if (p >= 3 && (!written[e] || (mode != 2 && cycle < written_at[e] + HAZARD)))
                    ok = 1'b0;
                if (p >= 3 && mode != 2)
                    for (q = 0; q < 3; q = q + 1)
                        if (presented[q] == e)
                            ok = 1'b0;
                if (ok)
                    pick_entry = e;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (!arst_core_n) begin
            for (port = 0; port < 6; port = port + 1) begin
                if (presented[port] >= 0 && port >= 3)
                    reads_open[presented[port]] = reads_open[presented[port]] - 1;
                valid[port]     <= 1'b0;
                slot[port]      <= $urandom;
                index[port]     <= $urandom;
                if (port < 3)
                    data[port]  <= {$urandom, $urandom, $urandom, $urandom};
                presented[port] = -1;
            end
            for (port = 3; port < 6; port = port + 1) begin
                while (flight_head[port] != flight_tail[port]) begin
                    reads_open[flight_entry[port * QUEUE + flight_head[port] % QUEUE]] =
                        reads_open[flight_entry[port * QUEUE + flight_head[port] % QUEUE]] - 1;
                    flight_head[port] = flight_head[port] + 1;
                end
            end
        end else begin
            if ((^{ready, rsp_valid, ecc_corrected, ecc_uncorrectable} === 1'bx))
                fail($sformatf("X on ready %b, rsp_valid %b or ECC pulses %b%b", ready, rsp_valid,
                               ecc_corrected, ecc_uncorrectable));
            corrected_pulses   = corrected_pulses + ecc_corrected;
            uncorrected_pulses = uncorrected_pulses + ecc_uncorrectable;

            // responses three cycles later
            for (port = 3; port < 6; port = port + 1) begin
                if (rsp_valid[port]) begin
                    if (flight_head[port] == flight_tail[port])
                        fail($sformatf("%0s response without a request", port_name(port)));
                    position = port * QUEUE + flight_head[port] % QUEUE;
                    entry = flight_entry[position];
                    if (cycle != flight_cycle[position] + 3)
                        fail($sformatf("%0s response %0d cycles after acceptance", port_name(port),
                                       cycle - flight_cycle[position]));
                    if ((^{rsp_error[port]} === 1'bx) || rsp_error[port] !== flight_error[position])
                        fail($sformatf("%0s read of slot %0d word %0d: error flag %b, expected %b", port_name(port),
                                       entry < DATA_ENTRIES ? entry / WORDS : (entry - DATA_ENTRIES) / META_WORDS,
                                       entry < DATA_ENTRIES ? entry % WORDS : (entry - DATA_ENTRIES) % META_WORDS,
                                       rsp_error[port], flight_error[position]));
                    if (flight_check[position] && rsp_data[port] !== contents[entry])
                        fail($sformatf("%0s read of slot %0d word %0d: %h, expected %h", port_name(port),
                                       entry < DATA_ENTRIES ? entry / WORDS : (entry - DATA_ENTRIES) / META_WORDS,
                                       entry < DATA_ENTRIES ? entry % WORDS : (entry - DATA_ENTRIES) % META_WORDS,
                                       rsp_data[port], contents[entry]));
                    reads_open[entry] = reads_open[entry] - 1;
                    flight_head[port] = flight_head[port] + 1;
                    responses[port]   = responses[port] + 1;
                end else if (flight_head[port] != flight_tail[port]
                             && cycle >= flight_cycle[port * QUEUE + flight_head[port] % QUEUE] + 3) begin
                    fail($sformatf("%0s read not answered three cycles after acceptance", port_name(port)));
                end
            end

            // accepted transfers
            for (port = 0; port < 6; port = port + 1) begin
                if (valid[port] && ready[port]) begin
                    entry = presented[port];
                    transfers[port] = transfers[port] + 1;
                    directed_cycle[port] = cycle;
                    if (port < 3) begin
                        contents[entry]   = data[port];
                        written[entry]    = 1'b1;
                        written_at[entry] = cycle;
                    end else begin
                        position = port * QUEUE + flight_tail[port] % QUEUE;
                        flight_entry[position] = entry;
                        flight_cycle[position] = cycle;
                        flight_check[position] = mode != 3 || directed_check[port];
                        flight_error[position] = mode == 3 && directed_error[port];
                        flight_tail[port] = flight_tail[port] + 1;
                    end
                    if (cycle - presented_at[port] > worst_wait[port])
                        worst_wait[port] = cycle - presented_at[port];
                    presented[port] = -1;
                    if (mode == 3)
                        directed_valid[port] = 1'b0;
                end else if (valid[port] && cycle - presented_at[port] > STARVATION) begin
                    fail($sformatf("%0s waited more than %0d cycles for ready", port_name(port), STARVATION));
                end
            end

            // requests held until accepted
            for (port = 0; port < 6; port = port + 1) begin
                if (presented[port] < 0) begin
                    entry = -1;
                    if (mode == 3 && directed_valid[port]) begin
                        entry = entry_of(port, directed_slot[port], directed_index[port]);
                    end else if ((mode == 1 || mode == 2) && ($urandom % 100) >= gap_percent) begin
                        entry = pick_entry(port);
                    end
                    if (entry >= 0) begin
                        presented[port]    = entry;
                        presented_at[port] = cycle + 1;
                        valid[port] <= 1'b1;
                        if (entry < DATA_ENTRIES) begin
                            slot[port]  <= entry / WORDS;
                            index[port] <= entry % WORDS;
                        end else begin
                            slot[port]  <= (entry - DATA_ENTRIES) / META_WORDS;
                            index[port] <= {$urandom, 2'b00} | ((entry - DATA_ENTRIES) % META_WORDS);
                        end
                        if (port < 3)
                            data[port] <= mode == 3 ? directed_data[port]
                                        : mode == 2 && written[entry] ? contents[entry]
                                        : {$urandom, $urandom, $urandom, $urandom};
                        else
                            reads_open[entry] = reads_open[entry] + 1;
                    end else begin
                        valid[port] <= 1'b0;
                        slot[port]  <= $urandom;
                        index[port] <= $urandom;
                        if (port < 3)
                            data[port] <= {$urandom, $urandom, $urandom, $urandom};
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset outputs
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!arst_core_n && cycle > 1 && {ready, rsp_valid} !== 9'd0)
            fail($sformatf("ready %b or rsp_valid %b while in reset", ready, rsp_valid));
    end

    // ------------------------------------------------------------------------
    // Sequence tasks
    // ------------------------------------------------------------------------
    task automatic wait_quiet;
        integer waited, p;
        reg     busy;
        begin
            waited = 0;
            busy = 1'b1;
            while (busy) begin
                @(negedge clk);
                busy = 1'b0;
                for (p = 0; p < 6; p = p + 1)
                    if (presented[p] >= 0 || directed_valid[p])
                        busy = 1'b1;
                for (p = 3; p < 6; p = p + 1)
                    if (flight_head[p] != flight_tail[p])
                        busy = 1'b1;
                waited = waited + 1;
                if (waited > 10000)
                    fail("ports did not go idle");
            end
            repeat (4) @(negedge clk);
        end
    endtask

    task automatic run_random(input integer cycles, input integer gap);
        begin
            gap_percent = gap;
            mode = 1;
            repeat (cycles) @(negedge clk);
            mode = 0;
            wait_quiet;
        end
    endtask

    task automatic fill_all;
        integer s, w;
        begin
            mode = 3;
            for (s = 0; s < SLOTS; s = s + 1) begin
                for (w = 0; w < WORDS; w = w + 2) begin
                    directed_slot[WA] = s;  directed_index[WA] = w;
                    directed_data[WA] = {$urandom, $urandom, $urandom, $urandom};
                    directed_slot[WB] = s;  directed_index[WB] = w + 1;
                    directed_data[WB] = {$urandom, $urandom, $urandom, $urandom};
                    directed_valid[WA] = 1'b1;
                    directed_valid[WB] = 1'b1;
                    if (w < 8) begin
                        directed_slot[MW] = s;  directed_index[MW] = w / 2;
                        directed_data[MW] = {$urandom, $urandom, $urandom, $urandom};
                        directed_valid[MW] = 1'b1;
                    end
                    while (directed_valid[WA] || directed_valid[WB] || directed_valid[MW])
                        @(negedge clk);
                end
            end
            wait_quiet;
            mode = 0;
        end
    endtask

    task automatic directed_write(input integer p, input [4:0] s, input [7:0] w, input [127:0] value);
        begin
            directed_slot[p]  = s;
            directed_index[p] = w;
            directed_data[p]  = value;
            directed_valid[p] = 1'b1;
        end
    endtask

    task automatic directed_read(input integer p, input [4:0] s, input [7:0] w, input check, input error);
        begin
            directed_slot[p]  = s;
            directed_index[p] = w;
            directed_check[p] = check;
            directed_error[p] = error;
            directed_valid[p] = 1'b1;
        end
    endtask

    task automatic pulse_inject(input double);
        begin
            @(negedge clk);
            if (double)
                inject_double = 1'b1;
            else
                inject_single = 1'b1;
            @(negedge clk);
            inject_single = 1'b0;
            inject_double = 1'b0;
            repeat (2) @(negedge clk);
        end
    endtask

    task automatic expect_pulses(input integer corrected, input integer uncorrected, input string what);
        begin
            repeat (8) @(negedge clk);
            if (corrected_pulses != corrected || uncorrected_pulses != uncorrected)
                fail($sformatf("%0s: %0d corrected and %0d uncorrectable pulses, expected %0d and %0d", what,
                               corrected_pulses, uncorrected_pulses, corrected, uncorrected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer    corrected_before, uncorrected_before, p, conflict, scale;
    integer    transfers_before [0:5];
    reg [127:0] word_a, word_b;
    reg         flipped_host;

    // A smoke run shortens the random phases for four-state simulators.
    initial begin
        scale = $test$plusargs("smoke") ? 10 : 1;
        repeat (6) @(negedge clk);

        // Offer the writes before reset ends, so that they are valid in its
        // first cycle.
        test_name = "first cycle";
        mode = 3;
        arst_core_n = 1'b1;
        directed_write(WA, 5'd3, 8'd9, 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978);
        directed_write(MW, 5'd3, 8'd1, 128'hFEDC_BA98_7654_3210_F0E1_D2C3_B4A5_9687);
        wait_quiet;
        repeat (HAZARD) @(negedge clk);
        directed_read(RA, 5'd3, 8'd9, 1'b1, 1'b0);
        directed_read(RB, 5'd3, 8'd9, 1'b1, 1'b0);
        directed_read(MR, 5'd3, 8'd1, 1'b1, 1'b0);
        wait_quiet;
        mode = 0;

        // fill, then random traffic
        test_name = "fill";
        fill_all;
        test_name = "random";
        run_random(20000 / scale, 0);
        run_random(20000 / scale, 40);

        // conflicts in two slots
        test_name = "conflicts";
        slot_low  = 5'd6;
        slot_high = 5'd7;
        run_random(10000 / scale, 0);
        slot_low  = 5'd0;
        slot_high = SLOTS - 1;

        // Writes hammer one word while reads take a neighbour in the same slot
        // or a word at the same index, so that some case shares a bank.
        test_name = "starvation";
        for (conflict = 0; conflict < 6; conflict = conflict + 1) begin
            focus_slot  = 5'd11;
            focus_index = 8'd200;
            read_slot   = conflict == 4 ? 5'd10 : conflict == 5 ? 5'd23 : 5'd11;
            read_index  = conflict == 0 ? 8'd201 : conflict == 1 ? 8'd202 : conflict == 2 ? 8'd192
                        : conflict == 3 ? 8'd72 : 8'd200;
            for (p = 0; p < 6; p = p + 1)
                transfers_before[p] = transfers[p];
            gap_percent = 0;
            mode = 2;
            repeat (2000 / scale) @(negedge clk);
            mode = 0;
            wait_quiet;
            for (p = 0; p < 6; p = p + 1)
                if (transfers[p] - transfers_before[p] < 2000 / scale / 16)
                    fail($sformatf("%0s made %0d transfers in 2000 cycles with writes to slot 11 word 200 and reads of slot %0d word %0d",
                                   port_name(p), transfers[p] - transfers_before[p], read_slot, read_index));
        end
        $display("sector_staging: worst wait for ready wa %0d wb %0d mw %0d ra %0d rb %0d mr %0d cycles",
                 worst_wait[WA], worst_wait[WB], worst_wait[MW], worst_wait[RA], worst_wait[RB], worst_wait[MR]);

        // single-bit injection
        test_name = "single bit";
        corrected_before   = corrected_pulses;
        uncorrected_before = uncorrected_pulses;
        expect_pulses(corrected_before, uncorrected_before, "random traffic");
        mode = 3;
        pulse_inject(1'b0);
        word_a = {$urandom, $urandom, $urandom, $urandom};
        directed_write(WB, 5'd20, 8'd77, word_a);
        wait_quiet;
        repeat (HAZARD) @(negedge clk);
        directed_read(RA, 5'd20, 8'd77, 1'b1, 1'b0);
        wait_quiet;
        expect_pulses(corrected_before + 1, uncorrected_before, "read of a word with one flipped bit");
        directed_write(WB, 5'd20, 8'd78, {$urandom, $urandom, $urandom, $urandom});
        wait_quiet;
        repeat (HAZARD) @(negedge clk);
        directed_read(RB, 5'd20, 8'd78, 1'b1, 1'b0);
        wait_quiet;
        expect_pulses(corrected_before + 1, uncorrected_before, "read of the following word");

        // double-bit injection
        test_name = "double bit";
        pulse_inject(1'b1);
        directed_write(WA, 5'd21, 8'd5, {$urandom, $urandom, $urandom, $urandom});
        wait_quiet;
        repeat (HAZARD) @(negedge clk);
        directed_read(RB, 5'd21, 8'd5, 1'b0, 1'b1);
        wait_quiet;
        expect_pulses(corrected_before + 1, uncorrected_before + 1, "read of a word with two flipped bits");
        directed_read(RA, 5'd21, 8'd5, 1'b0, 1'b1);
        wait_quiet;
        expect_pulses(corrected_before + 1, uncorrected_before + 2, "second read of that word");

        // injection, both write ports
        test_name = "inject both ports";
        pulse_inject(1'b0);
        word_a = {$urandom, $urandom, $urandom, $urandom};
        word_b = {$urandom, $urandom, $urandom, $urandom};
        directed_write(WA, 5'd1, 8'd100, word_a);
        directed_write(WB, 5'd16, 8'd101, word_b);
        wait_quiet;
        flipped_host = directed_cycle[WA] <= directed_cycle[WB];
        repeat (HAZARD) @(negedge clk);
        directed_read(RA, 5'd16, 8'd101, 1'b1, 1'b0);
        wait_quiet;
        expect_pulses(corrected_before + 1 + !flipped_host, uncorrected_before + 2,
                      flipped_host ? "read of the decrypt port word, written with the host port word"
                                   : "read of the decrypt port word, written first");
        directed_read(RB, 5'd1, 8'd100, 1'b1, 1'b0);
        wait_quiet;
        expect_pulses(corrected_before + 2, uncorrected_before + 2, "read of the host port word");
        mode = 0;

        // reset in traffic
        test_name = "reset";
        gap_percent = 0;
        mode = 1;
        repeat (500) @(negedge clk);
        arst_core_n = 1'b0;
        mode = 0;
        repeat (10) @(negedge clk);
        forget_contents;
        clear_engine;

        // first cycle after reset
        test_name = "after reset";
        mode = 3;
        arst_core_n = 1'b1;
        directed_write(WB, 5'd0, 8'd0, 128'hCAFE_F00D_0000_0000_1111_2222_3333_4444);
        directed_write(MW, 5'd23, 8'd3, 128'h5555_6666_7777_8888_9999_AAAA_BBBB_CCCC);
        wait_quiet;
        repeat (HAZARD) @(negedge clk);
        directed_read(RB, 5'd0, 8'd0, 1'b1, 1'b0);
        directed_read(MR, 5'd23, 8'd3, 1'b1, 1'b0);
        wait_quiet;
        mode = 0;
        fill_all;
        run_random(10000 / scale, 20);

        $display("sector_staging: %0d wa, %0d wb, %0d mw writes, %0d ra, %0d rb, %0d mr reads since the reset, %0d cycles",
                 transfers[WA], transfers[WB], transfers[MW], transfers[RA], transfers[RB], transfers[MR], cycle);
        $display("PASS sector_staging");
        $finish;
    end

endmodule
