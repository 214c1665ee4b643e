// ============================================================================
// sync_bit.v : multi-flop synchronizer for quasi-static levels
// ============================================================================
module sync_bit #(
    parameter WIDTH  = 1,
    parameter STAGES = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] stage [0:STAGES-1];
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < STAGES; i = i + 1)
                stage[i] <= {WIDTH{RESET_VALUE}};
        end else begin
            stage[0] <= d;
            for (i = 1; i < STAGES; i = i + 1)
                stage[i] <= stage[i-1];
        end
    end

    assign q = stage[STAGES-1];

endmodule
