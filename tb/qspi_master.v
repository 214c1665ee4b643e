// ============================================================================
// qspi_master.v : management port host, QSPI mode 0 frames
// ============================================================================
`timescale 1ns/1ps

module qspi_master (
    // Request from the scenario, started by toggling start
    input  wire        start,
    input  wire [1:0]  kind,
    input  wire [15:0] address,
    input  wire [31:0] write_data,
    input  wire [7:0]  cut_nibbles,
    output reg         done,
    output reg  [31:0] read_data,
    output reg         read_unknown,

    output reg         qspi_sck,
    output reg         qspi_cs_n,
    inout  wire [3:0]  qspi_io
);

    localparam KIND_WRITE = 2'd0;
    localparam KIND_READ  = 2'd1;
    localparam KIND_CUT   = 2'd2;

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h0B;
    localparam       DUMMY_CLOCKS  = 8;

    real    half_period;
    integer period_ps;

    reg [3:0] io_out;
    reg       io_enable;

    assign qspi_io = io_enable ? io_out : 4'bzzzz;

    initial begin
        half_period = 10.0;
        if ($value$plusargs("qspi_sck_ps=%d", period_ps))
            half_period = period_ps / 2000.0;
        qspi_sck     = 1'b0;
        qspi_cs_n    = 1'b1;
        io_out       = 4'h0;
        io_enable    = 1'b0;
        done         = 1'b0;
        read_data    = 32'd0;
        read_unknown = 1'b0;
    end

    // One SCK cycle: the host's nibble is set up half a cycle ahead of the
    // rising edge, and read data is taken just before that edge, which is a
    // full cycle after the target launched it.
    task clock_out;
        input [3:0] nibble;
        input       drive;
        begin
            io_out    = nibble;
            io_enable = drive;
            #(half_period);
            qspi_sck = 1'b1;
            #(half_period);
            qspi_sck = 1'b0;
        end
    endtask

    task clock_in;
        output [3:0] nibble;
        begin
            io_enable = 1'b0;
            #(half_period);
            nibble   = qspi_io;
            qspi_sck = 1'b1;
            #(half_period);
            qspi_sck = 1'b0;
        end
    endtask

    integer   index;
    integer   data_nibbles;
    reg [7:0] command;
    reg [3:0] nibble;

    // A frame starts on each toggle of start; the copy keeps Verilator's
    // wake-up at time 0 from sending one
    reg start_seen;

    initial start_seen = 1'b0;

    always @(start) if (start != start_seen) begin
        start_seen   = start;
        command      = (kind == KIND_READ) ? COMMAND_READ : COMMAND_WRITE;
        data_nibbles = (kind == KIND_CUT) ? cut_nibbles : 8;
        read_unknown = 1'b0;

        qspi_cs_n = 1'b0;
        for (index = 1; index >= 0; index = index - 1)
            clock_out(command[4 * index +: 4], 1'b1);
        for (index = 3; index >= 0; index = index - 1)
            clock_out(address[4 * index +: 4], 1'b1);

        if (kind == KIND_READ) begin
            for (index = 0; index < DUMMY_CLOCKS; index = index + 1)
                clock_out(4'h0, 1'b0);
            for (index = 7; index >= 0; index = index - 1) begin
                clock_in(nibble);
                if ((^nibble) === 1'bx)
                    read_unknown = 1'b1;
                read_data[4 * index +: 4] = nibble;
            end
        end else begin
            for (index = 7; index > 7 - data_nibbles; index = index - 1)
                clock_out(write_data[4 * index +: 4], 1'b1);
        end

        #(half_period);
        io_enable = 1'b0;
        qspi_cs_n = 1'b1;
        #(4.0 * half_period);
        done = start;
    end

endmodule
