// ============================================================================
// bus_handshake.v : multi-bit value crossing by request and acknowledge
// ============================================================================
// The source loads a new value only when the previous one has been
// acknowledged, so the destination always samples a stable bus. A reset of
// either side resets both, so no half-finished transfer survives it.
module bus_handshake #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    wire src_rst_local_n;
    wire dst_rst_local_n;

    reset_sync u_src_rst (.clk(src_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(src_rst_local_n));
    reset_sync u_dst_rst (.clk(dst_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(dst_rst_local_n));

    reg             req_toggle;
    reg [WIDTH-1:0] hold;
    wire            ack_toggle_sync;

    assign src_ready = src_rst_local_n && (req_toggle == ack_toggle_sync);

    always @(posedge src_clk or negedge src_rst_local_n) begin
        if (!src_rst_local_n) begin
            req_toggle <= 1'b0;
            hold       <= {WIDTH{1'b0}};
        end else if (src_valid && src_ready) begin
            req_toggle <= ~req_toggle;
            hold       <= src_data;
        end
    end

    wire req_toggle_sync;
    reg  ack_toggle;

    sync_bit u_req_sync (.clk(dst_clk), .rst_n(dst_rst_local_n), .d(req_toggle), .q(req_toggle_sync));
    sync_bit u_ack_sync (.clk(src_clk), .rst_n(src_rst_local_n), .d(ack_toggle), .q(ack_toggle_sync));

    always @(posedge dst_clk or negedge dst_rst_local_n) begin
        if (!dst_rst_local_n) begin
            ack_toggle <= 1'b0;
            dst_valid  <= 1'b0;
            dst_data   <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (req_toggle_sync != ack_toggle) begin
                ack_toggle <= req_toggle_sync;
                dst_valid  <= 1'b1;
                dst_data   <= hold;
            end
        end
    end

endmodule
