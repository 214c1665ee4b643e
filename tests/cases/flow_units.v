// ============================================================================
// flow_units.v : two shell units and a cipher for the floorplan tests
// ============================================================================
module flow_units #(
    parameter CRYPT_DEPTH = 48,
    parameter RIGHT_DEPTH = 24
) (
    input  wire       clk,
    input  wire [7:0] data_in,
    output wire [7:0] data_out
);

    wire [7:0] left_out;
    wire [7:0] crypt_out;

    // Glue logic straight into the right unit's input register, so the packer
    // pairs a glue LUT with a right flip-flop.
    wire [7:0] right_in = crypt_out ^ data_in;

    flow_unit_chain #(.DEPTH(24)) u_left  (.clk(clk), .data_in(data_in),   .data_out(left_out));
    flow_unit_chain #(.DEPTH(CRYPT_DEPTH)) u_crypt (.clk(clk), .data_in(left_out),  .data_out(crypt_out));
    flow_unit_chain #(.DEPTH(RIGHT_DEPTH), .CAPTURE(1)) u_right (.clk(clk), .data_in(right_in), .data_out(data_out));

endmodule

module flow_unit_chain #(
    parameter DEPTH   = 8,
    parameter CAPTURE = 0
) (
    input  wire       clk,
    input  wire [7:0] data_in,
    output wire [7:0] data_out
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

    assign data_out = stage[DEPTH-1];

endmodule
