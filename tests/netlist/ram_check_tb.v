// ============================================================================
// ram_check_tb.v : DP16KD model against inferred memories
// ============================================================================
`timescale 1ns/1ps

module ram_check_tb;

    reg clk_write = 1'b0;
    reg clk_read  = 1'b0;

    always #5.0 clk_write = ~clk_write;
    always #3.5 clk_read  = ~clk_read;

    reg        read_reset    = 1'b0;
    reg        read_enable   = 1'b0;
    reg        write_enable  = 1'b0;
    reg [3:0]  byte_enable   = 4'd0;
    reg [10:0] write_address = 11'd0;
    reg [10:0] read_address  = 11'd0;
    reg [35:0] write_data    = 36'd0;

    wire [8:0]  narrow_same [0:1];
    wire [8:0]  narrow_read [0:1];
    wire [17:0] half_same [0:1];
    wire [17:0] half_read [0:1];
    wire [35:0] wide_read [0:1];
    wire [35:0] wide_reset_read [0:1];

    ram_modes u_rtl (
        .clk_write(clk_write), .clk_read(clk_read), .read_reset(read_reset),
        .read_enable(read_enable), .write_enable(write_enable), .byte_enable(byte_enable), .write_address(write_address),
        .read_address(read_address), .write_data(write_data),
        .narrow_same(narrow_same[0]), .narrow_read(narrow_read[0]), .half_same(half_same[0]),
        .half_read(half_read[0]), .wide_read(wide_read[0]), .wide_reset_read(wide_reset_read[0]));

    ram_modes_netlist u_netlist (
        .clk_write(clk_write), .clk_read(clk_read), .read_reset(read_reset),
        .read_enable(read_enable), .write_enable(write_enable), .byte_enable(byte_enable), .write_address(write_address),
        .read_address(read_address), .write_data(write_data),
        .narrow_same(narrow_same[1]), .narrow_read(narrow_read[1]), .half_same(half_same[1]),
        .half_read(half_read[1]), .wide_read(wide_read[1]), .wide_reset_read(wide_reset_read[1]));

    // Random traffic on a few addresses, so reads often meet earlier writes
    integer seed = 32'h0D16_0001;

    always @(negedge clk_write) begin
        write_enable  <= $random(seed) % 4 != 0;
        byte_enable   <= $random(seed);
        write_address <= {$random(seed)} % 12;
        write_data    <= {$random(seed), $random(seed)};
    end

    always @(negedge clk_read) begin
        read_reset   <= {$random(seed)} % 16 == 0;
        read_enable  <= $random(seed) % 3 != 0;
        read_address <= {$random(seed)} % 12;
    end

    // Compare between edges
    integer compares   = 0;
    integer mismatches = 0;
    integer loaded     = 0;

    always #1.0 begin
        compares = compares + 1;
        if (wide_read[0] != 36'd0 && narrow_read[0] != 9'd0)
            loaded = loaded + 1;
        if (narrow_same[0] != narrow_same[1] || narrow_read[0] != narrow_read[1] ||
            half_same[0] != half_same[1] || half_read[0] != half_read[1] ||
            wide_read[0] != wide_read[1] || wide_reset_read[0] != wide_reset_read[1]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 5)
                $display("%0t ns mismatch: %h %h | %h %h | %h %h | %h %h | %h %h | %h %h", $time,
                         narrow_same[0], narrow_same[1], narrow_read[0], narrow_read[1],
                         half_same[0], half_same[1], half_read[0], half_read[1],
                         wide_read[0], wide_read[1], wide_reset_read[0], wide_reset_read[1]);
        end
    end

    initial begin
        #200000;
        if (mismatches != 0 || loaded == 0)
            $fatal(1, "FAIL: %0d mismatches in %0d compares, %0d with data", mismatches, compares, loaded);
        $display("PASS: %0d compares, %0d with data, no mismatch", compares, loaded);
        $finish;
    end

endmodule
