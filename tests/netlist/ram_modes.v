// ============================================================================
// ram_modes.v : block RAM modes of the netlist, as inferred memories
// ============================================================================
`timescale 1ns/1ps

module ram_modes (
    input  wire        clk_write,
    input  wire        clk_read,
    input  wire        read_reset,
    input  wire        read_enable,
    input  wire        write_enable,
    input  wire [3:0]  byte_enable,
    input  wire [10:0] write_address,
    input  wire [10:0] read_address,
    input  wire [35:0] write_data,
    output reg  [8:0]  narrow_same,
    output reg  [8:0]  narrow_read,
    output reg  [17:0] half_same,
    output reg  [17:0] half_read,
    output reg  [35:0] wide_read,
    output reg  [35:0] wide_reset_read
);

    // 9 bits, read before write on the write port, read port with enable
    reg [8:0] narrow [0:2047];

    always @(posedge clk_write) begin
        if (write_enable)
            narrow[write_address] <= write_data[8:0];
        narrow_same <= narrow[write_address];
    end

    always @(posedge clk_read)
        if (read_enable)
            narrow_read <= narrow[read_address];

    // 18 bits with byte enables
    reg [17:0] half [0:1023];

    always @(posedge clk_write) begin
        if (write_enable && byte_enable[0])
            half[write_address[9:0]][8:0] <= write_data[8:0];
        if (write_enable && byte_enable[1])
            half[write_address[9:0]][17:9] <= write_data[17:9];
        half_same <= half[write_address[9:0]];
    end

    always @(posedge clk_read)
        half_read <= half[read_address[9:0]];

    // 36 bits, one write port and one read port
    reg [35:0] wide [0:511];

    always @(posedge clk_write)
        if (write_enable) begin
            if (byte_enable[0]) wide[write_address[8:0]][8:0]   <= write_data[8:0];
            if (byte_enable[1]) wide[write_address[8:0]][17:9]  <= write_data[17:9];
            if (byte_enable[2]) wide[write_address[8:0]][26:18] <= write_data[26:18];
            if (byte_enable[3]) wide[write_address[8:0]][35:27] <= write_data[35:27];
        end

    always @(posedge clk_read)
        wide_read <= wide[read_address[8:0]];

    // 36 bits with a synchronous reset of the read register
    reg [35:0] wide_reset [0:511];

    always @(posedge clk_write)
        if (write_enable)
            wide_reset[write_address[8:0]] <= write_data;

    always @(posedge clk_read)
        if (read_reset)
            wide_reset_read <= 36'd0;
        else
            wide_reset_read <= wide_reset[read_address[8:0]];

endmodule
