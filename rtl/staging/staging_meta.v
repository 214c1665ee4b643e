// ============================================================================
// staging_meta.v : staging metadata RAM, 128 x 144
// ============================================================================
module staging_meta (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [6:0]   write_row,
    input  wire [143:0] write_code,
    input  wire         read_enable,
    input  wire [6:0]   read_row,
    output reg  [143:0] read_code
);

    (* no_rw_check *)
    reg [143:0] ram [0:127];

    always @(posedge clk) begin
        if (write_enable)
            ram[write_row] <= write_code;
    end

    always @(posedge clk) begin
        if (read_enable)
            read_code <= ram[read_row];
    end

endmodule
