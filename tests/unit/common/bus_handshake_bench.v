// ============================================================================
// bus_handshake_bench.v : bus_handshake on two drifting clocks with resets
// ============================================================================
`timescale 1ns/1ps

module bus_handshake_bench #(
    parameter      NAME      = "bus_handshake",
    parameter      WIDTH     = 32,
    parameter real SRC_HALF  = 10.0,
    parameter real DST_HALF  = 5.555,
    parameter      TRANSFERS = 20000,
    parameter      RESETS    = 40
) (
    output reg done
);

    localparam SEQ_BITS = WIDTH - 8;

    // ------------------------------------------------------------------------
    // Clocks with random drift
    // ------------------------------------------------------------------------
    reg  src_clk = 1'b0, dst_clk = 1'b0;
    real src_half = SRC_HALF, dst_half = DST_HALF;

    always begin
        #(src_half);
        src_clk = ~src_clk;
        if (src_clk)
            src_half = SRC_HALF * (0.98 + ($urandom % 4001) / 100000.0);
    end

    always begin
        #(dst_half);
        dst_clk = ~dst_clk;
        if (dst_clk)
            dst_half = DST_HALF * (0.98 + ($urandom % 4001) / 100000.0);
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    reg              src_rst_n = 1'b1, dst_rst_n = 1'b1;
    reg              src_valid = 1'b0;
    reg  [WIDTH-1:0] src_data  = {WIDTH{1'b0}};
    wire             src_ready, dst_valid;
    wire [WIDTH-1:0] dst_data;

    bus_handshake #(.WIDTH(WIDTH)) dut (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_valid(src_valid), .src_ready(src_ready),
        .src_data(src_data),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_valid(dst_valid), .dst_data(dst_data));

    task automatic fail(input string message);
        begin
            $display("FAIL common: %0s: %0s", NAME, message);
            $fatal(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Source: values carry the reset epoch and a sequence number
    // ------------------------------------------------------------------------
    reg  [7:0]          epoch = 8'd0;
    reg  [7:0]          src_epoch = 8'd0, dst_epoch = 8'd0;
    reg  [SEQ_BITS-1:0] src_seq = 0, dst_seq = 0;
    reg  [SEQ_BITS-1:0] src_next, dst_expect;
    integer             send_percent = 50;
    integer             sent = 0, received = 0;
    wire                any_reset = !src_rst_n || !dst_rst_n;

    always @(posedge src_clk) begin
        if (any_reset && src_ready !== 1'b0)
            fail("src_ready high while a side is in reset");
        if (!any_reset && (^src_ready === 1'bx))
            fail("X on src_ready");
        src_next = (src_valid && src_ready) ? src_seq + 1'b1 : src_seq;
        if (src_epoch != epoch) begin
            src_epoch <= epoch;
            src_next  = 0;
            sent      <= 0;
        end else if (src_valid && src_ready) begin
            sent <= sent + 1;
        end
        src_seq  <= src_next;
        src_data <= {epoch, src_next};
        if (!(src_valid && !src_ready))
            src_valid <= ($urandom % 100) < send_percent;
    end

    // ------------------------------------------------------------------------
    // Destination: every value once, in order
    // ------------------------------------------------------------------------
    always @(posedge dst_clk) begin
        if (any_reset && dst_valid !== 1'b0)
            fail("dst_valid high while a side is in reset");
        if (!any_reset && (^dst_valid === 1'bx))
            fail("X on dst_valid");
        dst_expect = dst_seq;
        if (dst_epoch != epoch) begin
            dst_epoch <= epoch;
            dst_expect = 0;
            received  <= 0;
        end
        if (dst_valid) begin
            if (dst_data !== {epoch, dst_expect})
                fail($sformatf("received %h, expected %h (epoch %0d, value %0d)", dst_data,
                               {epoch, dst_expect}, epoch, dst_expect));
            dst_expect = dst_expect + 1;
            received   <= (dst_epoch != epoch) ? 1 : received + 1;
        end
        dst_seq <= dst_expect;
    end

    // ------------------------------------------------------------------------
    // Resets of either side, at any time
    // ------------------------------------------------------------------------
    integer lost = 0;

    task automatic reset_sides(input integer sides, input real hold);
        begin
            if (sides[0])
                src_rst_n = 1'b0;
            if (sides[1])
                dst_rst_n = 1'b0;
            lost  = lost + (sent - received);
            epoch = epoch + 1;
            #(hold);
            if (sides[0])
                src_rst_n = 1'b1;
            if (sides[1])
                dst_rst_n = 1'b1;
        end
    endtask

    integer n, total;
    initial begin
        done = 1'b0;
        total = 0;
        #0.5;
        reset_sides(3, 40.0);
        for (n = 0; n < RESETS; n = n + 1) begin
            send_percent = 10 + $urandom % 91;
            #((TRANSFERS / RESETS) * 8.0 * (SRC_HALF + DST_HALF) * ($urandom % 1000) / 1000.0);
            total = total + sent;
            reset_sides(1 + $urandom % 3, 1.0 + ($urandom % 200000) / 1000.0);
        end

        // drain
        send_percent = 100;
        #(4000 * (SRC_HALF + DST_HALF));
        send_percent = 0;
        #(100 * (SRC_HALF + DST_HALF));
        if (received != sent || sent == 0)
            fail($sformatf("%0d values accepted after the last reset, %0d delivered", sent, received));
        total = total + sent;
        $display("common: %0s: %0d values through %0d resets, %0d dropped by resets", NAME, total,
                 RESETS + 1, lost);
        done = 1'b1;
    end

endmodule
