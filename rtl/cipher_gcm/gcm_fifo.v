// ============================================================================
// gcm_fifo.v : distributed-RAM FIFO with asynchronous head
// ============================================================================

module gcm_fifo #(
    parameter WIDTH           = 128,
    parameter ADDR_BITS       = 4,
    parameter REGISTERED_PUSH = 0
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             full,

    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             head_valid
);

    localparam DEPTH = 1 << ADDR_BITS;

    (* ram_style = "distributed" *)
    reg [WIDTH-1:0]     memory [0:DEPTH-1];
    reg [ADDR_BITS-1:0] write_pointer;
    reg [ADDR_BITS-1:0] read_pointer;
    reg [ADDR_BITS:0]   stored;
    reg                 stored_any;
    reg [ADDR_BITS:0]   level;
    wire                write;
    wire [WIDTH-1:0]    write_data;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // A registered push keeps the port handshake off the RAM write enables.
    // The level counts the word in the register, so full stays exact.

    generate
        if (REGISTERED_PUSH) begin : g_registered
            reg             push_q;
            reg [WIDTH-1:0] push_data_q;

            always @(posedge clk) begin
                if (!rst_n)
                    push_q <= 1'b0;
                else
                    push_q <= push;
                push_data_q <= push_data;
            end

            assign write      = push_q;
            assign write_data = push_data_q;
        end else begin : g_direct
            assign write      = push;
            assign write_data = push_data;
        end
    endgenerate

    always @(posedge clk) begin
        if (write)
            memory[write_pointer] <= write_data;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    wire take = pop && stored_any;

    assign head       = memory[read_pointer];
    assign head_valid = stored_any;
    assign full       = (level == DEPTH);

    // The counters select precomputed steps to keep push and pop off the
    // carry chains.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {ADDR_BITS{1'b0}};
            read_pointer  <= {ADDR_BITS{1'b0}};
            stored        <= {(ADDR_BITS+1){1'b0}};
            stored_any    <= 1'b0;
            level         <= {(ADDR_BITS+1){1'b0}};
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            if (take)
                read_pointer <= read_pointer + 1'b1;

            case ({write, take})
                2'b10: begin
                    stored     <= stored + 1'b1;
                    stored_any <= 1'b1;
                end
                2'b01: begin
                    stored     <= stored - 1'b1;
                    stored_any <= (stored != 1);
                end
                default: ;
            endcase

            case ({push, take})
                2'b10:   level <= level + 1'b1;
                2'b01:   level <= level - 1'b1;
                default: ;
            endcase
        end
    end

endmodule
