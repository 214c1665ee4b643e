// ============================================================================
// pulse_sync.v : single-cycle pulse crossing by toggle
// ============================================================================
module pulse_sync (
    input  wire src_clk,
    input  wire src_rst_n,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst_n,
    output wire dst_pulse
);

    reg src_toggle;

    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;
    end

    wire dst_toggle;
    reg  dst_toggle_q;

    sync_bit u_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(src_toggle), .q(dst_toggle));

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            dst_toggle_q <= 1'b0;
        else
            dst_toggle_q <= dst_toggle;
    end

    assign dst_pulse = dst_toggle ^ dst_toggle_q;

endmodule
