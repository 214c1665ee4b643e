// ============================================================================
// flow_tiny.v : two-clock design for the flow script tests
// ============================================================================
module flow_tiny (
    input  wire       clk_fast,
    input  wire       clk_slow,
    input  wire       data_in,
    output wire [3:0] data_out
);

    reg [127:0] shift;
    reg [7:0]   count;
    reg [1:0]   sync;

    always @(posedge clk_fast) begin
        shift <= {shift[126:0], data_in};
        count <= count + {7'd0, shift[127]};
    end

    always @(posedge clk_slow)
        sync <= {sync[0], count[7]};

    assign data_out = {sync[1], count[2:0]};

endmodule
