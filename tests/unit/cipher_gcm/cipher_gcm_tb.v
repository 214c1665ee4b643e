// ============================================================================
// cipher_gcm_tb.v : cipher_gcm lanes, counters, key port and reset
// ============================================================================
`timescale 1ns/1ps

module cipher_gcm_tb;

`include "plan.vh"

    localparam WORDS        = 256;
    localparam STALL_CYCLES = 20000;
    localparam RESET_CYCLES = 16;
    localparam SHORT_RESET_CYCLES = 3;

    // GHASH takes 258 blocks of 3 cycles per sector (Specification, section
    // 8.4), and every other step of a sector is specified to overlap it.
    localparam MAX_CADENCE  = 774;
    localparam REQUIRED     = 819;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #5.555 clk = ~clk;

    reg [31:0] cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    wire         enc_job_valid, enc_job_ready, enc_in_valid, enc_in_ready, enc_in_error;
    wire         enc_out_valid, enc_out_ready, enc_sts_valid, enc_sts_ready;
    wire [6:0]   enc_job_slot;
    wire [15:0]  enc_job_generation, enc_job_volume;
    wire [31:0]  enc_job_lba;
    wire [7:0]   enc_job_tag, enc_sts_tag;
    wire [95:0]  enc_job_nonce_unused, enc_sts_nonce;
    wire [127:0] enc_job_auth_unused, enc_in_data, enc_out_data, enc_sts_auth;
    wire [2:0]   enc_sts_code;

    wire         dec_job_valid, dec_job_ready, dec_in_valid, dec_in_ready, dec_in_error_unused;
    wire         dec_out_valid, dec_out_ready, dec_sts_valid, dec_sts_ready;
    wire [6:0]   dec_job_slot;
    wire [15:0]  dec_job_generation, dec_job_volume;
    wire [31:0]  dec_job_lba;
    wire [7:0]   dec_job_tag, dec_sts_tag;
    wire [95:0]  dec_job_nonce, dec_sts_nonce;
    wire [127:0] dec_job_auth, dec_in_data, dec_out_data, dec_sts_auth;
    wire [2:0]   dec_sts_code;

    wire         rk_req_valid, rk_req_ready, rk_rsp_valid, rk_rsp_parity_error;
    wire [6:0]   rk_req_slot;
    wire [4:0]   rk_req_index;
    wire [127:0] rk_rsp_data;

    reg          creg_valid = 1'b0;
    reg          creg_write = 1'b0;
    reg  [7:0]   creg_addr  = 8'd0;
    reg  [31:0]  creg_wdata = 32'd0;
    wire         creg_ack;
    wire [31:0]  creg_rdata;
    wire [7:0]   cipher_event;

    cipher_gcm dut (
        .clk(clk), .rst_n(rst_n),
        .enc_job_valid(enc_job_valid), .enc_job_ready(enc_job_ready), .enc_job_slot(enc_job_slot),
        .enc_job_generation(enc_job_generation), .enc_job_volume(enc_job_volume),
        .enc_job_lba(enc_job_lba), .enc_job_tag(enc_job_tag),
        .enc_in_valid(enc_in_valid), .enc_in_ready(enc_in_ready), .enc_in_data(enc_in_data),
        .enc_in_error(enc_in_error),
        .enc_out_valid(enc_out_valid), .enc_out_ready(enc_out_ready), .enc_out_data(enc_out_data),
        .enc_sts_valid(enc_sts_valid), .enc_sts_ready(enc_sts_ready), .enc_sts_tag(enc_sts_tag),
        .enc_sts_code(enc_sts_code), .enc_sts_nonce(enc_sts_nonce), .enc_sts_auth(enc_sts_auth),
        .dec_job_valid(dec_job_valid), .dec_job_ready(dec_job_ready), .dec_job_slot(dec_job_slot),
        .dec_job_generation(dec_job_generation), .dec_job_volume(dec_job_volume),
        .dec_job_nonce(dec_job_nonce), .dec_job_auth(dec_job_auth),
        .dec_job_lba(dec_job_lba), .dec_job_tag(dec_job_tag),
        .dec_in_valid(dec_in_valid), .dec_in_ready(dec_in_ready), .dec_in_data(dec_in_data),
        .dec_out_valid(dec_out_valid), .dec_out_ready(dec_out_ready), .dec_out_data(dec_out_data),
        .dec_sts_valid(dec_sts_valid), .dec_sts_ready(dec_sts_ready), .dec_sts_tag(dec_sts_tag),
        .dec_sts_code(dec_sts_code), .dec_sts_nonce(dec_sts_nonce), .dec_sts_auth(dec_sts_auth),
        .rk_req_valid(rk_req_valid), .rk_req_ready(rk_req_ready), .rk_req_slot(rk_req_slot),
        .rk_req_index(rk_req_index), .rk_rsp_valid(rk_rsp_valid), .rk_rsp_data(rk_rsp_data),
        .rk_rsp_parity_error(rk_rsp_parity_error),
        .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata),
        .cipher_event(cipher_event));

    // ------------------------------------------------------------------------
    // Key store and lane drivers
    // ------------------------------------------------------------------------
    reg  [7:0]  rk_stall = 8'd0;
    wire [31:0] rk_requests;
    wire        rk_bad_request;

    gcm_key_port_model #(.KEY_FILE({DATA_DIR, "/round_keys.hex"})) u_keys (
        .clk(clk), .rst_n(rst_n), .stall_percent(rk_stall),
        .req_valid(rk_req_valid), .req_ready(rk_req_ready), .req_slot(rk_req_slot),
        .req_index(rk_req_index), .rsp_valid(rk_rsp_valid), .rsp_data(rk_rsp_data),
        .rsp_parity_error(rk_rsp_parity_error), .requests(rk_requests), .bad_request(rk_bad_request));

    reg         start = 1'b0;
    reg  [31:0] enc_first = 0, dec_first = 0, enc_count = 0, dec_count = 0;
    reg  [7:0]  job_gap = 0, in_gap = 0, out_stall = 0, sts_stall = 0;
    reg         early = 1'b0;
    wire        enc_done, dec_done;
    wire [31:0] enc_accepted, enc_words_in, enc_words_out, enc_statuses, enc_refused, enc_refused_started;
    wire [31:0] dec_accepted, dec_words_in, dec_words_out, dec_statuses, dec_refused_unused, dec_started_unused;

    gcm_lane_driver #(.ENCRYPT(1), .JOBS(ENC_JOBS), .NAME("encrypt"), .PLUSARG("enc"),
                      .JOB_FILE({DATA_DIR, "/enc_jobs.hex"}), .IN_FILE({DATA_DIR, "/enc_in.hex"}),
                      .OUT_FILE({DATA_DIR, "/enc_out.hex"})) u_enc (
        .clk(clk), .rst_n(rst_n), .start(start), .first(enc_first), .count(enc_count),
        .job_gap_percent(job_gap), .in_gap_percent(in_gap), .out_stall_percent(out_stall),
        .sts_stall_percent(sts_stall), .early_words(early), .done(enc_done),
        .job_valid(enc_job_valid), .job_ready(enc_job_ready), .job_slot(enc_job_slot),
        .job_generation(enc_job_generation), .job_volume(enc_job_volume), .job_lba(enc_job_lba),
        .job_tag(enc_job_tag), .job_nonce(enc_job_nonce_unused), .job_auth(enc_job_auth_unused),
        .in_valid(enc_in_valid), .in_ready(enc_in_ready), .in_data(enc_in_data), .in_error(enc_in_error),
        .out_valid(enc_out_valid), .out_ready(enc_out_ready), .out_data(enc_out_data),
        .sts_valid(enc_sts_valid), .sts_ready(enc_sts_ready), .sts_tag(enc_sts_tag),
        .sts_code(enc_sts_code), .sts_nonce(enc_sts_nonce), .sts_auth(enc_sts_auth),
        .jobs_accepted(enc_accepted), .words_in(enc_words_in), .words_out(enc_words_out),
        .statuses(enc_statuses), .refused(enc_refused), .refused_started(enc_refused_started));

    gcm_lane_driver #(.ENCRYPT(0), .JOBS(DEC_JOBS), .NAME("decrypt"), .PLUSARG("dec"),
                      .JOB_FILE({DATA_DIR, "/dec_jobs.hex"}), .IN_FILE({DATA_DIR, "/dec_in.hex"}),
                      .OUT_FILE({DATA_DIR, "/dec_out.hex"})) u_dec (
        .clk(clk), .rst_n(rst_n), .start(start), .first(dec_first), .count(dec_count),
        .job_gap_percent(job_gap), .in_gap_percent(in_gap), .out_stall_percent(out_stall),
        .sts_stall_percent(sts_stall), .early_words(early), .done(dec_done),
        .job_valid(dec_job_valid), .job_ready(dec_job_ready), .job_slot(dec_job_slot),
        .job_generation(dec_job_generation), .job_volume(dec_job_volume), .job_lba(dec_job_lba),
        .job_tag(dec_job_tag), .job_nonce(dec_job_nonce), .job_auth(dec_job_auth),
        .in_valid(dec_in_valid), .in_ready(dec_in_ready), .in_data(dec_in_data),
        .in_error(dec_in_error_unused),
        .out_valid(dec_out_valid), .out_ready(dec_out_ready), .out_data(dec_out_data),
        .sts_valid(dec_sts_valid), .sts_ready(dec_sts_ready), .sts_tag(dec_sts_tag),
        .sts_code(dec_sts_code), .sts_nonce(dec_sts_nonce), .sts_auth(dec_sts_auth),
        .jobs_accepted(dec_accepted), .words_in(dec_words_in), .words_out(dec_words_out),
        .statuses(dec_statuses), .refused(dec_refused_unused), .refused_started(dec_started_unused));

    reg [31:0] key_reads = 0;
    reg [31:0] exhausted_events = 0;
    always @(posedge clk)
        if (rst_n) begin
            if (rk_req_valid && rk_req_ready)
                key_reads <= key_reads + 1;
            if (cipher_event[0] === 1'b1)
                exhausted_events <= exhausted_events + 1;
        end

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    reg [8*16-1:0] test_name = "reset";
    integer        mismatches = 0;
    reg            keep_going = 1'b0;

    initial keep_going = $test$plusargs("keep_going");

    task automatic fail(input string message);
        begin
            if (mismatches < 40)
                $display("FAIL cipher_gcm: %0s: %0s", test_name, message);
            mismatches = mismatches + 1;
            if (!keep_going)
                $fatal(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks in every cycle
    // ------------------------------------------------------------------------
    reg  reset_sampled = 1'b0;
    wire [12:0] handshakes = {enc_job_ready, enc_in_ready, enc_out_valid, enc_sts_valid,
                              dec_job_ready, dec_in_ready, dec_out_valid, dec_sts_valid,
                              rk_req_valid, creg_ack, 3'b000};

    always @(posedge clk) begin
        reset_sampled <= !rst_n;
        if (reset_sampled && !rst_n && handshakes !== 13'd0)
            fail($sformatf("valid or ready output high in reset: job/in/out/sts enc %b dec %b, rk_req_valid %b, creg_ack %b",
                           handshakes[12:9], handshakes[8:5], rk_req_valid, creg_ack));
        if (rst_n) begin
            if ((^({rk_req_valid, creg_ack, cipher_event}) === 1'bx))
                fail($sformatf("X on rk_req_valid %b, creg_ack %b or cipher_event %b", rk_req_valid, creg_ack, cipher_event));
            if (rk_bad_request)
                fail("round-key request for an index above 14, or with X on slot or index");
        end
    end

    // The pulse of a refused job comes before its first output word.
    always @(negedge clk)
        if (rst_n && exhausted_events < enc_refused_started)
            fail($sformatf("first output word of refused job %0d taken before its cipher_event[0] pulse",
                           enc_refused_started));

    // ------------------------------------------------------------------------
    // Register window
    // ------------------------------------------------------------------------
    reg         creg_pending = 1'b0;
    reg  [3:0]  creg_waited;
    reg  [31:0] creg_acks = 0;
    reg  [31:0] creg_last_rdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            creg_pending <= 1'b0;
        end else begin
            if (creg_ack) begin
                if (!creg_pending && !creg_valid)
                    fail("creg_ack without a request");
                if ((^creg_rdata) === 1'bx)
                    fail($sformatf("X in window read data %h", creg_rdata));
                creg_last_rdata <= creg_rdata;
                creg_pending    <= 1'b0;
                creg_acks       <= creg_acks + 1;
            end else if (creg_valid) begin
                creg_pending <= 1'b1;
                creg_waited  <= 4'd0;
            end else if (creg_pending) begin
                if (creg_waited == 4'd5)
                    fail($sformatf("creg_ack later than 6 cycles after creg_valid (address %h)", creg_addr));
                creg_waited <= creg_waited + 1;
            end
        end
    end

    task automatic window_access(input write, input [7:0] address, input [31:0] data, output [31:0] rdata);
        integer waited;
        begin
            creg_valid = 1'b1;
            creg_write = write;
            creg_addr  = address;
            creg_wdata = data;
            @(negedge clk);
            creg_valid = 1'b0;
            creg_write = $urandom;
            creg_wdata = $urandom;
            waited = 0;
            @(negedge clk);
            while (creg_pending && waited < 16) begin
                @(negedge clk);
                waited = waited + 1;
            end
            rdata = creg_last_rdata;
        end
    endtask

    reg [95:0] window_ops [0:WINDOW_OPS-1];
    initial begin
        window_ops[WINDOW_OPS-1] = {96{1'b1}};
        $readmemh({DATA_DIR, "/window.hex"}, window_ops);
        if (window_ops[WINDOW_OPS-1] === {96{1'b1}}) begin
            $display("FAIL cipher_gcm: window script is missing or short");
            $fatal(1);
        end
    end

    task automatic window_stage(input integer stage);
        integer    n, done_ops;
        reg [95:0] op;
        reg [31:0] rdata;
        begin
            done_ops = 0;
            for (n = 0; n < WINDOW_OPS; n = n + 1) begin
                op = window_ops[n];
                if (op[87:72] == stage) begin
                    window_access(op[95:88] == 8'd1, op[71:64], op[63:32], rdata);
                    if (op[95:88] == 8'd2 && (rdata & op[31:0]) !== op[63:32])
                        fail($sformatf("window script line %0d: read of %h returned %h, expected %h under mask %h",
                                       n + 1, op[71:64], rdata, op[63:32], op[31:0]));
                    done_ops = done_ops + 1;
                end
            end
            if (done_ops == 0)
                fail($sformatf("window stage %0d has no accesses", stage));
        end
    endtask

    // Unmapped window addresses read zero and ignore writes.
    task automatic window_unmapped(input integer accesses);
        integer    n, acks_before;
        reg [31:0] rdata;
        reg        write;
        reg [7:0]  address;
        begin
            acks_before = creg_acks;
            for (n = 0; n < accesses; n = n + 1) begin
                write   = $urandom % 2;
                address = 8'h18 + ($urandom % 58) * 4;
                window_access(write, address, $urandom, rdata);
                if (!write && rdata !== 32'd0)
                    fail($sformatf("read of unmapped window address %h returned %h", address, rdata));
            end
            repeat (10) @(negedge clk);
            if (creg_acks != acks_before + accesses)
                fail($sformatf("%0d window accesses, %0d acks", accesses, creg_acks - acks_before));
        end
    endtask

    // ------------------------------------------------------------------------
    // Phase runner
    // ------------------------------------------------------------------------
    task automatic launch(input [31:0] enc_start, input [31:0] enc_jobs,
                          input [31:0] dec_start, input [31:0] dec_jobs);
        begin
            enc_first = enc_start;
            enc_count = enc_jobs;
            dec_first = dec_start;
            dec_count = dec_jobs;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    task automatic finish_phase;
        reg [31:0] progress, last_progress, idle;
        begin
            idle = 0;
            last_progress = 0;

            // Read done one edge after the start, when its clear has landed.
            @(negedge clk);
            while (!(enc_done && dec_done)) begin
                @(negedge clk);
                progress = enc_words_in + enc_words_out + dec_words_in + dec_words_out
                           + enc_statuses + dec_statuses + rk_requests;
                idle = (progress == last_progress) ? idle + 1 : 0;
                last_progress = progress;
                if (idle == STALL_CYCLES) begin
                    $display("FAIL cipher_gcm: %0s: no progress for %0d cycles: encrypt %0d jobs %0d in %0d out %0d statuses, decrypt %0d jobs %0d in %0d out %0d statuses",
                             test_name, STALL_CYCLES, enc_accepted, enc_words_in, enc_words_out, enc_statuses,
                             dec_accepted, dec_words_in, dec_words_out, dec_statuses);
                    $fatal(1);
                end
            end

            // nonce-exhausted pulses, one per refused job
            repeat (20) @(negedge clk);
            if (exhausted_events != enc_refused)
                fail($sformatf("%0d cycles with cipher_event[0] high, %0d jobs refused", exhausted_events, enc_refused));
        end
    endtask

    // A window write from a one-access stage, timed against the next
    // encrypt job acceptance. The acceptance is seen at the negative edge
    // before the clock edge that takes it.
    task automatic fire_after_acceptance(input integer stage, input integer delay);
        integer waited;
        begin
            waited = 0;
            while (!(enc_job_valid && enc_job_ready)) begin
                @(negedge clk);
                waited = waited + 1;
                if (waited == 5000) begin
                    $display("FAIL cipher_gcm: %0s: no encrypt job accepted for 5000 cycles", test_name);
                    $fatal(1);
                end
            end
            repeat (delay) @(negedge clk);
            window_stage(stage);
        end
    endtask

    // The same while the last job of three waits for job_ready.
    task automatic fire_while_waiting(input integer stage);
        integer    waited;
        reg [31:0] accepted_before;
        begin
            waited = 0;
            while (!(enc_accepted == 2 && enc_job_valid && !enc_job_ready)) begin
                @(negedge clk);
                waited = waited + 1;
                if (waited == 5000) begin
                    $display("FAIL cipher_gcm: %0s: third job never waited for job_ready", test_name);
                    $fatal(1);
                end
            end
            accepted_before = enc_accepted;
            window_stage(stage);
            if (enc_accepted != accepted_before)
                fail("third job was accepted before its counter load ended, so the race did not run");
        end
    endtask

    task automatic set_traffic(input [7:0] jobs, input [7:0] inputs, input [7:0] outputs,
                               input [7:0] statuses, input [7:0] keys, input ahead);
        begin
            early     = ahead;
            job_gap   = jobs;
            in_gap    = inputs;
            out_stall = outputs;
            sts_stall = statuses;
            rk_stall  = keys;
        end
    endtask

    localparam THROUGHPUT = ENC_THROUGHPUT_COUNT < DEC_THROUGHPUT_COUNT ? ENC_THROUGHPUT_COUNT : DEC_THROUGHPUT_COUNT;

    // Mean cycles per sector in tenths, from status to status, leaving out
    // the first three jobs of the phase.
    task automatic cadence(input integer lane, output integer mean, output integer fastest, output integer slowest);
        integer    first_job, last_job, n, gap;
        reg [31:0] current, previous;
        begin
            first_job = (lane == 0 ? ENC_THROUGHPUT_FIRST : DEC_THROUGHPUT_FIRST) + 3;
            last_job  = (lane == 0 ? ENC_THROUGHPUT_FIRST : DEC_THROUGHPUT_FIRST) + THROUGHPUT - 1;
            fastest = 32'h7FFFFFFF;
            slowest = 0;
            for (n = first_job + 1; n <= last_job; n = n + 1) begin
                current  = lane == 0 ? u_enc.done_cycle[n] : u_dec.done_cycle[n];
                previous = lane == 0 ? u_enc.done_cycle[n - 1] : u_dec.done_cycle[n - 1];
                gap = current - previous;
                if (gap < fastest)
                    fastest = gap;
                if (gap > slowest)
                    slowest = gap;
            end
            if (lane == 0)
                mean = (u_enc.done_cycle[last_job] - u_enc.done_cycle[first_job]) * 10 / (last_job - first_job);
            else
                mean = (u_dec.done_cycle[last_job] - u_dec.done_cycle[first_job]) * 10 / (last_job - first_job);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer    enc_mean, enc_fastest, enc_slowest, dec_mean, dec_fastest, dec_slowest, smoke;
    integer    race_delay [0:1];
    reg [31:0] started;

    task automatic restart_phase;
        begin
            test_name = "restart";
            set_traffic(0, 10, 10, 10, 10, 1);
            launch(ENC_RESTART_FIRST, ENC_RESTART_COUNT, DEC_RESTART_FIRST, DEC_RESTART_COUNT);
            rst_n = 1'b1;
            fork
                finish_phase;
                window_stage(STAGE_RESTART_PROBE);
            join
            window_stage(STAGE_RESET_CHECK);
        end
    endtask

    // A smoke run keeps the setup, the vectors and one reset, with the
    // decrypt vectors in flight, because four-state simulators run slowly.
    initial begin
        smoke   = $test$plusargs("smoke");
        started = 0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        // counters and limits after reset, then loaded
        test_name = "setup";
        window_stage(STAGE_SETUP);

        // published vectors
        test_name = "vectors";
        set_traffic(0, 0, 0, 0, 0, 0);
        launch(ENC_VECTORS_FIRST, ENC_VECTORS_COUNT, DEC_VECTORS_FIRST, DEC_VECTORS_COUNT);
        finish_phase;

        if (smoke) begin
            test_name = "reset";
            launch(ENC_VECTORS_FIRST, 0, DEC_VECTORS_FIRST, DEC_VECTORS_COUNT);
            while (dec_words_out < WORDS + WORDS / 2)
                @(negedge clk);
            rst_n = 1'b0;
            repeat (RESET_CYCLES - 1) @(negedge clk);
            restart_phase;
            repeat (100) @(negedge clk);
            $display("cipher_gcm: smoke run of %0d cycles, every phase after the vectors left out but one reset", cycle);
            $display("PASS cipher_gcm");
            $finish;
        end

        // carry, top and sign of the 64-bit counter, an unloaded slot
        test_name = "limits";
        set_traffic(10, 10, 10, 10, 20, 0);
        launch(ENC_LIMITS_FIRST, ENC_LIMITS_COUNT, DEC_LIMITS_FIRST, DEC_LIMITS_COUNT);
        finish_phase;
        window_stage(STAGE_LIMITS_CHECK);

        // raised limits let writes go on
        test_name = "raise";
        window_stage(STAGE_RAISE);
        launch(ENC_RAISE_FIRST, ENC_RAISE_COUNT, DEC_RAISE_FIRST, DEC_RAISE_COUNT);
        finish_phase;
        window_stage(STAGE_RAISE_CHECK);

        // loads timed against acceptances, the later two at random delays
        // that may fall before or after the counter is taken
        test_name = "race";
        race_delay[0] = 1 + $urandom % 20;
        race_delay[1] = 21 + $urandom % 40;
        $display("cipher_gcm: counter loads 0, %0d and %0d cycles after acceptance", race_delay[0], race_delay[1]);
        set_traffic(0, 0, 0, 0, 0, 0);
        window_stage(STAGE_RACE_PRE_0);
        launch(ENC_RACE_FIRST, 1, DEC_RACE_FIRST, 0);
        fire_after_acceptance(STAGE_RACE_FIRE_0, 0);
        finish_phase;
        window_stage(STAGE_RACE_PRE_1);
        launch(ENC_RACE_FIRST + 1, 1, DEC_RACE_FIRST, 0);
        fire_after_acceptance(STAGE_RACE_FIRE_1, race_delay[0]);
        finish_phase;
        window_stage(STAGE_RACE_PRE_2);
        launch(ENC_RACE_FIRST + 2, 1, DEC_RACE_FIRST, 0);
        fire_after_acceptance(STAGE_RACE_FIRE_2, race_delay[1]);
        finish_phase;
        window_stage(STAGE_RACE_PRE_3);
        launch(ENC_RACE_FIRST + 3, 3, DEC_RACE_FIRST, 0);
        fire_while_waiting(STAGE_RACE_FIRE_3);
        finish_phase;
        window_stage(STAGE_RACE_PRE_4);
        launch(ENC_RACE_FIRST + 6, 1, DEC_RACE_FIRST, 0);
        fire_after_acceptance(STAGE_RACE_FIRE_4, 0);
        finish_phase;
        launch(ENC_RACE_FIRST + 7, 1, DEC_RACE_FIRST, 0);
        finish_phase;
        window_stage(STAGE_RACE_CHECK);

        // back-to-back jobs on both lanes
        test_name = "throughput";
        set_traffic(0, 0, 0, 0, 0, 0);
        launch(ENC_THROUGHPUT_FIRST, ENC_THROUGHPUT_COUNT, DEC_THROUGHPUT_FIRST, DEC_THROUGHPUT_COUNT);
        finish_phase;
        cadence(0, enc_mean, enc_fastest, enc_slowest);
        cadence(1, dec_mean, dec_fastest, dec_slowest);
        $display("cipher_gcm: steady state %0d.%0d cycles per sector encrypt (%0d to %0d), %0d.%0d decrypt (%0d to %0d), bound %0d (%0d for 3.6 Gb/s)",
                 enc_mean / 10, enc_mean % 10, enc_fastest, enc_slowest, dec_mean / 10, dec_mean % 10, dec_fastest, dec_slowest,
                 MAX_CADENCE, REQUIRED);
        if (enc_mean <= 0 || dec_mean <= 0)
            fail("no steady-state cadence could be measured");
        if (enc_mean > 10 * MAX_CADENCE || dec_mean > 10 * MAX_CADENCE)
            fail($sformatf("lane needs more than %0d cycles per sector", MAX_CADENCE));

        // gaps, stalls, tag failures, parity and data errors, exhaustion
        test_name = "stress";
        set_traffic(30, 25, 40, 30, 20, 1);
        fork
            begin
                launch(ENC_STRESS_FIRST, ENC_STRESS_COUNT, DEC_STRESS_FIRST, DEC_STRESS_COUNT);
                finish_phase;
            end
            begin
                window_stage(STAGE_STRESS_LOADS);
                window_unmapped(100);
            end
        join
        window_stage(STAGE_STRESS_CHECK);

        // reset in mid-job
        test_name = "reset";
        set_traffic(0, 10, 10, 0, 0, 1);
        launch(ENC_RESET_FIRST, ENC_RESET_COUNT, DEC_RESET_FIRST, DEC_RESET_COUNT);
        started = cycle;
        while (enc_words_out < WORDS + WORDS / 2 || dec_words_out < WORDS + WORDS / 2) begin
            @(negedge clk);
            if (cycle - started > 50000) begin
                $display("FAIL cipher_gcm: reset: lanes did not reach the middle of their second job");
                $fatal(1);
            end
        end
        rst_n = 1'b0;
        repeat (RESET_CYCLES - 1) @(negedge clk);

        // first cycle after reset, with every counter invalid
        restart_phase;
        window_stage(STAGE_RELOAD);

        test_name = "recovery";
        set_traffic(20, 20, 30, 20, 10, 1);
        fork
            begin
                launch(ENC_RECOVERY_FIRST, ENC_RECOVERY_COUNT, DEC_RECOVERY_FIRST, DEC_RECOVERY_COUNT);
                finish_phase;
            end
            window_unmapped(20);
        join
        window_stage(STAGE_RECOVERY_CHECK);

        // reset as short as the reset synchronizer gives
        test_name = "short";
        set_traffic(0, 10, 10, 0, 0, 1);
        launch(ENC_SHORT_FIRST, ENC_SHORT_COUNT, DEC_SHORT_FIRST, DEC_SHORT_COUNT);
        started = cycle;
        while (enc_words_out < WORDS + 40 || dec_words_out < WORDS + 200) begin
            @(negedge clk);
            if (cycle - started > 50000) begin
                $display("FAIL cipher_gcm: short: lanes did not reach their second job");
                $fatal(1);
            end
        end
        rst_n = 1'b0;
        repeat (SHORT_RESET_CYCLES - 1) @(negedge clk);

        test_name = "short_restart";
        set_traffic(0, 0, 0, 0, 0, 1);
        launch(ENC_SHORT_RESTART_FIRST, ENC_SHORT_RESTART_COUNT, DEC_SHORT_RESTART_FIRST, DEC_SHORT_RESTART_COUNT);
        rst_n = 1'b1;
        fork
            finish_phase;
            window_stage(STAGE_SHORT_PROBE);
        join
        window_stage(STAGE_SHORT_CHECK);

        // summary
        repeat (100) @(negedge clk);
        mismatches = mismatches + u_enc.mismatches + u_dec.mismatches;
        $display("cipher_gcm: encrypt statuses by code 0 to 4: %0d %0d %0d %0d %0d, decrypt: %0d %0d %0d %0d %0d",
                 u_enc.codes[0], u_enc.codes[1], u_enc.codes[2], u_enc.codes[3], u_enc.codes[4],
                 u_dec.codes[0], u_dec.codes[1], u_dec.codes[2], u_dec.codes[3], u_dec.codes[4]);
        $display("cipher_gcm: %0d encrypt and %0d decrypt jobs, %0d round-key reads, %0d window accesses, %0d cycles",
                 ENC_JOBS, DEC_JOBS, key_reads, creg_acks, cycle);
        if (mismatches != 0) begin
            $display("FAIL cipher_gcm: %0d mismatches", mismatches);
            $fatal(1);
        end
        $display("PASS cipher_gcm");
        $finish;
    end

endmodule
