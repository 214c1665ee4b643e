// ============================================================================
// flow_units.v : two shell units and a cipher for the floorplan tests
// ============================================================================
module flow_units #(
    parameter CRYPT_DEPTH = 48,
    parameter RIGHT_DEPTH = 24,
    parameter GLUE_OUTPUT = 0
) (
    input  wire       clk,
    input  wire [7:0] data_in,
    output wire [7:0] data_out
);

    wire [7:0] left_out;
    wire [7:0] crypt_out;
    wire [7:0] right_out;
    wire [7:0] right_mixed;
    reg  [7:0] glue_out;

    // Glue logic straight into the right unit's input register, so the packer
    // pairs a glue LUT with a right flip-flop.
    wire [7:0] right_in = crypt_out ^ data_in;

    flow_unit_chain #(.DEPTH(24)) u_left  (.clk(clk), .data_in(data_in),   .data_out(left_out));
    flow_unit_chain #(.DEPTH(CRYPT_DEPTH)) u_crypt (.clk(clk), .data_in(left_out),  .data_out(crypt_out));
    flow_unit_chain #(.DEPTH(RIGHT_DEPTH), .CAPTURE(1), .MIXED(GLUE_OUTPUT)) u_right (
        .clk(clk), .data_in(right_in), .data_out(right_out), .mixed_out(right_mixed));

    // Glue register fed by right logic, which the packer pairs with a right LUT
    always @(posedge clk)
        glue_out <= right_mixed;

    assign data_out = GLUE_OUTPUT ? glue_out : right_out;

endmodule

module flow_unit_chain #(
    parameter DEPTH   = 8,
    parameter CAPTURE = 0,
    parameter MIXED   = 0
) (
    input  wire       clk,
    input  wire [7:0] data_in,
    output wire [7:0] data_out,
    output wire [7:0] mixed_out
);

    reg [7:0] stage [0:DEPTH-1];
    reg [7:0] captured;
    wire [7:0] source = CAPTURE ? captured : data_in;
    integer index;

    always @(posedge clk)
        captured <= data_in;

    always @(posedge clk) begin
        stage[0] <= source ^ {stage[DEPTH-1][6:0], stage[DEPTH-1][7]};
        for (index = 1; index < DEPTH; index = index + 1)
            stage[index] <= stage[index - 1] + {stage[index - 1][3:0], stage[index - 1][7:4]};
    end

    assign data_out  = stage[DEPTH-1];
    assign mixed_out = MIXED ? stage[DEPTH-1] ^ stage[DEPTH-2] : 8'd0;

endmodule
