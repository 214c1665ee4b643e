// ============================================================================
// gcm_lane_driver.v : job, data and status driver for one cipher_gcm lane
// ============================================================================
`timescale 1ns/1ps

module gcm_lane_driver #(
    parameter ENCRYPT  = 1,
    parameter JOBS     = 1,
    parameter JOB_FILE = "jobs.hex",
    parameter IN_FILE  = "in.hex",
    parameter OUT_FILE = "out.hex",
    parameter NAME     = "encrypt",
    parameter PLUSARG  = "enc"
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [31:0]  first,
    input  wire [31:0]  count,
    input  wire [7:0]   job_gap_percent,
    input  wire [7:0]   in_gap_percent,
    input  wire [7:0]   out_stall_percent,
    input  wire [7:0]   sts_stall_percent,
    input  wire         early_words,
    output reg          done,

    output reg          job_valid,
    input  wire         job_ready,
    output reg  [6:0]   job_slot,
    output reg  [15:0]  job_generation,
    output reg  [15:0]  job_volume,
    output reg  [31:0]  job_lba,
    output reg  [7:0]   job_tag,
    output reg  [95:0]  job_nonce,
    output reg  [127:0] job_auth,

    output reg          in_valid,
    input  wire         in_ready,
    output reg  [127:0] in_data,
    output reg          in_error,

    input  wire         out_valid,
    output reg          out_ready,
    input  wire [127:0] out_data,

    input  wire         sts_valid,
    output reg          sts_ready,
    input  wire [7:0]   sts_tag,
    input  wire [2:0]   sts_code,
    input  wire [95:0]  sts_nonce,
    input  wire [127:0] sts_auth,

    output reg  [31:0]  jobs_accepted,
    output reg  [31:0]  words_in,
    output reg  [31:0]  words_out,
    output reg  [31:0]  statuses,
    output reg  [31:0]  refused,
    output reg  [31:0]  refused_started
);

    localparam WORDS = 256;
    localparam [511:0] SENTINEL = {4{128'h5E47_14E1_0BAD_F11E_5E47_14E1_0BAD_F11E}};

    localparam CHECK_WORDS   = 0;
    localparam CHECK_NONCE   = 1;
    localparam CHECK_AUTH    = 2;

    // ------------------------------------------------------------------------
    // Expected values
    // ------------------------------------------------------------------------
    reg [511:0] jobs     [0:JOBS-1];
    reg [127:0] data_in  [0:JOBS*WORDS-1];
    reg [127:0] data_out [0:JOBS*WORDS-1];
    reg [31:0]  done_cycle [0:JOBS-1];
    integer     i, corrupt_word, corrupt_auth;

    initial begin
        for (i = 0; i < JOBS; i = i + 1)
            jobs[i] = SENTINEL;
        for (i = 0; i < JOBS * WORDS; i = i + 1) begin
            data_in[i]  = SENTINEL[127:0];
            data_out[i] = SENTINEL[127:0];
        end
        $readmemh(JOB_FILE, jobs);
        $readmemh(IN_FILE, data_in);
        $readmemh(OUT_FILE, data_out);
        if (jobs[JOBS-1] == SENTINEL || data_in[JOBS*WORDS-1] == SENTINEL[127:0]
                || data_out[JOBS*WORDS-1] == SENTINEL[127:0]) begin
            $display("FAIL cipher_gcm: %0s expected-value files are missing or short", NAME);
            $fatal(1);
        end

        // Deliberately wrong expectations show that the checks can fail.
        if ($value$plusargs({PLUSARG, "_corrupt_word=%d"}, corrupt_word)) begin
            if (!checked(jobs[corrupt_word / WORDS], CHECK_WORDS)) begin
                $display("FAIL cipher_gcm: %0s word %0d belongs to job %0d, whose words are not compared",
                         NAME, corrupt_word, corrupt_word / WORDS);
                $fatal(1);
            end
            data_out[corrupt_word] = data_out[corrupt_word] ^ 128'd1;
            $display("cipher_gcm: %0s lane expects word %0d with bit 0 flipped", NAME, corrupt_word);
        end
        if ($value$plusargs({PLUSARG, "_corrupt_auth=%d"}, corrupt_auth)) begin
            jobs[corrupt_auth][256] = ~jobs[corrupt_auth][256];
            $display("cipher_gcm: %0s lane expects the tag of job %0d with bit 0 flipped", NAME, corrupt_auth);
        end
    end

    function [127:0] field_given_auth(input [511:0] job); field_given_auth = job[511:384]; endfunction
    function [127:0] field_auth(input [511:0] job);       field_auth       = job[383:256]; endfunction
    function [95:0] field_nonce(input [511:0] job);       field_nonce      = job[255:160]; endfunction
    function [7:0] field_tag(input [511:0] job);          field_tag        = job[159:152]; endfunction
    function [6:0] field_slot(input [511:0] job);         field_slot       = job[150:144]; endfunction
    function [15:0] field_generation(input [511:0] job);  field_generation = job[143:128]; endfunction
    function [15:0] field_volume(input [511:0] job);      field_volume     = job[127:112]; endfunction
    function [31:0] field_lba(input [511:0] job);         field_lba        = job[111:80];  endfunction
    function [2:0] field_code(input [511:0] job);         field_code       = job[78:76];   endfunction
    function [11:0] field_error_word(input [511:0] job);  field_error_word = job[75:64];   endfunction
    function [7:0] field_phase(input [511:0] job);        field_phase      = job[63:56];   endfunction
    function checked(input [511:0] job, input integer which); checked = job[48 + which]; endfunction

    // With +keep_going every mismatch is counted and the first 20 are shown.
    integer mismatches = 0;
    reg     keep_going = 1'b0;

    initial keep_going = $test$plusargs("keep_going");

    task automatic fail(input string message);
        begin
            if (mismatches < 20)
                $display("FAIL cipher_gcm: %0s lane: %0s", NAME, message);
            mismatches = mismatches + 1;
            if (!keep_going)
                $fatal(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------
    reg         running;
    reg [31:0]  base;
    reg [31:0]  total;
    reg [31:0]  cycle;
    reg [31:0]  accepted_now;
    reg [31:0]  out_now;
    reg [31:0]  word;
    reg [511:0] job;
    reg [31:0]  codes [0:7];
    reg [31:0]  statuses_now;
    reg         status_due;

    initial begin
        running   = 1'b0;
        done      = 1'b0;
        job_valid = 1'b0;
        in_valid  = 1'b0;
        out_ready = 1'b0;
        sts_ready = 1'b0;
        cycle     = 0;
        refused   = 0;
        refused_started = 0;
        status_due      = 1'b0;
        for (i = 0; i < 8; i = i + 1)
            codes[i] = 0;
    end

    task automatic offer(input [511:0] next);
        begin
            job_valid      <= 1'b1;
            job_slot       <= field_slot(next);
            job_generation <= field_generation(next);
            job_volume     <= field_volume(next);
            job_lba        <= field_lba(next);
            job_tag        <= field_tag(next);
            if (ENCRYPT) begin
                job_nonce <= {$urandom, $urandom, $urandom};
                job_auth  <= {$urandom, $urandom, $urandom, $urandom};
            end else begin
                job_nonce <= field_nonce(next);
                job_auth  <= field_given_auth(next);
            end
        end
    endtask

    task automatic withdraw;
        begin
            job_valid      <= 1'b0;
            job_slot       <= $urandom;
            job_generation <= $urandom;
            job_volume     <= $urandom;
            job_lba        <= $urandom;
            job_tag        <= $urandom;
            job_nonce      <= {$urandom, $urandom, $urandom};
            job_auth       <= {$urandom, $urandom, $urandom, $urandom};
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // A start while rst_n is low offers the first job in the first cycle
        // after reset, so it takes priority over the reset.
        if (start) begin
            running       <= count != 0;
            done          <= count == 0;
            base          <= first;
            total         <= count;
            jobs_accepted <= 0;
            words_in      <= 0;
            words_out     <= 0;
            statuses      <= 0;
            status_due    <= 1'b0;
            if (count != 0)
                offer(jobs[first]);
            else
                withdraw;
            in_valid      <= 1'b0;
            out_ready     <= 1'b0;
            sts_ready     <= 1'b0;
        end else if (!rst_n) begin
            running       <= 1'b0;
            done          <= 1'b0;
            withdraw;
            in_valid      <= 1'b0;
            in_error      <= $urandom;
            in_data       <= {$urandom, $urandom, $urandom, $urandom};
            out_ready     <= 1'b0;
            sts_ready     <= 1'b0;
            jobs_accepted <= 0;
            words_in      <= 0;
            words_out     <= 0;
            statuses      <= 0;
            status_due    <= 1'b0;
        end else begin
            if ((^({job_ready, in_ready, out_valid, sts_valid}) === 1'bx))
                fail($sformatf("X on a valid or ready output: job_ready %b in_ready %b out_valid %b sts_valid %b",
                               job_ready, in_ready, out_valid, sts_valid));
            if (!running && (out_valid || sts_valid))
                fail($sformatf("output or status valid while no job is pending (%0d words, %0d statuses taken)",
                               words_out, statuses));

            // jobs
            accepted_now = jobs_accepted;
            if (job_valid && job_ready) begin
                accepted_now = jobs_accepted + 1;
                jobs_accepted <= accepted_now;
            end
            if (!(job_valid && !job_ready)) begin
                if (running && accepted_now < total && ($urandom % 100) >= job_gap_percent)
                    offer(jobs[base + accepted_now]);
                else
                    withdraw;
            end

            // input words of accepted jobs
            word = words_in;
            if (in_valid && in_ready) begin
                word = words_in + 1;
                words_in <= word;
            end
            if (!(in_valid && !in_ready)) begin
                if (running && word < (early_words ? accepted_now + 1 : accepted_now) * WORDS
                        && word < total * WORDS && ($urandom % 100) >= in_gap_percent) begin
                    job = jobs[base + word / WORDS];
                    in_valid <= 1'b1;
                    in_data  <= data_in[base * WORDS + word];
                    in_error <= ENCRYPT && (field_error_word(job) == word % WORDS);
                end else begin
                    in_valid <= 1'b0;
                    in_data  <= {$urandom, $urandom, $urandom, $urandom};
                    in_error <= $urandom;
                end
            end

            // statuses
            statuses_now = statuses;
            if (sts_valid) begin
                if (statuses >= total)
                    fail($sformatf("status %0d beyond the %0d jobs given", statuses, total));
                if (words_out < (statuses + 1) * WORDS)
                    fail($sformatf("status of job %0d valid after only %0d of its output words",
                                   base + statuses, words_out - statuses * WORDS));
            end
            if (status_due && !sts_valid)
                fail($sformatf("status of job %0d not valid in the cycle after its last output word",
                               base + statuses));
            if (sts_valid && sts_ready) begin
                job = jobs[base + statuses];
                if ((^({sts_tag, sts_code}) === 1'bx))
                    fail($sformatf("X in the status of job %0d", base + statuses));
                if (sts_tag !== field_tag(job) || sts_code !== field_code(job))
                    fail($sformatf("job %0d (phase %0d, slot %0d, error word %0d): expected tag %h code %0d, got tag %h code %0d",
                                   base + statuses, field_phase(job), field_slot(job), field_error_word(job),
                                   field_tag(job), field_code(job), sts_tag, sts_code));
                if (checked(job, CHECK_NONCE) && sts_nonce !== field_nonce(job))
                    fail($sformatf("job %0d (phase %0d, slot %0d, code %0d): expected nonce %h, got %h",
                                   base + statuses, field_phase(job), field_slot(job), field_code(job),
                                   field_nonce(job), sts_nonce));
                if (checked(job, CHECK_AUTH) && sts_auth !== field_auth(job))
                    fail($sformatf("job %0d (phase %0d, slot %0d, lba %h, code %0d): expected tag %h, got %h",
                                   base + statuses, field_phase(job), field_slot(job), field_lba(job),
                                   field_code(job), field_auth(job), sts_auth));
                if (field_code(job) == 3'd3)
                    refused <= refused + 1;
                codes[sts_code] <= codes[sts_code] + 1;
                done_cycle[base + statuses] <= cycle;
                statuses_now = statuses + 1;
                statuses <= statuses_now;
                if (statuses_now == total) begin
                    done    <= 1'b1;
                    running <= 1'b0;
                end
            end

            // output words, the last one of a job only after the previous status
            status_due <= 1'b0;
            if (out_valid && out_ready) begin
                if (words_out >= total * WORDS)
                    fail($sformatf("output word %0d beyond the %0d jobs given", words_out, total));
                job = jobs[base + words_out / WORDS];
                if ((^(out_data) === 1'bx))
                    fail($sformatf("X in output word %0d of job %0d", words_out % WORDS, base + words_out / WORDS));
                if (checked(job, CHECK_WORDS) && out_data !== data_out[base * WORDS + words_out])
                    fail($sformatf("job %0d (phase %0d, slot %0d, lba %h, code %0d) word %0d: expected %h, got %h",
                                   base + words_out / WORDS, field_phase(job), field_slot(job), field_lba(job),
                                   field_code(job), words_out % WORDS, data_out[base * WORDS + words_out], out_data));
                if (words_out % WORDS == 0 && field_code(job) == 3'd3)
                    refused_started <= refused_started + 1;
                if (words_out % WORDS == WORDS - 1) begin
                    if (statuses_now != words_out / WORDS)
                        fail($sformatf("last output word of job %0d taken while %0d earlier statuses are pending",
                                       base + words_out / WORDS, words_out / WORDS - statuses_now));
                    status_due <= 1'b1;
                end
                words_out <= words_out + 1;
            end
            out_ready <= running && ($urandom % 100) >= out_stall_percent;

            sts_ready <= running && ($urandom % 100) >= sts_stall_percent;
        end
    end

endmodule
