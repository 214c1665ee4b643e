// ============================================================================
// reset_sync.v : asynchronous assert, synchronous release reset
// ============================================================================
module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            chain <= {STAGES{1'b0}};
        else
            chain <= {chain[STAGES-2:0], 1'b1};
    end

    assign rst_n = chain[STAGES-1];

endmodule
