// ============================================================================
// ooc_fold.v : registered XOR fold of unit outputs to one pin
// ============================================================================
// Every stage is registered, so the fold adds no path longer than one LUT.

module ooc_fold #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire             out
);

    localparam WIDTH1 = (WIDTH  + 3) / 4;
    localparam WIDTH2 = (WIDTH1 + 3) / 4;
    localparam WIDTH3 = (WIDTH2 + 3) / 4;
    localparam WIDTH4 = (WIDTH3 + 3) / 4;
    localparam WIDTH5 = (WIDTH4 + 3) / 4;

    reg [4*WIDTH1-1:0] stage0;
    reg [4*WIDTH2-1:0] stage1;
    reg [4*WIDTH3-1:0] stage2;
    reg [4*WIDTH4-1:0] stage3;
    reg [4*WIDTH5-1:0] stage4;
    reg                stage5;

    integer k;

    always @(posedge clk) begin
        stage0 <= {{(4*WIDTH1-WIDTH){1'b0}}, in};
        stage1 <= {(4*WIDTH2){1'b0}};
        stage2 <= {(4*WIDTH3){1'b0}};
        stage3 <= {(4*WIDTH4){1'b0}};
        stage4 <= {(4*WIDTH5){1'b0}};
        for (k = 0; k < WIDTH1; k = k + 1) stage1[k] <= ^stage0[4*k +: 4];
        for (k = 0; k < WIDTH2; k = k + 1) stage2[k] <= ^stage1[4*k +: 4];
        for (k = 0; k < WIDTH3; k = k + 1) stage3[k] <= ^stage2[4*k +: 4];
        for (k = 0; k < WIDTH4; k = k + 1) stage4[k] <= ^stage3[4*k +: 4];
        stage5 <= ^stage4;
    end

    assign out = stage5;

endmodule
