// ============================================================================
// cipher_xts_tb.v : cipher_xts lanes, key port, window and reset
// ============================================================================
`timescale 1ns/1ps

module cipher_xts_tb;

`include "plan.vh"

    localparam WORDS          = 256;
    localparam MAX_CADENCE    = 819;
    localparam STALL_CYCLES   = 20000;
    localparam RESET_CYCLES   = 16;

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

    cipher_xts dut (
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
    reg         rekey    = 1'b0;
    reg         inject   = 1'b0;
    wire [31:0] rk_requests;
    wire        rk_bad_request;

    rk_port_model #(.KEY_FILE({DATA_DIR, "/round_keys.hex"}),
                    .REKEY_KEY_FILE({DATA_DIR, "/round_keys_rekey.hex"})) u_keys (
        .clk(clk), .rst_n(rst_n), .stall_percent(rk_stall), .rekey(rekey), .inject(inject),
        .req_valid(rk_req_valid), .req_ready(rk_req_ready), .req_slot(rk_req_slot),
        .req_index(rk_req_index), .rsp_valid(rk_rsp_valid), .rsp_data(rk_rsp_data),
        .rsp_parity_error(rk_rsp_parity_error), .requests(rk_requests), .bad_request(rk_bad_request));

    reg         start = 1'b0;
    reg  [31:0] first = 0, enc_count = 0, dec_count = 0;
    reg  [7:0]  job_gap = 0, in_gap = 0, out_stall = 0, sts_stall = 0;
    wire        enc_done, dec_done;
    wire [31:0] enc_accepted, enc_words_in, enc_words_out, enc_statuses;
    wire [31:0] dec_accepted, dec_words_in, dec_words_out, dec_statuses;

    cipher_lane_driver #(.ENCRYPT(1), .JOBS(JOBS), .NAME("encrypt"),
                         .JOB_FILE({DATA_DIR, "/enc_jobs.hex"}), .IN_FILE({DATA_DIR, "/enc_in.hex"}),
                         .OUT_FILE({DATA_DIR, "/enc_out.hex"})) u_enc (
        .clk(clk), .rst_n(rst_n), .start(start), .first(first), .count(enc_count),
        .job_gap_percent(job_gap), .in_gap_percent(in_gap), .out_stall_percent(out_stall),
        .sts_stall_percent(sts_stall), .done(enc_done),
        .job_valid(enc_job_valid), .job_ready(enc_job_ready), .job_slot(enc_job_slot),
        .job_generation(enc_job_generation), .job_volume(enc_job_volume), .job_lba(enc_job_lba),
        .job_tag(enc_job_tag), .job_nonce(enc_job_nonce_unused), .job_auth(enc_job_auth_unused),
        .in_valid(enc_in_valid), .in_ready(enc_in_ready), .in_data(enc_in_data), .in_error(enc_in_error),
        .out_valid(enc_out_valid), .out_ready(enc_out_ready), .out_data(enc_out_data),
        .sts_valid(enc_sts_valid), .sts_ready(enc_sts_ready), .sts_tag(enc_sts_tag),
        .sts_code(enc_sts_code), .sts_nonce(enc_sts_nonce), .sts_auth(enc_sts_auth),
        .jobs_accepted(enc_accepted), .words_in(enc_words_in), .words_out(enc_words_out),
        .statuses(enc_statuses));

    cipher_lane_driver #(.ENCRYPT(0), .JOBS(JOBS), .NAME("decrypt"),
                         .JOB_FILE({DATA_DIR, "/dec_jobs.hex"}), .IN_FILE({DATA_DIR, "/dec_in.hex"}),
                         .OUT_FILE({DATA_DIR, "/dec_out.hex"})) u_dec (
        .clk(clk), .rst_n(rst_n), .start(start), .first(first), .count(dec_count),
        .job_gap_percent(job_gap), .in_gap_percent(in_gap), .out_stall_percent(out_stall),
        .sts_stall_percent(sts_stall), .done(dec_done),
        .job_valid(dec_job_valid), .job_ready(dec_job_ready), .job_slot(dec_job_slot),
        .job_generation(dec_job_generation), .job_volume(dec_job_volume), .job_lba(dec_job_lba),
        .job_tag(dec_job_tag), .job_nonce(dec_job_nonce), .job_auth(dec_job_auth),
        .in_valid(dec_in_valid), .in_ready(dec_in_ready), .in_data(dec_in_data),
        .in_error(dec_in_error_unused),
        .out_valid(dec_out_valid), .out_ready(dec_out_ready), .out_data(dec_out_data),
        .sts_valid(dec_sts_valid), .sts_ready(dec_sts_ready), .sts_tag(dec_sts_tag),
        .sts_code(dec_sts_code), .sts_nonce(dec_sts_nonce), .sts_auth(dec_sts_auth),
        .jobs_accepted(dec_accepted), .words_in(dec_words_in), .words_out(dec_words_out),
        .statuses(dec_statuses));

    reg [31:0] key_reads = 0;
    always @(posedge clk)
        if (rst_n && rk_req_valid && rk_req_ready)
            key_reads <= key_reads + 1;

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    reg [8*16-1:0] test_name = "reset";

    task automatic fail(input string message);
        begin
            $display("FAIL cipher_xts: %0s: %0s", test_name, message);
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
            if (cipher_event !== 8'd0)
                fail($sformatf("cipher_event %h is not zero in X", cipher_event));
            if (rk_bad_request)
                fail("round-key request for index 15 or 31, or with X on slot or index");
        end
    end

    // ------------------------------------------------------------------------
    // Register window
    // ------------------------------------------------------------------------
    reg        creg_pending = 1'b0;
    reg        creg_pending_write;
    reg [3:0]  creg_waited;
    reg [31:0] creg_acks = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            creg_pending <= 1'b0;
        end else begin
            if (creg_ack) begin
                if (!creg_pending && !creg_valid)
                    fail("creg_ack without a request");
                if (!(creg_valid ? creg_write : creg_pending_write) && creg_rdata !== 32'd0)
                    fail($sformatf("window read returned %h, not zero", creg_rdata));
                creg_pending <= 1'b0;
                creg_acks    <= creg_acks + 1;
            end else if (creg_valid) begin
                creg_pending       <= 1'b1;
                creg_pending_write <= creg_write;
                creg_waited        <= 4'd0;
            end else if (creg_pending) begin
                if (creg_waited == 4'd5)
                    fail("creg_ack later than 6 cycles after creg_valid");
                creg_waited <= creg_waited + 1;
            end
        end
    end

    task automatic window_access(input write, input [7:0] address, input [31:0] data);
        begin
            creg_valid = 1'b1;
            creg_write = write;
            creg_addr  = address;
            creg_wdata = data;
            @(negedge clk);
            creg_valid = 1'b0;
            creg_addr  = $urandom;
            creg_wdata = $urandom;
            @(negedge clk);
            while (creg_pending)
                @(negedge clk);
        end
    endtask

    task automatic window_sweep(input integer accesses);
        integer n, acks_before;
        begin
            acks_before = creg_acks;
            for (n = 0; n < accesses; n = n + 1)
                window_access($urandom % 2, ($urandom % 64) * 4, $urandom);
            repeat (10) @(negedge clk);
            if (creg_acks != acks_before + accesses)
                fail($sformatf("%0d window accesses, %0d acks", accesses, creg_acks - acks_before));
        end
    endtask

    // ------------------------------------------------------------------------
    // Phase runner
    // ------------------------------------------------------------------------
    task automatic launch_lanes(input [31:0] phase_first, input [31:0] encrypt_jobs, input [31:0] decrypt_jobs);
        begin
            first     = phase_first;
            enc_count = encrypt_jobs;
            dec_count = decrypt_jobs;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    task automatic launch(input [31:0] phase_first, input [31:0] phase_count);
        launch_lanes(phase_first, phase_count, phase_count);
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
                if (idle == STALL_CYCLES)
                    fail($sformatf("no progress for %0d cycles: encrypt %0d jobs %0d in %0d out %0d statuses, decrypt %0d jobs %0d in %0d out %0d statuses",
                                   STALL_CYCLES, enc_accepted, enc_words_in, enc_words_out, enc_statuses,
                                   dec_accepted, dec_words_in, dec_words_out, dec_statuses));
            end
        end
    endtask

    task automatic run_phase(input [31:0] phase_first, input [31:0] phase_count);
        begin
            launch(phase_first, phase_count);
            finish_phase;
        end
    endtask

    task automatic set_traffic(input [7:0] jobs, input [7:0] inputs, input [7:0] outputs,
                               input [7:0] statuses, input [7:0] keys);
        begin
            job_gap   = jobs;
            in_gap    = inputs;
            out_stall = outputs;
            sts_stall = statuses;
            rk_stall  = keys;
        end
    endtask

    function automatic [31:0] cadence(input integer lane);
        integer low, high;
        begin
            low  = THROUGHPUT_FIRST + 3;
            high = THROUGHPUT_FIRST + THROUGHPUT_COUNT - 1;
            if (lane == 0)
                cadence = (u_enc.done_cycle[high] - u_enc.done_cycle[low]) / (high - low);
            else
                cadence = (u_dec.done_cycle[high] - u_dec.done_cycle[low]) / (high - low);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer    enc_cadence, dec_cadence, lane, smoke;
    reg [31:0] started;

    // A smoke run keeps only the vectors, the reset and one recovery job,
    // because four-state simulators run the lanes slowly.
    initial begin
        smoke   = $test$plusargs("smoke");
        started = 0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        // register window
        test_name = "window";
        window_sweep(40);

        // published vectors
        test_name = "vectors";
        set_traffic(0, 0, 0, 0, 0);
        run_phase(VECTORS_FIRST, VECTORS_COUNT);

        if (!smoke) begin

        // back-to-back jobs
        test_name = "throughput";
        set_traffic(0, 0, 0, 0, 0);
        run_phase(THROUGHPUT_FIRST, THROUGHPUT_COUNT);
        enc_cadence = cadence(0);
        dec_cadence = cadence(1);
        $display("cipher_xts: steady state %0d cycles per sector encrypt (%0d.%01d bits per cycle), %0d decrypt (%0d.%01d)",
                 enc_cadence, 32768 / enc_cadence, (327680 / enc_cadence) % 10,
                 dec_cadence, 32768 / dec_cadence, (327680 / dec_cadence) % 10);
        if ((^{enc_cadence, dec_cadence} === 1'bx) || enc_cadence == 0 || dec_cadence == 0)
            fail("no steady-state cadence could be measured");
        if (enc_cadence > MAX_CADENCE || dec_cadence > MAX_CADENCE)
            fail($sformatf("lane needs more than %0d cycles per sector", MAX_CADENCE));

        // gaps, stalls and errors
        test_name = "stress";
        set_traffic(30, 25, 40, 30, 20);
        fork
            run_phase(STRESS_FIRST, STRESS_COUNT);
            window_sweep(200);
        join

        // new key, used slot
        test_name = "rekey";
        set_traffic(0, 0, 0, 0, 0);
        repeat (20) @(negedge clk);
        rekey = 1'b1;
        repeat (20) @(negedge clk);
        run_phase(REKEY_FIRST, REKEY_COUNT);

        // one corrupted parity per lane
        test_name = "inject";
        for (lane = 0; lane < 2; lane = lane + 1) begin
            repeat (20) @(negedge clk);
            inject = 1'b1;
            @(negedge clk);
            inject = 1'b0;
            repeat (20) @(negedge clk);
            launch_lanes(INJECT_FIRST, lane == 0, lane == 1);
            finish_phase;
            launch_lanes(INJECT_FIRST + 1, lane == 0, lane == 1);
            finish_phase;
        end

        end

        // reset in mid-job
        test_name = "reset";
        set_traffic(0, 10, 10, 0, 0);
        launch(RESET_FIRST, RESET_COUNT);
        started = cycle;
        while (enc_words_out < WORDS + WORDS / 2 || dec_words_out < WORDS + WORDS / 2) begin
            @(negedge clk);
            if (cycle - started > 50000)
                fail("lanes did not reach the middle of their second job");
        end
        rst_n = 1'b0;
        repeat (RESET_CYCLES - 1) @(negedge clk);

        // first cycle after reset
        test_name = "recovery";
        set_traffic(20, 20, 30, 20, 10);
        launch(RECOVERY_FIRST, smoke ? 1 : RECOVERY_COUNT);
        rst_n = 1'b1;
        fork
            finish_phase;
            window_sweep(20);
        join

        repeat (200) @(negedge clk);
        if (smoke)
            $display("cipher_xts: smoke run, throughput, stress, rekey and inject phases left out");
        $display("cipher_xts: %0d jobs per lane, %0d round-key reads, %0d window accesses, %0d cycles",
                 JOBS, key_reads, creg_acks, cycle);
        $display("PASS cipher_xts");
        $finish;
    end

endmodule
