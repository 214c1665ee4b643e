// ============================================================================
// slot_range_tb.v : staging slot numbers beyond the 24 slots
// ============================================================================
`timescale 1ns/1ps
module slot_range_tb;

    reg clk = 1'b0;
    reg arst_core_n = 1'b0;

    always #5.555 clk = ~clk;

    reg          wa_valid = 1'b0;
    reg  [4:0]   wa_slot = 5'd0;
    reg  [7:0]   wa_index = 8'd0;
    reg  [127:0] wa_data = 128'd0;
    wire         wa_ready;
    reg          rb_req_valid = 1'b0;
    reg  [4:0]   rb_req_slot = 5'd0;
    reg  [7:0]   rb_req_index = 8'd0;
    wire         rb_req_ready;
    wire         rb_rsp_valid;
    wire [127:0] rb_rsp_data;
    wire         rb_rsp_error;

    sector_staging u_staging (
        .clk_core(clk), .arst_core_n(arst_core_n),
        .wa_valid(wa_valid), .wa_ready(wa_ready), .wa_slot(wa_slot), .wa_index(wa_index), .wa_data(wa_data),
        .wb_valid(1'b0), .wb_ready(), .wb_slot(5'd0), .wb_index(8'd0), .wb_data(128'd0),
        .ra_req_valid(1'b0), .ra_req_ready(), .ra_req_slot(5'd0), .ra_req_index(8'd0),
        .ra_rsp_valid(), .ra_rsp_data(), .ra_rsp_error(),
        .rb_req_valid(rb_req_valid), .rb_req_ready(rb_req_ready), .rb_req_slot(rb_req_slot),
        .rb_req_index(rb_req_index), .rb_rsp_valid(rb_rsp_valid), .rb_rsp_data(rb_rsp_data),
        .rb_rsp_error(rb_rsp_error),
        .mw_valid(1'b0), .mw_ready(), .mw_slot(5'd0), .mw_index(2'd0), .mw_data(128'd0),
        .mr_req_valid(1'b0), .mr_req_ready(), .mr_req_slot(5'd0), .mr_req_index(2'd0),
        .mr_rsp_valid(), .mr_rsp_data(), .mr_rsp_error(),
        .ecc_corrected(), .ecc_uncorrectable(), .inject_single(1'b0), .inject_double(1'b0)
    );

    task automatic write_word(input [4:0] slot, input [7:0] index, input [127:0] value);
        begin
            @(negedge clk);
            wa_valid = 1'b1; wa_slot = slot; wa_index = index; wa_data = value;
            @(posedge clk);
            while (!wa_ready) @(posedge clk);
            @(negedge clk);
            wa_valid = 1'b0;
        end
    endtask

    task automatic read_word(input [4:0] slot, input [7:0] index, output [127:0] value, output error);
        integer waited;
        begin
            @(negedge clk);
            rb_req_valid = 1'b1; rb_req_slot = slot; rb_req_index = index;
            @(posedge clk);
            while (!rb_req_ready) @(posedge clk);
            @(negedge clk);
            rb_req_valid = 1'b0;
            waited = 1;
            while (!rb_rsp_valid && waited < 8) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!rb_rsp_valid) begin
                $display("FAIL slot_range: read of slot %0d word %0d not answered", slot, index);
                $fatal(1);
            end
            value = rb_rsp_data;
            error = rb_rsp_error;
        end
    endtask

    reg [127:0] value;
    reg         error;
    integer     slot;

    initial begin
        repeat (5) @(negedge clk);
        arst_core_n = 1'b1;
        repeat (5) @(negedge clk);

        // legal slots keep their words
        write_word(5'd22, 8'd9, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677);
        write_word(5'd23, 8'd9, 128'hFEDC_BA98_7654_3210_FFEE_DDCC_BBAA_9988);

        // slots 24 to 31 hold nothing
        for (slot = 24; slot < 32; slot = slot + 1)
            write_word(slot[4:0], 8'd9, 128'hDEAD_BEEF_DEAD_BEEF_DEAD_BEEF_DEAD_BEEF);
        repeat (4) @(negedge clk);
        for (slot = 24; slot < 32; slot = slot + 1) begin
            read_word(slot[4:0], 8'd9, value, error);
            if (value !== 128'd0 || error !== 1'b0) begin
                $display("FAIL slot_range: slot %0d read %h error %b, expected zero without error", slot, value, error);
                $fatal(1);
            end
        end

        read_word(5'd22, 8'd9, value, error);
        if (value !== 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677 || error) begin
            $display("FAIL slot_range: slot 22 read %h after writes beyond the last slot", value);
            $fatal(1);
        end
        read_word(5'd23, 8'd9, value, error);
        if (value !== 128'hFEDC_BA98_7654_3210_FFEE_DDCC_BBAA_9988 || error) begin
            $display("FAIL slot_range: slot 23 read %h after writes beyond the last slot", value);
            $fatal(1);
        end

        $display("PASS slot_range");
        $finish;
    end

endmodule
