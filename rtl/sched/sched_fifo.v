// ============================================================================
// sched_fifo.v : single-clock first-word-fall-through FIFO
// ============================================================================
module sched_fifo #(
    parameter WIDTH     = 32,
    parameter ADDR_BITS = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 flush,

    input  wire                 push,
    input  wire [WIDTH-1:0]     push_data,
    output wire                 full,

    input  wire                 pop,
    output wire [WIDTH-1:0]     head,
    output wire                 empty,
    output reg  [ADDR_BITS:0]   count
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg [WIDTH-1:0]     memory [0:DEPTH-1];
    reg [ADDR_BITS-1:0] write_pointer;
    reg [ADDR_BITS-1:0] read_pointer;

    assign full  = (count == DEPTH);
    assign empty = (count == 0);
    assign head  = memory[read_pointer];

    wire do_push = push && !full;
    wire do_pop  = pop && !empty;

    always @(posedge clk) begin
        if (do_push)
            memory[write_pointer] <= push_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {ADDR_BITS{1'b0}};
            read_pointer  <= {ADDR_BITS{1'b0}};
            count         <= {(ADDR_BITS+1){1'b0}};
        end else if (flush) begin
            write_pointer <= {ADDR_BITS{1'b0}};
            read_pointer  <= {ADDR_BITS{1'b0}};
            count         <= {(ADDR_BITS+1){1'b0}};
        end else begin
            if (do_push)
                write_pointer <= write_pointer + 1'b1;
            if (do_pop)
                read_pointer <= read_pointer + 1'b1;
            count <= count + {{ADDR_BITS{1'b0}}, do_push} - {{ADDR_BITS{1'b0}}, do_pop};
        end
    end

endmodule
