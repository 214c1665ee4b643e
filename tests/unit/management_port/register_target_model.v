// ============================================================================
// register_target_model.v : register bus target with random answer latency
// ============================================================================
`timescale 1ns/1ps

module register_target_model #(
    parameter NAME = "target"
) (
    input  wire        clk,
    input  wire        arst_n,
    input  wire [3:0]  min_latency,
    input  wire [3:0]  max_latency,
    input  wire        valid,
    input  wire        write,
    input  wire [15:0] addr,
    input  wire [31:0] wdata,
    output reg         ack,
    output reg  [31:0] rdata,

    output reg  [31:0] requests,
    output reg         last_write,
    output reg  [15:0] last_addr,
    output reg  [31:0] last_wdata
);

    reg [31:0] registers [0:255];
    reg        pending;
    reg [3:0]  countdown;
    reg [15:0] pending_addr;
    reg [3:0]  latency;
    integer    i;

    initial begin
        for (i = 0; i < 256; i = i + 1)
            registers[i] = {$urandom} | 32'h0004_0000;
        requests = 0;
        pending  = 1'b0;
        ack      = 1'b0;
    end

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            pending <= 1'b0;
            ack     <= 1'b0;
            rdata   <= {$urandom};
        end else begin
            ack   <= 1'b0;
            rdata <= {$urandom};
            if ((^valid === 1'bx)) begin
                $display("FAIL management_port: X on %0s valid", NAME);
                $fatal(1);
            end
            if (valid) begin
                if (pending) begin
                    $display("FAIL management_port: %0s request at %h while %h is unanswered", NAME, addr, pending_addr);
                    $fatal(1);
                end
                requests   <= requests + 1;
                last_write <= write;
                last_addr  <= addr;
                last_wdata <= wdata;
                latency     = min_latency + ($urandom % (max_latency - min_latency + 1));

                // ack in cycle c + latency
                if (latency == 1) begin
                    ack   <= 1'b1;
                    rdata <= registers[addr[9:2]];
                end else begin
                    pending      <= 1'b1;
                    pending_addr <= addr;
                    countdown    <= latency - 1;
                end
                if (write)
                    registers[addr[9:2]] <= wdata;
            end else if (pending) begin
                if (countdown == 4'd1) begin
                    pending <= 1'b0;
                    ack     <= 1'b1;
                    rdata   <= registers[pending_addr[9:2]];
                end
                countdown <= countdown - 1;
            end
        end
    end

endmodule
