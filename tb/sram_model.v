// ============================================================================
// sram_model.v : 1M x 36 pipelined no-turnaround SRAM model
// ============================================================================
`timescale 1ns/1ps

module sram_model #(
    parameter SEED = 32'h5EED_0001
) (
    input  wire        sram_clk,
    input  wire [19:0] sram_addr,
    inout  wire [35:0] sram_dq,
    input  wire        sram_ce_n,
    input  wire        sram_we_n,
    input  wire        sram_oe_n,
    input  wire        sram_adv_ld,
    input  wire [3:0]  sram_bw_n,
    input  wire        power_loss,
    output reg  [31:0] errors
);

    // Output timing from the rising clock edge, assumed figures of a 150 MHz
    // part: data is held 1.5 ns (t_KQX) and the next word is valid 3.5 ns
    // (t_KQ) after it. The round trip adds what the bus sees at the FPGA's
    // input registers: the clock's output delay, the board both ways and the
    // input delay (assumed 5.5 ns in all, +sram_round_trip_ps to change it).
    real T_HOLD  = 1.5;
    real T_VALID = 3.5;
    integer round_trip_ps = 5500;

    initial begin
        if ($value$plusargs("sram_round_trip_ps=%d", round_trip_ps))
            $display("SRAM: round trip %0d ps", round_trip_ps);
        T_HOLD  = 1.5 + round_trip_ps / 1000.0;
        T_VALID = 3.5 + round_trip_ps / 1000.0;
    end

    reg [35:0] memory [0:(1 << 20) - 1];

    // ------------------------------------------------------------------------
    // Error count
    // ------------------------------------------------------------------------
    // Interface errors add up. Record misses are those of the record as it
    // stands, so the count at the end of a run holds its final contents.
    integer interface_errors;
    integer record_misses;

    always @(interface_errors or record_misses)
        errors = interface_errors + record_misses;

    // ------------------------------------------------------------------------
    // Power-up contents
    // ------------------------------------------------------------------------
    integer     index;
    reg  [31:0] random_state;

    task power_up;
        input [31:0] seed;
        begin
            random_state = seed;
            for (index = 0; index < (1 << 20); index = index + 1) begin
                random_state = random_state ^ (random_state << 13);
                random_state = random_state ^ (random_state >> 17);
                random_state = random_state ^ (random_state << 5);
                memory[index] = {random_state[3:0], random_state ^ index};
            end
        end
    endtask

    // A case may give words that differ from the random contents in a file
    // beside its scenario, <name>.sram, one "<address> <value>" line per word
    // in hex. They stand for words that an earlier run left, such as a sweep
    // record, and are written once before the first reset ends.
    task read_preset_file;
        string     scenario_path, preset_path, line;
        integer    fd, fields, presets;
        reg [35:0] address, value;
        begin
            presets = 0;
            if ($value$plusargs("scenario=%s", scenario_path) && scenario_path.len() > 4 &&
                    scenario_path.substr(scenario_path.len() - 4, scenario_path.len() - 1) == ".scn") begin
                preset_path = {scenario_path.substr(0, scenario_path.len() - 5), ".sram"};
                fd = $fopen(preset_path, "r");
                if (fd != 0) begin
                    while (!$feof(fd)) begin
                        line = "";
                        if ($fgets(line, fd) > 0 && line.len() > 0 && line[0] != "#" && line[0] != "\n") begin
                            fields = $sscanf(line, "%h %h", address, value);
                            if (fields != 2 || address >= (1 << 20)) begin
                                report($sformatf("%0s: cannot use line %0s", preset_path, line));
                            end else begin
                                memory[address[19:0]] = value;
                                presets = presets + 1;
                            end
                        end
                    end
                    $fclose(fd);
                    if (presets == 0)
                        report($sformatf("%0s lists no word", preset_path));
                    else
                        $display("SRAM: %0d words preset from %0s", presets, preset_path);
                end
            end
        end
    endtask

    // Warm start: the lock table as the client's clear leaves it, with
    // stamp 1 and no valid sweep record
    task warm_contents;
        begin
            for (index = 0; index < 20'h40000; index = index + 1)
                memory[index] = 36'd0;
            memory[20'h40000] = 36'd1;
            for (index = 20'h40010; index < 20'h40018; index = index + 1)
                memory[index] = 36'd0;
            $display("SRAM: warm start, lock table cleared, stamp 1");
        end
    endtask

    initial begin
        interface_errors = 0;
        record_misses    = 0;
        power_up(SEED);
        if ($test$plusargs("warm_start") && !$test$plusargs("cold_start"))
            warm_contents;
        read_preset_file;
        read_record_file;
        check_record;
    end

    // A power loss leaves new random contents, the sweep record included.
    // The block is edge triggered, because Verilator scheduled a
    // level-sensitive form as combinational logic and refilled the memory on
    // every pass, which stalled the run.
    reg [7:0] power_cycles = 8'd0;

    always @(posedge power_loss) begin
        power_cycles = power_cycles + 8'd1;
        power_up(SEED ^ {power_cycles, 24'h5A_C0DE});
        check_record;
    end

    // $isunknown misreads expressions wider than 32 bits in Icarus 13, so
    // unknown bits are found with a reduction XOR instead
    function unknown;
        input [35:0] value;
        begin
            unknown = ((^value) === 1'bx);
        end
    endfunction

    task report;
        input string message;
        begin
            interface_errors = interface_errors + 1;
            $display("%0d ns SRAM: %0s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweep record
    // ------------------------------------------------------------------------
    // A case may list the record words that it expects at its end in a file
    // beside its scenario, <name>.record, one "<address> <expect> <mask>" line
    // per word in hex. The words are compared after each write to the record.
    localparam [19:0] RECORD_BASE  = 20'h40010;
    localparam        RECORD_WORDS = 8;

    reg [35:0] record_expect [0:RECORD_WORDS-1];
    reg [35:0] record_mask   [0:RECORD_WORDS-1];
    string     record_path;
    integer    record_lines = 0;

    task read_record_file;
        string     scenario_path, line;
        integer    fd, fields, word;
        reg [35:0] address, expected, mask;
        begin
            record_lines = 0;
            for (word = 0; word < RECORD_WORDS; word = word + 1) begin
                record_expect[word] = 36'd0;
                record_mask[word]   = 36'd0;
            end
            if ($value$plusargs("scenario=%s", scenario_path) && scenario_path.len() > 4 &&
                    scenario_path.substr(scenario_path.len() - 4, scenario_path.len() - 1) == ".scn") begin
                record_path = {scenario_path.substr(0, scenario_path.len() - 5), ".record"};
                fd = $fopen(record_path, "r");
                if (fd != 0) begin
                    while (!$feof(fd)) begin
                        line = "";
                        if ($fgets(line, fd) > 0 && line.len() > 0 && line[0] != "#" && line[0] != "\n") begin
                            fields = $sscanf(line, "%h %h %h", address, expected, mask);
                            if (fields != 3 || address < RECORD_BASE || address >= RECORD_BASE + RECORD_WORDS) begin
                                report($sformatf("%0s: cannot use line %0s", record_path, line));
                            end else begin
                                record_expect[address - RECORD_BASE] = expected;
                                record_mask[address - RECORD_BASE]   = mask;
                                record_lines = record_lines + 1;
                            end
                        end
                    end
                    $fclose(fd);
                    if (record_lines == 0)
                        report($sformatf("%0s lists no record word", record_path));
                end
            end
        end
    endtask

    task check_record;
        integer word;
        begin
            record_misses = 0;
            if (record_lines > 0)
                for (word = 0; word < RECORD_WORDS; word = word + 1)
                    if (((memory[RECORD_BASE + word] ^ record_expect[word]) & record_mask[word]) != 36'd0)
                        record_misses = record_misses + 1;
        end
    endtask

    final begin
        if (record_lines > 0) begin
            for (index = 0; index < RECORD_WORDS; index = index + 1)
                $display("SRAM record word %h: %h, expected %h under mask %h%0s", RECORD_BASE + index,
                         memory[RECORD_BASE + index], record_expect[index], record_mask[index],
                         ((memory[RECORD_BASE + index] ^ record_expect[index]) & record_mask[index]) != 36'd0
                             ? " (miss)" : "");
        end
    end

    // ------------------------------------------------------------------------
    // Command pipeline
    // ------------------------------------------------------------------------
    // An access taken at edge n is in stage 1 after that edge and in stage 2
    // after edge n+1. Its write data is taken from the bus at edge n+2, and
    // its read data is driven after edge n+1 so that it is valid at edge n+2.
    reg         stage1_valid, stage2_valid;
    reg         burst_valid;
    reg         stage1_write, stage2_write;
    reg  [19:0] stage1_addr,  stage2_addr;
    reg  [3:0]  stage1_bw_n,  stage2_bw_n;
    reg  [19:0] burst_addr;
    reg         burst_write;
    reg  [35:0] drive_value;
    reg         drive_enable;
    reg  [35:0] byte_mask;
    integer     lane;
    integer     read_edge;

    assign sram_dq = (drive_enable && !sram_oe_n) ? drive_value : 36'bz;

    initial begin
        stage1_valid = 1'b0;
        stage2_valid = 1'b0;
        stage1_write = 1'b0;
        stage2_write = 1'b0;
        stage1_addr  = 20'd0;
        stage2_addr  = 20'd0;
        stage1_bw_n  = 4'hF;
        stage2_bw_n  = 4'hF;
        burst_addr   = 20'd0;
        burst_write  = 1'b0;
        burst_valid  = 1'b0;
        drive_value  = 36'd0;
        drive_enable = 1'b0;
    end

    always @(posedge sram_clk) begin
        // Control must be known at every edge, address and byte writes only
        // with an access
        if (unknown(sram_ce_n) || unknown(sram_adv_ld) || unknown(sram_oe_n))
            report($sformatf("unknown control ce_n=%b adv_ld=%b oe_n=%b", sram_ce_n, sram_adv_ld, sram_oe_n));
        if (!sram_ce_n && !sram_adv_ld && (unknown(sram_we_n) || unknown(sram_addr) ||
                                           (!sram_we_n && unknown(sram_bw_n))))
            report($sformatf("unknown access we_n=%b addr=%h bw_n=%b", sram_we_n, sram_addr, sram_bw_n));

        // Write data of the access two edges back
        if (stage2_valid && stage2_write) begin
            for (lane = 0; lane < 4; lane = lane + 1)
                byte_mask[9 * lane +: 9] = stage2_bw_n[lane] ? 9'h000 : 9'h1FF;
            if (unknown(sram_dq & byte_mask))
                report($sformatf("unknown write data %h at address %h", sram_dq, stage2_addr));
            memory[stage2_addr] = (memory[stage2_addr] & ~byte_mask) | (sram_dq & byte_mask);
            if (stage2_addr >= RECORD_BASE && stage2_addr < RECORD_BASE + RECORD_WORDS)
                check_record;
        end

        // Advance the pipeline
        stage2_valid = stage1_valid;
        stage2_write = stage1_write;
        stage2_addr  = stage1_addr;
        stage2_bw_n  = stage1_bw_n;

        stage1_valid = 1'b0;
        if (!sram_ce_n && !sram_adv_ld) begin
            stage1_valid = 1'b1;
            stage1_write = !sram_we_n;
            stage1_addr  = sram_addr;
            stage1_bw_n  = sram_bw_n;
            burst_addr   = sram_addr;
            burst_write  = !sram_we_n;
        end else if (sram_adv_ld && burst_valid) begin
            // Linear burst continues the previous access in its low two bits
            burst_addr   = {burst_addr[19:2], burst_addr[1:0] + 2'd1};
            stage1_valid = 1'b1;
            stage1_write = burst_write;
            stage1_addr  = burst_addr;
            stage1_bw_n  = sram_bw_n;
        end
        burst_valid = stage1_valid;

        // Read data of the access two edges back is driven for the next edge
        fork
            drive_next(stage2_valid && !stage2_write, memory[stage2_addr]);
        join_none
    end

    // Bus contention: the SRAM drives a known word and the bus differs,
    // checked when the word is driven and whenever the bus changes after
    task check_bus;
        begin
            if (drive_enable && !sram_oe_n && !unknown(drive_value) && sram_dq !== drive_value)
                report($sformatf("bus contention, SRAM drives %h and the bus is %h", drive_value, sram_dq));
        end
    endtask

    always @(sram_dq)
        check_bus;

    task automatic drive_next;
        input        reading;
        input [35:0] value;
        begin
            #(T_HOLD);
            if (reading) begin
                drive_enable = 1'b1;
                drive_value  = 36'hx_xxxx_xxxx;
                #(T_VALID - T_HOLD);
                drive_value  = value;
                #0.01;
                check_bus;
            end else begin
                drive_enable = 1'b0;
            end
        end
    endtask

endmodule
