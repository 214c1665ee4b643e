// ============================================================================
// async_fifo_bench.v : async_fifo on two drifting clocks with random resets
// ============================================================================
`timescale 1ns/1ps

module async_fifo_bench #(
    parameter      NAME      = "async_fifo",
    parameter      WIDTH     = 32,
    parameter      ADDR_BITS = 4,
    parameter real WR_HALF   = 3.333,
    parameter real RD_HALF   = 5.555,
    parameter      WORDS     = 100000,
    parameter      RESETS    = 40
) (
    output reg done
);

    localparam DEPTH      = 1 << ADDR_BITS;
    localparam SEQ_BITS   = WIDTH - 8;

    // ------------------------------------------------------------------------
    // Clocks with slow random drift
    // ------------------------------------------------------------------------
    reg  wr_clk = 1'b0, rd_clk = 1'b0;
    real wr_half = WR_HALF, rd_half = RD_HALF;

    always begin
        #(wr_half);
        wr_clk = ~wr_clk;
        if (wr_clk)
            wr_half = WR_HALF * (0.98 + ($urandom % 4001) / 100000.0);
    end

    always begin
        #(rd_half);
        rd_clk = ~rd_clk;
        if (rd_clk)
            rd_half = RD_HALF * (0.98 + ($urandom % 4001) / 100000.0);
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    reg                  wr_rst_n = 1'b1, rd_rst_n = 1'b1;
    reg                  wr_en = 1'b0, rd_en = 1'b0;
    reg  [WIDTH-1:0]     wr_data = {WIDTH{1'b0}};
    wire                 wr_full, rd_empty;
    wire [WIDTH-1:0]     rd_data;
    wire [ADDR_BITS:0]   wr_level, rd_level;

    async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(wr_data),
        .wr_full(wr_full), .wr_level(wr_level),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en), .rd_data(rd_data),
        .rd_empty(rd_empty), .rd_level(rd_level));

    task automatic fail(input string message);
        begin
            $display("FAIL common: %0s: %0s", NAME, message);
            $fatal(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Writer: words carry the reset epoch and a sequence number
    // ------------------------------------------------------------------------
    reg  [7:0]          epoch    = 8'd0;
    reg  [7:0]          wr_epoch = 8'd0, rd_epoch = 8'd0;
    reg  [SEQ_BITS-1:0] wr_seq   = 0, rd_seq = 0;
    reg  [SEQ_BITS-1:0] wr_next, rd_expect;
    integer             write_percent = 50;
    integer             read_percent  = 50;
    integer             written = 0, read_count = 0;
    wire                any_reset = !wr_rst_n || !rd_rst_n;

    always @(posedge wr_clk) begin
        if (any_reset && wr_full !== 1'b1)
            fail("wr_full low while a side is in reset");
        if (!any_reset && ((^{wr_full, wr_level} === 1'bx) || wr_level > DEPTH))
            fail($sformatf("wr_full %b, wr_level %0d", wr_full, wr_level));
        wr_next = (wr_en && !wr_full) ? wr_seq + 1'b1 : wr_seq;
        if (wr_epoch != epoch) begin
            wr_epoch <= epoch;
            wr_next  = 0;
            written  <= 0;
        end else if (wr_en && !wr_full) begin
            written <= written + 1;
        end
        wr_seq  <= wr_next;
        wr_data <= {epoch, wr_next};
        if (!(wr_en && wr_full))
            wr_en <= ($urandom % 100) < write_percent;
    end

    // ------------------------------------------------------------------------
    // Reader: show-ahead data, popped by rd_en
    // ------------------------------------------------------------------------
    always @(posedge rd_clk) begin
        if (any_reset && rd_empty !== 1'b1)
            fail("rd_empty low while a side is in reset");
        if (!any_reset && ((^{rd_empty, rd_level} === 1'bx) || rd_level > DEPTH))
            fail($sformatf("rd_empty %b, rd_level %0d", rd_empty, rd_level));
        rd_expect = rd_seq;
        if (rd_epoch != epoch) begin
            rd_epoch   <= epoch;
            rd_expect  = 0;
            read_count <= 0;
        end
        if (rd_en && !rd_empty) begin
            if (rd_data !== {epoch, rd_expect})
                fail($sformatf("read %h, expected %h (epoch %0d, word %0d)", rd_data, {epoch, rd_expect},
                               epoch, rd_expect));
            rd_expect  = rd_expect + 1;
            read_count <= (rd_epoch != epoch) ? 1 : read_count + 1;
        end
        rd_seq <= rd_expect;
        rd_en  <= ($urandom % 100) < read_percent;
    end

    // ------------------------------------------------------------------------
    // Resets of either side, at any time
    // ------------------------------------------------------------------------
    integer lost = 0;

    task automatic reset_sides(input integer sides, input real hold);
        begin
            if (sides[0])
                wr_rst_n = 1'b0;
            if (sides[1])
                rd_rst_n = 1'b0;
            lost  = lost + (written - read_count);
            epoch = epoch + 1;
            #(hold);
            if (sides[0])
                wr_rst_n = 1'b1;
            if (sides[1])
                rd_rst_n = 1'b1;
        end
    endtask

    integer n, total_words, filled;
    initial begin
        done = 1'b0;
        total_words = 0;
        #0.5;
        reset_sides(3, 40.0);

        // capacity
        read_percent  = 0;
        write_percent = 100;
        #(200 * WR_HALF + 200 * RD_HALF);
        if (written != DEPTH || wr_full !== 1'b1 || wr_level != DEPTH)
            fail($sformatf("%0d words taken before full, wr_level %0d, capacity %0d", written, wr_level, DEPTH));
        filled = written;
        read_percent = 100;
        write_percent = 0;
        #(200 * WR_HALF + 200 * RD_HALF);
        // The write stalled at full is taken once there is room.
        if (read_count != written || written > filled + 1 || rd_empty !== 1'b1 || rd_level != 0 || wr_level != 0)
            fail($sformatf("%0d of %0d words read back, rd_level %0d, wr_level %0d", read_count, written,
                           rd_level, wr_level));

        // traffic and resets
        for (n = 0; n < RESETS; n = n + 1) begin
            write_percent = 10 + $urandom % 91;
            read_percent  = 10 + $urandom % 91;
            #((WORDS / RESETS) * (2.0 * WR_HALF + 2.0 * RD_HALF) * ($urandom % 1000) / 1000.0);
            total_words = total_words + written;
            reset_sides(1 + $urandom % 3, 1.0 + ($urandom % 200000) / 1000.0);
        end

        // drain
        write_percent = 60;
        read_percent  = 60;
        #(2000 * (WR_HALF + RD_HALF));
        write_percent = 0;
        read_percent  = 100;
        #(200 * WR_HALF + 400 * RD_HALF);
        if (read_count != written || !rd_empty || written == 0)
            fail($sformatf("%0d words written after the last reset, %0d read", written, read_count));
        total_words = total_words + written;
        $display("common: %0s: %0d words through %0d resets, %0d flushed by resets", NAME, total_words,
                 RESETS + 1, lost);
        done = 1'b1;
    end

endmodule
