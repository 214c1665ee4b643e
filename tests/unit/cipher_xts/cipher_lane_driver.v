// ============================================================================
// cipher_lane_driver.v : job, data and status driver for one cipher lane
// ============================================================================
`timescale 1ns/1ps

module cipher_lane_driver #(
    parameter ENCRYPT  = 1,
    parameter JOBS     = 1,
    parameter JOB_FILE = "jobs.hex",
    parameter IN_FILE  = "in.hex",
    parameter OUT_FILE = "out.hex",
    parameter NAME     = "enc"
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
    output reg  [31:0]  statuses
);

    localparam WORDS = 256;
    localparam [127:0] SENTINEL = 128'h5E47_14E1_0BAD_F11E_5E47_14E1_0BAD_F11E;

    // ------------------------------------------------------------------------
    // Expected values
    // ------------------------------------------------------------------------
    reg [127:0] jobs     [0:JOBS-1];
    reg [127:0] data_in  [0:JOBS*WORDS-1];
    reg [127:0] data_out [0:JOBS*WORDS-1];
    reg [31:0]  done_cycle [0:JOBS-1];
    integer     i;

    initial begin
        for (i = 0; i < JOBS; i = i + 1)
            jobs[i] = SENTINEL;
        for (i = 0; i < JOBS * WORDS; i = i + 1) begin
            data_in[i]  = SENTINEL;
            data_out[i] = SENTINEL;
        end
        $readmemh(JOB_FILE, jobs);
        $readmemh(IN_FILE, data_in);
        $readmemh(OUT_FILE, data_out);
        if (jobs[JOBS-1] == SENTINEL || data_in[JOBS*WORDS-1] == SENTINEL
                || data_out[JOBS*WORDS-1] == SENTINEL) begin
            $display("FAIL cipher_xts: %0s expected-value files are missing or short", NAME);
            $fatal(1);
        end
    end

    function [7:0] field_tag(input [127:0] job);          field_tag        = job[127:120]; endfunction
    function [6:0] field_slot(input [127:0] job);         field_slot       = job[118:112]; endfunction
    function [15:0] field_generation(input [127:0] job);  field_generation = job[111:96];  endfunction
    function [15:0] field_volume(input [127:0] job);      field_volume     = job[95:80];   endfunction
    function [31:0] field_lba(input [127:0] job);         field_lba        = job[79:48];   endfunction
    function [2:0] field_code(input [127:0] job);         field_code       = job[46:44];   endfunction
    function [11:0] field_error_word(input [127:0] job);  field_error_word = job[43:32];   endfunction
    function [7:0] field_phase(input [127:0] job);        field_phase      = job[31:24];   endfunction

    task automatic fail(input string message);
        begin
            $display("FAIL cipher_xts: %0s lane: %0s", NAME, message);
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
    reg [127:0] job;

    initial begin
        running   = 1'b0;
        done      = 1'b0;
        job_valid = 1'b0;
        in_valid  = 1'b0;
        out_ready = 1'b0;
        sts_ready = 1'b0;
        cycle     = 0;
    end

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
            job           = jobs[first];
            job_valid      <= count != 0;
            job_slot       <= field_slot(job);
            job_generation <= field_generation(job);
            job_volume     <= field_volume(job);
            job_lba        <= field_lba(job);
            job_tag        <= field_tag(job);
            in_valid      <= 1'b0;
            out_ready     <= 1'b0;
            sts_ready     <= 1'b0;
        end else if (!rst_n) begin
            running       <= 1'b0;
            done          <= 1'b0;
            job_valid     <= 1'b0;
            job_slot       <= $urandom;
            job_generation <= $urandom;
            job_volume     <= $urandom;
            job_lba        <= $urandom;
            job_tag        <= $urandom;
            job_nonce      <= {$urandom, $urandom, $urandom};
            job_auth       <= {$urandom, $urandom, $urandom, $urandom};
            in_valid      <= 1'b0;
            in_error      <= $urandom;
            in_data       <= {$urandom, $urandom, $urandom, $urandom};
            out_ready     <= 1'b0;
            sts_ready     <= 1'b0;
            jobs_accepted <= 0;
            words_in      <= 0;
            words_out     <= 0;
            statuses      <= 0;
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
                if (running && accepted_now < total
                        && ($urandom % 100) >= job_gap_percent) begin
                    job = jobs[base + accepted_now];
                    job_valid      <= 1'b1;
                    job_slot       <= field_slot(job);
                    job_generation <= field_generation(job);
                    job_volume     <= field_volume(job);
                    job_lba        <= field_lba(job);
                    job_tag        <= field_tag(job);
                end else begin
                    job_valid      <= 1'b0;
                    job_slot       <= $urandom;
                    job_generation <= $urandom;
                    job_volume     <= $urandom;
                    job_lba        <= $urandom;
                    job_tag        <= $urandom;
                end
                job_nonce <= {$urandom, $urandom, $urandom};
                job_auth  <= {$urandom, $urandom, $urandom, $urandom};
            end

            // input words of accepted jobs
            word = words_in;
            if (in_valid && in_ready) begin
                word = words_in + 1;
                words_in <= word;
            end
            if (!(in_valid && !in_ready)) begin
                if (running && word < accepted_now * WORDS && ($urandom % 100) >= in_gap_percent) begin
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

            // output words
            out_now = words_out;
            if (out_valid && out_ready) begin
                if (words_out >= total * WORDS)
                    fail($sformatf("output word %0d beyond the %0d jobs given", words_out, total));
                job = jobs[base + words_out / WORDS];
                if ((^(out_data) === 1'bx))
                    fail($sformatf("X in output word %0d of job %0d", words_out % WORDS, base + words_out / WORDS));
                if (field_code(job) == 3'd0 && out_data !== data_out[base * WORDS + words_out])
                    fail($sformatf("job %0d (phase %0d, slot %0d, lba %h) word %0d: expected %h, got %h",
                                   base + words_out / WORDS, field_phase(job), field_slot(job), field_lba(job),
                                   words_out % WORDS, data_out[base * WORDS + words_out], out_data));
                out_now = words_out + 1;
                words_out <= out_now;
            end
            out_ready <= running && ($urandom % 100) >= out_stall_percent;

            // statuses after their last word
            if (sts_valid) begin
                if (statuses >= total)
                    fail($sformatf("status %0d beyond the %0d jobs given", statuses, total));
                if (out_now < (statuses + 1) * WORDS)
                    fail($sformatf("status of job %0d valid after only %0d of its output words",
                                   base + statuses, out_now - statuses * WORDS));
            end
            if (sts_valid && sts_ready) begin
                job = jobs[base + statuses];
                if ((^({sts_tag, sts_code, sts_nonce, sts_auth}) === 1'bx))
                    fail($sformatf("X in the status of job %0d", base + statuses));
                if (sts_tag !== field_tag(job) || sts_code !== field_code(job))
                    fail($sformatf("status %0d (job %0d, slot %0d, error word %0d): expected tag %h code %0d, got tag %h code %0d",
                                   statuses, base + statuses, field_slot(job), field_error_word(job),
                                   field_tag(job), field_code(job), sts_tag, sts_code));
                if (sts_nonce !== 96'd0 || sts_auth !== 128'd0)
                    fail($sformatf("job %0d: nonce %h and auth %h are not zero in X", base + statuses, sts_nonce, sts_auth));
                done_cycle[base + statuses] <= cycle;
                statuses <= statuses + 1;
                if (statuses + 1 == total) begin
                    done    <= 1'b1;
                    running <= 1'b0;
                end
            end
            sts_ready <= running && ($urandom % 100) >= sts_stall_percent;
        end
    end

endmodule
