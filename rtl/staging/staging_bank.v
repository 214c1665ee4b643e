// ============================================================================
// staging_bank.v : staging data bank, 512 x 144
// ============================================================================
module staging_bank (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [8:0]   write_row,
    input  wire [143:0] write_code,
    input  wire         read_enable,
    input  wire [8:0]   read_row,
    output reg  [143:0] read_code
);

    // The write stage keeps reads and writes of one row apart, so no
    // collision logic is needed.
    (* no_rw_check *)
    reg [143:0] ram [0:511];

    always @(posedge clk) begin
        if (write_enable)
            ram[write_row] <= write_code;
    end

    always @(posedge clk) begin
        if (!read_enable)
            read_code <= 144'd0;
        else
            read_code <= ram[read_row];
    end

endmodule
