// ============================================================================
// async_fifo_gray.sv : formal checks on the async_fifo Gray pointers
// ============================================================================

module async_fifo_gray_checker #(
    parameter ADDR_BITS = 4
) (
    input wire                 wr_clk,
    input wire                 rd_clk,
    input wire                 wr_local_n,
    input wire                 rd_local_n,
    input wire [ADDR_BITS:0]   wr_bin,
    input wire [ADDR_BITS:0]   wr_gray,
    input wire [ADDR_BITS:0]   rd_bin,
    input wire [ADDR_BITS:0]   rd_gray,
    input wire [ADDR_BITS:0]   rd_gray_stage,
    input wire [ADDR_BITS:0]   rd_gray_sync,
    input wire [ADDR_BITS:0]   wr_gray_stage,
    input wire [ADDR_BITS:0]   wr_gray_sync,
    input wire                 wr_full,
    input wire                 rd_empty
);

    localparam [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

    function automatic [ADDR_BITS:0] binary(input [ADDR_BITS:0] gray);
        integer k;
        begin
            binary[ADDR_BITS] = gray[ADDR_BITS];
            for (k = ADDR_BITS - 1; k >= 0; k = k - 1)
                binary[k] = binary[k+1] ^ gray[k];
        end
    endfunction

    function automatic [ADDR_BITS:0] gray_of(input [ADDR_BITS:0] value);
        gray_of = value ^ (value >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Pointer values at the previous edge of each side
    // ------------------------------------------------------------------------
    reg [ADDR_BITS:0] wr_gray_before = 0;
    reg [ADDR_BITS:0] rd_gray_before = 0;
    reg               wr_running = 1'b0;
    reg               rd_running = 1'b0;

    always @(posedge wr_clk or negedge wr_local_n) begin
        if (!wr_local_n) begin
            wr_running     <= 1'b0;
            wr_gray_before <= 0;
        end else begin
            wr_running     <= 1'b1;
            wr_gray_before <= wr_gray;
        end
    end

    always @(posedge rd_clk or negedge rd_local_n) begin
        if (!rd_local_n) begin
            rd_running     <= 1'b0;
            rd_gray_before <= 0;
        end else begin
            rd_running     <= 1'b1;
            rd_gray_before <= rd_gray;
        end
    end

    wire [ADDR_BITS:0] occupancy    = wr_bin - rd_bin;
    wire [ADDR_BITS:0] rd_seen_by_wr = binary(rd_gray_sync);
    wire [ADDR_BITS:0] rd_in_flight  = binary(rd_gray_stage);
    wire [ADDR_BITS:0] wr_seen_by_rd = binary(wr_gray_sync);
    wire [ADDR_BITS:0] wr_in_flight  = binary(wr_gray_stage);

    // Each step is a pointer difference, taken modulo the pointer width
    // before the steps are added in a wider sum.
    wire [ADDR_BITS:0] rd_stage_step = rd_bin - rd_in_flight;
    wire [ADDR_BITS:0] rd_sync_step  = rd_in_flight - rd_seen_by_wr;
    wire [ADDR_BITS:0] wr_stage_step = wr_bin - wr_in_flight;
    wire [ADDR_BITS:0] wr_sync_step  = wr_in_flight - wr_seen_by_rd;
    wire [ADDR_BITS:0] unread_seen   = wr_seen_by_rd - rd_bin;

    // writer view, newest first
    wire [7:0] lag_of_writer = {3'd0, occupancy} + {3'd0, rd_stage_step} + {3'd0, rd_sync_step};

    // reader view, newest first
    wire [7:0] lag_of_reader = {3'd0, wr_stage_step} + {3'd0, wr_sync_step} + {3'd0, unread_seen};

    always @* begin
        // Gray steps and encoding
        if (wr_running)
            assert ($countones(wr_gray ^ wr_gray_before) <= 1);
        if (rd_running)
            assert ($countones(rd_gray ^ rd_gray_before) <= 1);
        assert (wr_gray == gray_of(wr_bin));
        assert (rd_gray == gray_of(rd_bin));

        // flags against occupancy
        assert (occupancy <= DEPTH);
        if (!wr_full)
            assert (occupancy < DEPTH);
        if (!rd_empty)
            assert (occupancy != 0);

        // The synchronizer stages hold recent pointers, oldest last, and their
        // steps add up without wrapping. These lemmas close the induction.
        assert (lag_of_writer <= DEPTH);
        assert (lag_of_reader <= DEPTH);
    end

    // full and not empty reached
    always @* begin
        cover (wr_local_n && rd_local_n && wr_full && occupancy == DEPTH);
        cover (wr_local_n && rd_local_n && !rd_empty && occupancy == DEPTH);
    end

endmodule

bind async_fifo async_fifo_gray_checker #(.ADDR_BITS(ADDR_BITS)) u_gray_checker (
    .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_local_n(wr_local_n), .rd_local_n(rd_local_n),
    .wr_bin(wr_bin), .wr_gray(wr_gray), .rd_bin(rd_bin), .rd_gray(rd_gray),
    .rd_gray_stage(u_rd_to_wr.stage[0]), .rd_gray_sync(rd_gray_sync),
    .wr_gray_stage(u_wr_to_rd.stage[0]), .wr_gray_sync(wr_gray_sync),
    .wr_full(wr_full), .rd_empty(rd_empty));

// A released reset fills its chain from the first stage, so the chain is
// always a run of ones from bit 0.
module reset_sync_chain_checker #(
    parameter STAGES = 3
) (
    input wire [STAGES-1:0] chain
);

    always @*
        assert (((chain + 1'b1) & chain) == 0);

endmodule

bind reset_sync reset_sync_chain_checker #(.STAGES(STAGES)) u_chain_checker (.chain(chain));

// ----------------------------------------------------------------------------
// Formal top: free clocks, resets and traffic
// ----------------------------------------------------------------------------
module async_fifo_formal #(
    parameter ADDR_BITS = 2
) (
    input wire       wr_clk,
    input wire       rd_clk,
    input wire       wr_rst_n,
    input wire       rd_rst_n,
    input wire       wr_en,
    input wire       rd_en,
    input wire [3:0] wr_data
);

    wire [3:0]         rd_data;
    wire               wr_full, rd_empty;
    wire [ADDR_BITS:0] wr_level, rd_level;

    // start in reset
    (* gclk *) reg formal_step;
    reg first_step = 1'b1;

    always @(posedge formal_step)
        first_step <= 1'b0;

    always @*
        if (first_step)
            assume (!wr_rst_n);

    async_fifo #(.WIDTH(4), .ADDR_BITS(ADDR_BITS)) dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(wr_data),
        .wr_full(wr_full), .wr_level(wr_level),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en), .rd_data(rd_data),
        .rd_empty(rd_empty), .rd_level(rd_level));

endmodule
