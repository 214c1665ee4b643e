// ============================================================================
// qspi_target.v : QSPI frame decoder in the SCK domain
// ============================================================================
// The frame state is cleared asynchronously while CS_N is high, because SCK
// does not run between frames. Only the request registers and the frame
// toggle outlive a frame. The request registers stay stable from their
// toggle until the core returns it as taken. The read answer crosses without
// a synchronizer: the core has settled it before the launch edge.

module qspi_target #(
    parameter DUMMY_CLOCKS = 8
) (
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire        qspi_io_oe,

    input  wire        arst_qspi_n,
    input  wire        arst_core_n,

    output reg         request_toggle,
    output reg         request_write,
    output reg  [15:0] request_addr,
    output reg  [31:0] request_wdata,
    input  wire        taken_toggle,
    input  wire [31:0] response_data,

    output reg         frame_toggle,
    output reg         frame_is_write
);

    localparam [7:0] CMD_WRITE = 8'h02;
    localparam [7:0] CMD_READ  = 8'h0B;

    localparam [5:0] EDGE_LAST   = 6'd63;
    localparam [5:0] EDGE_FRAME  = 6'd2;
    localparam [5:0] EDGE_READ   = 6'd6;
    localparam [5:0] EDGE_WRITE  = 6'd14;
    localparam [5:0] EDGE_LAUNCH = EDGE_READ + DUMMY_CLOCKS;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Both release on edge 3 of the first frame after a reset, and the
    // request registers are first used on edge 6.
    wire rst_frame_n;
    wire rst_link_n;

    reset_sync u_reset_frame (.clk(qspi_sck), .arst_n(arst_qspi_n), .rst_n(rst_frame_n));
    reset_sync u_reset_link  (.clk(qspi_sck), .arst_n(arst_qspi_n & arst_core_n), .rst_n(rst_link_n));

    wire taken_sync;

    sync_bit u_taken_sync (.clk(qspi_sck), .rst_n(rst_link_n), .d(taken_toggle), .q(taken_sync));

    wire link_idle = rst_link_n && (taken_sync == request_toggle);

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    reg  [5:0]  edge_count;
    reg  [7:0]  command;
    reg  [15:0] address;
    reg  [27:0] data;
    reg  [31:0] out_shift;
    reg         out_enable;
    reg         read_sent;

    wire [5:0]  this_edge = edge_count + 6'd1;
    wire [15:0] full_addr = {address[11:0], qspi_io_in};
    wire [31:0] full_data = {data[27:0], qspi_io_in};
    wire        is_write  = (command == CMD_WRITE);
    wire        is_read   = (command == CMD_READ);

    wire send_read  = is_read  && (this_edge == EDGE_READ)  && link_idle;
    wire send_write = is_write && (this_edge == EDGE_WRITE) && link_idle;

    always @(posedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            edge_count  <= 6'd0;
            command     <= 8'd0;
            address     <= 16'd0;
            data        <= 28'd0;
            out_shift   <= 32'd0;
            out_enable  <= 1'b0;
            read_sent <= 1'b0;
        end else begin
            if (this_edge != EDGE_LAST)
                edge_count <= this_edge;

            if (this_edge <= 6'd2)
                command <= {command[3:0], qspi_io_in};
            else if (this_edge <= EDGE_READ)
                address <= full_addr;
            else if (this_edge <= EDGE_WRITE)
                data <= full_data[27:0];

            if (send_read)
                read_sent <= 1'b1;

            // The first nibble leaves on the last dummy edge, one full SCK
            // cycle ahead of the host's sampling edge. A read that could not
            // be sent reads as all ones, like the answer register in reset.
            if (is_read && this_edge == EDGE_LAUNCH) begin
                out_shift  <= read_sent ? response_data : 32'hFFFF_FFFF;
                out_enable <= 1'b1;
            end else if (out_enable) begin
                out_shift <= {out_shift[27:0], 4'd0};
            end
        end
    end

    assign qspi_io_out = out_shift[31:28];
    assign qspi_io_oe  = out_enable && rst_frame_n;

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------
    always @(posedge qspi_sck or negedge rst_link_n) begin
        if (!rst_link_n) begin
            request_toggle <= 1'b0;
            request_write  <= 1'b0;
            request_addr   <= 16'd0;
            request_wdata  <= 32'd0;
        end else if (send_read || send_write) begin
            request_toggle <= !request_toggle;
            request_write  <= send_write;
            request_addr   <= send_write ? address : full_addr;
            request_wdata  <= send_write ? full_data : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame toggle
    // ------------------------------------------------------------------------
    // The toggle resets from arst_qspi_n without a synchronizer, so that it
    // can move on edge 2 of the first frame after a reset and a write cut in
    // that frame is reported. SCK is idle between frames and the toggle moves
    // only on edge 2, so a release can meet that edge only in a frame begun
    // during the reset, and either outcome is then allowed.
    always @(posedge qspi_sck or negedge arst_qspi_n) begin
        if (!arst_qspi_n) begin
            frame_toggle   <= 1'b0;
            frame_is_write <= 1'b0;
        end else if (this_edge == EDGE_FRAME) begin
            frame_toggle   <= !frame_toggle;
            frame_is_write <= ({command[3:0], qspi_io_in} == CMD_WRITE);
        end
    end

endmodule
