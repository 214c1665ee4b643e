// ============================================================================
// common_tb.v : clock-crossing library on unrelated clocks
// ============================================================================
`timescale 1ns/1ps

module common_tb;

    wire [3:0] done;

    // FIFOs, both directions
    async_fifo_bench #(.NAME("async_fifo 32x16, 150 to 90 MHz"), .WIDTH(32), .ADDR_BITS(4),
                       .WR_HALF(3.333), .RD_HALF(5.555)) u_fifo_wide (.done(done[0]));
    async_fifo_bench #(.NAME("async_fifo 16x4, 90 to 150 MHz"), .WIDTH(16), .ADDR_BITS(2),
                       .WR_HALF(5.555), .RD_HALF(3.333)) u_fifo_small (.done(done[1]));

    // handshakes, both directions
    bus_handshake_bench #(.NAME("bus_handshake 32, 50 to 90 MHz"), .WIDTH(32),
                          .SRC_HALF(10.0), .DST_HALF(5.555)) u_handshake_wide (.done(done[2]));
    bus_handshake_bench #(.NAME("bus_handshake 12, 150 to 50 MHz"), .WIDTH(12),
                          .SRC_HALF(3.333), .DST_HALF(10.0)) u_handshake_narrow (.done(done[3]));

    initial begin
        wait (done == 4'hF);
        $display("PASS common");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL common: benches did not finish, done %b", done);
        $fatal(1);
    end

endmodule
