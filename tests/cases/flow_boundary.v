// ============================================================================
// flow_boundary.v : boundary check cases
// ============================================================================

module flow_boundary (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] data_in,
    input  wire       select,
    output reg  [7:0] registered,
    output wire       gated,
    output wire       through,
    output wire       deep
);

    reg [7:0] state;

    always @(posedge clk) begin
        registered <= data_in;
        state      <= data_in ^ state;
    end

    assign gated   = rst_n && state[0];
    assign through = select ? data_in[0] : state[1];

    // parity of eight bits and a compare, three levels deep
    assign deep = (^state) ^ (state == registered);

endmodule
