// ============================================================================
// async_fifo.v : dual-clock FIFO with Gray-coded pointers
// ============================================================================
// A reset of either side flushes the whole FIFO and holds both sides until
// both have left reset, so neither half keeps words the other has forgotten.

module async_fifo #(
    parameter WIDTH = 32,
    parameter ADDR_BITS = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire [ADDR_BITS:0] wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output wire [ADDR_BITS:0] rd_level
);

    localparam DEPTH = 1 << ADDR_BITS;

    // reset of either side
    wire wr_local_n;
    wire rd_local_n;

    reset_sync u_wr_rst (.clk(wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(wr_local_n));
    reset_sync u_rd_rst (.clk(rd_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(rd_local_n));

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    reg [ADDR_BITS:0] wr_gray;
    reg [ADDR_BITS:0] rd_gray;

    // write side
    reg  [ADDR_BITS:0] wr_bin;
    wire [ADDR_BITS:0] rd_gray_sync;
    wire [ADDR_BITS:0] wr_bin_next  = wr_bin + 1'b1;
    wire [ADDR_BITS:0] rd_bin_at_wr = gray_to_bin(rd_gray_sync);

    assign wr_level = wr_bin - rd_bin_at_wr;
    assign wr_full  = !wr_local_n || (wr_level == DEPTH);

    always @(posedge wr_clk) begin
        if (wr_en && !wr_full)
            mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or negedge wr_local_n) begin
        if (!wr_local_n) begin
            wr_bin  <= {(ADDR_BITS+1){1'b0}};
            wr_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (wr_en && !wr_full) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    sync_bit #(.WIDTH(ADDR_BITS+1)) u_rd_to_wr (
        .clk(wr_clk), .rst_n(wr_local_n), .d(rd_gray), .q(rd_gray_sync));

    // read side
    reg  [ADDR_BITS:0] rd_bin;
    wire [ADDR_BITS:0] wr_gray_sync;
    wire [ADDR_BITS:0] rd_bin_next  = rd_bin + 1'b1;
    wire [ADDR_BITS:0] wr_bin_at_rd = gray_to_bin(wr_gray_sync);

    assign rd_level = wr_bin_at_rd - rd_bin;
    assign rd_empty = !rd_local_n || (rd_level == 0);
    assign rd_data  = mem[rd_bin[ADDR_BITS-1:0]];

    always @(posedge rd_clk or negedge rd_local_n) begin
        if (!rd_local_n) begin
            rd_bin  <= {(ADDR_BITS+1){1'b0}};
            rd_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (rd_en && !rd_empty) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    sync_bit #(.WIDTH(ADDR_BITS+1)) u_wr_to_rd (
        .clk(rd_clk), .rst_n(rd_local_n), .d(wr_gray), .q(wr_gray_sync));

    function [ADDR_BITS:0] gray_to_bin;
        input [ADDR_BITS:0] gray;
        integer k;
        begin
            gray_to_bin[ADDR_BITS] = gray[ADDR_BITS];
            for (k = ADDR_BITS - 1; k >= 0; k = k - 1)
                gray_to_bin[k] = gray_to_bin[k+1] ^ gray[k];
        end
    endfunction

endmodule
