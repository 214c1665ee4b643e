// ============================================================================
// cipher_gcm_smoke_tb.v : both lanes back to back, results and rate
// ============================================================================
`timescale 1ns/1ps

module cipher_gcm_smoke_tb;

    localparam JOBS    = 16;
    localparam WORDS   = 256;
    localparam CREGS   = 15;
    localparam TIMEOUT = 40000;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #5.555 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [127:0] round_keys [0:2047];
    reg [39:0]  creg_list  [0:CREGS-1];
    reg [79:0]  enc_jobs   [0:JOBS-1];
    reg [303:0] dec_jobs   [0:JOBS-1];
    reg [127:0] enc_in     [0:JOBS*WORDS-1];
    reg [127:0] enc_exp    [0:JOBS*WORDS-1];
    reg [127:0] dec_in     [0:JOBS*WORDS-1];
    reg [127:0] dec_exp    [0:JOBS*WORDS-1];
    reg [239:0] enc_sts    [0:JOBS-1];
    reg [239:0] dec_sts    [0:JOBS-1];

    initial begin
        $readmemh("round_keys.hex", round_keys);
        $readmemh("creg.hex", creg_list);
        $readmemh("enc_jobs.hex", enc_jobs);
        $readmemh("dec_jobs.hex", dec_jobs);
        $readmemh("enc_in.hex", enc_in);
        $readmemh("enc_exp.hex", enc_exp);
        $readmemh("dec_in.hex", dec_in);
        $readmemh("dec_exp.hex", dec_exp);
        $readmemh("enc_sts.hex", enc_sts);
        $readmemh("dec_sts.hex", dec_sts);
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    reg          started = 1'b0;
    integer      enc_job = 0, dec_job = 0, enc_word = 0, dec_word = 0;
    integer      enc_out = 0, dec_out = 0, enc_done = 0, dec_done = 0;
    integer      errors = 0, events = 0;

    wire         enc_job_ready, enc_in_ready, enc_out_valid, enc_sts_valid;
    wire [127:0] enc_out_data, enc_sts_auth;
    wire [7:0]   enc_sts_tag;
    wire [2:0]   enc_sts_code;
    wire [95:0]  enc_sts_nonce;
    wire         dec_job_ready, dec_in_ready, dec_out_valid, dec_sts_valid;
    wire [127:0] dec_out_data, dec_sts_auth;
    wire [7:0]   dec_sts_tag;
    wire [2:0]   dec_sts_code;
    wire [95:0]  dec_sts_nonce;
    wire         rk_req_valid;
    wire [6:0]   rk_req_slot;
    wire [4:0]   rk_req_index;
    reg          rk_rsp_valid = 1'b0;
    reg  [127:0] rk_rsp_data = 128'd0;
    reg          creg_valid = 1'b0;
    reg          creg_write = 1'b0;
    reg  [7:0]   creg_addr = 8'd0;
    reg  [31:0]  creg_wdata = 32'd0;
    wire         creg_ack;
    wire [31:0]  creg_rdata;
    wire [7:0]   cipher_event;

    wire [79:0]  enc_job_now = enc_jobs[enc_job % JOBS];
    wire [303:0] dec_job_now = dec_jobs[dec_job % JOBS];

    cipher_gcm dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .enc_job_valid      (started && enc_job < JOBS),
        .enc_job_ready      (enc_job_ready),
        .enc_job_slot       (enc_job_now[78:72]),
        .enc_job_generation (enc_job_now[71:56]),
        .enc_job_volume     (enc_job_now[55:40]),
        .enc_job_lba        (enc_job_now[39:8]),
        .enc_job_tag        (enc_job_now[7:0]),
        .enc_in_valid       (started && enc_word < JOBS*WORDS),
        .enc_in_ready       (enc_in_ready),
        .enc_in_data        (enc_in[enc_word % (JOBS*WORDS)]),
        .enc_in_error       (1'b0),
        .enc_out_valid      (enc_out_valid),
        .enc_out_ready      (1'b1),
        .enc_out_data       (enc_out_data),
        .enc_sts_valid      (enc_sts_valid),
        .enc_sts_ready      (1'b1),
        .enc_sts_tag        (enc_sts_tag),
        .enc_sts_code       (enc_sts_code),
        .enc_sts_nonce      (enc_sts_nonce),
        .enc_sts_auth       (enc_sts_auth),
        .dec_job_valid      (started && dec_job < JOBS),
        .dec_job_ready      (dec_job_ready),
        .dec_job_slot       (dec_job_now[302:296]),
        .dec_job_generation (dec_job_now[295:280]),
        .dec_job_volume     (dec_job_now[279:264]),
        .dec_job_lba        (dec_job_now[263:232]),
        .dec_job_tag        (dec_job_now[231:224]),
        .dec_job_nonce      (dec_job_now[223:128]),
        .dec_job_auth       (dec_job_now[127:0]),
        .dec_in_valid       (started && dec_word < JOBS*WORDS),
        .dec_in_ready       (dec_in_ready),
        .dec_in_data        (dec_in[dec_word % (JOBS*WORDS)]),
        .dec_out_valid      (dec_out_valid),
        .dec_out_ready      (1'b1),
        .dec_out_data       (dec_out_data),
        .dec_sts_valid      (dec_sts_valid),
        .dec_sts_ready      (1'b1),
        .dec_sts_tag        (dec_sts_tag),
        .dec_sts_code       (dec_sts_code),
        .dec_sts_nonce      (dec_sts_nonce),
        .dec_sts_auth       (dec_sts_auth),
        .rk_req_valid       (rk_req_valid),
        .rk_req_ready       (1'b1),
        .rk_req_slot        (rk_req_slot),
        .rk_req_index       (rk_req_index),
        .rk_rsp_valid       (rk_rsp_valid),
        .rk_rsp_data        (rk_rsp_data),
        .rk_rsp_parity_error(1'b0),
        .creg_valid         (creg_valid),
        .creg_write         (creg_write),
        .creg_addr          (creg_addr),
        .creg_wdata         (creg_wdata),
        .creg_ack           (creg_ack),
        .creg_rdata         (creg_rdata),
        .cipher_event       (cipher_event)
    );

    // ------------------------------------------------------------------------
    // Round-key port, three cycles
    // ------------------------------------------------------------------------

    reg         key_valid_1 = 1'b0, key_valid_2 = 1'b0;
    reg [10:0]  key_address_1, key_address_2;

    always @(posedge clk) begin
        key_valid_1   <= rk_req_valid;
        key_address_1 <= {rk_req_slot, rk_req_index[3:0]};
        key_valid_2   <= key_valid_1;
        key_address_2 <= key_address_1;
        rk_rsp_valid  <= key_valid_2;
        rk_rsp_data   <= round_keys[key_address_2];
    end

    // ------------------------------------------------------------------------
    // Lane traffic and checks
    // ------------------------------------------------------------------------

    integer enc_end [0:JOBS-1];
    integer dec_end [0:JOBS-1];
    integer enc_first = -1, dec_first = -1, enc_first_last = 0, dec_first_last = 0;

    always @(posedge clk) begin
        if (started) begin
            if (enc_job < JOBS && enc_job_ready) enc_job <= enc_job + 1;
            if (dec_job < JOBS && dec_job_ready) dec_job <= dec_job + 1;
            if (enc_word < JOBS*WORDS && enc_in_ready) enc_word <= enc_word + 1;
            if (dec_word < JOBS*WORDS && dec_in_ready) dec_word <= dec_word + 1;
            if (enc_word == 0 && enc_in_ready) enc_first = cycle;
            if (dec_word == 0 && dec_in_ready) dec_first = cycle;
            if (enc_out_valid && enc_out == WORDS-1) enc_first_last = cycle;
            if (dec_out_valid && dec_out == WORDS-1) dec_first_last = cycle;
        end
        if (cipher_event[0])
            events = events + 1;

        if (enc_out_valid) begin
            if (enc_out >= JOBS*WORDS || enc_out_data !== enc_exp[enc_out]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL enc word %0d: %032x, expected %032x", enc_out, enc_out_data, enc_exp[enc_out % (JOBS*WORDS)]);
            end
            enc_out <= enc_out + 1;
        end
        if (dec_out_valid) begin
            if (dec_out >= JOBS*WORDS || dec_out_data !== dec_exp[dec_out]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL dec word %0d: %032x, expected %032x", dec_out, dec_out_data, dec_exp[dec_out % (JOBS*WORDS)]);
            end
            dec_out <= dec_out + 1;
        end

        if (enc_sts_valid) begin
            if (enc_done >= JOBS || {enc_sts_tag, 5'd0, enc_sts_code, enc_sts_nonce, enc_sts_auth} !== enc_sts[enc_done]) begin
                errors = errors + 1;
                $display("FAIL enc status %0d: %02x %0d %024x %032x, expected %060x", enc_done,
                         enc_sts_tag, enc_sts_code, enc_sts_nonce, enc_sts_auth, enc_sts[enc_done % JOBS]);
            end
            enc_end[enc_done % JOBS] = cycle;
            enc_done <= enc_done + 1;
        end
        if (dec_sts_valid) begin
            if (dec_done >= JOBS || {dec_sts_tag, 5'd0, dec_sts_code, dec_sts_nonce, dec_sts_auth} !== dec_sts[dec_done]) begin
                errors = errors + 1;
                $display("FAIL dec status %0d: %02x %0d %024x %032x, expected %060x", dec_done,
                         dec_sts_tag, dec_sts_code, dec_sts_nonce, dec_sts_auth, dec_sts[dec_done % JOBS]);
            end
            dec_end[dec_done % JOBS] = cycle;
            dec_done <= dec_done + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Register window
    // ------------------------------------------------------------------------

    integer worst_ack = 0;

    task access(input write, input [7:0] address, input [31:0] data, output [31:0] read_data);
        integer waited;
        begin
            @(posedge clk);
            creg_valid <= 1'b1;
            creg_write <= write;
            creg_addr  <= address;
            creg_wdata <= data;
            @(posedge clk);
            creg_valid <= 1'b0;
            waited = 1;
            while (!creg_ack && waited < 16) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!creg_ack || waited > 8) begin
                errors = errors + 1;
                $display("FAIL creg %02x: no ack within 8 cycles", address);
            end
            if (waited > worst_ack)
                worst_ack = waited;
            read_data = creg_rdata;
        end
    endtask

    task expect_read(input [7:0] address, input [31:0] value);
        reg [31:0] data;
        begin
            access(1'b0, address, 32'd0, data);
            if (data !== value) begin
                errors = errors + 1;
                $display("FAIL creg read %02x: %08x, expected %08x", address, data, value);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task rate(input [8*3-1:0] name, input integer first);
        integer j, gap, low, high, sum;
        begin
            low = 1 << 30; high = 0; sum = 0;
            for (j = first; j < JOBS; j = j + 1) begin
                gap = (name == "enc") ? enc_end[j] - enc_end[j-1] : dec_end[j] - dec_end[j-1];
                if (gap < low) low = gap;
                if (gap > high) high = gap;
                sum = sum + gap;
            end
            $display("%0s: cycles per sector over jobs %0d to %0d: min %0d max %0d mean %0d.%0d",
                     name, first, JOBS-1, low, high, sum / (JOBS-first), (10 * sum / (JOBS-first)) % 10);
        end
    endtask

    integer n;
    reg [31:0] scratch;

    initial begin
        repeat (10) @(posedge clk);
        if (rk_req_valid || enc_job_ready || enc_in_ready || dec_job_ready || dec_in_ready || creg_ack) begin
            errors = errors + 1;
            $display("FAIL reset: a valid or ready output is high");
        end
        rst_n <= 1'b1;

        for (n = 0; n < CREGS; n = n + 1)
            access(1'b1, creg_list[n][39:32], creg_list[n][31:0], scratch);
        access(1'b1, 8'h00, 32'd3, scratch);
        expect_read(8'h04, 32'h0000_0001);
        expect_read(8'h08, 32'hFFFF_FFFE);
        expect_read(8'h14, 32'd1);
        expect_read(8'h00, 32'd3);

        @(posedge clk);
        started <= 1'b1;
        while ((enc_done < JOBS || dec_done < JOBS) && cycle < TIMEOUT)
            @(posedge clk);
        repeat (20) @(posedge clk);

        access(1'b1, 8'h00, 32'd3, scratch);
        expect_read(8'h08, 32'h0000_0006);
        expect_read(8'h04, 32'h0000_0002);
        access(1'b1, 8'h00, 32'd9, scratch);
        expect_read(8'h08, 32'h0000_0040);
        access(1'b1, 8'h00, 32'd12, scratch);
        expect_read(8'h14, 32'd0);

        if (enc_done != JOBS || dec_done != JOBS || enc_out != JOBS*WORDS || dec_out != JOBS*WORDS) begin
            errors = errors + 1;
            $display("FAIL incomplete: %0d/%0d enc and %0d/%0d dec statuses by cycle %0d",
                     enc_done, JOBS, dec_done, JOBS, cycle);
        end
        if (events != 2) begin
            errors = errors + 1;
            $display("FAIL cipher_event[0] pulsed %0d times, expected 2", events);
        end
        rate("enc", 3);
        rate("dec", 3);
        $display("latency: first sector on an idle lane, first input word to last output word: enc %0d, dec %0d cycles",
                 enc_first_last - enc_first, dec_first_last - dec_first);
        $display("creg: worst acknowledgement %0d cycles", worst_ack);
        if (errors == 0)
            $display("PASS cipher_gcm smoke: %0d jobs per lane", JOBS);
        else
            $display("FAIL cipher_gcm smoke: %0d errors", errors);
        $finish;
    end

endmodule
