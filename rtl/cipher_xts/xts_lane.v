// ============================================================================
// xts_lane.v : one XTS lane of five round units
// ============================================================================

module xts_lane #(
    parameter INVERSE = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire [6:0]   job_slot,
    input  wire [31:0]  job_lba,
    input  wire [7:0]   job_tag,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_error,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,

    output wire         sts_valid,
    input  wire         sts_ready,
    output wire [7:0]   sts_tag,
    output wire [2:0]   sts_code,

    output wire         fetch_valid,
    input  wire         fetch_grant,
    output wire [6:0]   fetch_slot,
    output wire [4:0]   fetch_index,
    input  wire         key_valid,
    input  wire [4:0]   key_index,
    input  wire [127:0] key_data,
    input  wire         key_error,

    output reg          tweak_start,
    output wire [31:0]  tweak_lba,
    input  wire         tweak_done,
    input  wire [127:0] tweak_value
);

    localparam UNITS        = 5;
    localparam CREDIT_LIMIT = 16;

    // The decrypt lane's descriptor can follow the previous sector's last
    // word, so its deeper input FIFO covers the key fetch and tweak.
    localparam IN_ADDR_BITS = INVERSE ? 5 : 4;

    // Unit u loads at lane phases 6u and 6u+1, and a block is taken from the
    // input FIFO two cycles ahead of its load.
    localparam [24:0] START_PHASES = {5'd4, 5'd10, 5'd16, 5'd22, 5'd0};
    localparam [27:0] POP_MASK     = 28'hCC30C30;

    function [127:0] times_alpha;
        input [127:0] t;
        integer n;
        begin
            times_alpha[127:120] = {t[126:120], 1'b0} ^ (t[7] ? 8'h87 : 8'h00);
            for (n = 1; n < 16; n = n + 1)
                times_alpha[127-8*n -: 8] = {t[126-8*n -: 7], t[135-8*n]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sector contexts
    // ------------------------------------------------------------------------
    // Context c owns key bank c in every round unit. It is freed only when its
    // last block has been written to the output FIFO.

    reg  [1:0]   ctx_free;
    reg  [1:0]   ctx_ready;
    reg  [1:0]   ctx_key_error;
    reg  [1:0]   ctx_data_error;
    reg  [15:0]  ctx_tag;
    reg  [255:0] ctx_tweak;
    reg  [255:0] ctx_entry_key;
    reg  [255:0] ctx_exit_key;

    reg          alloc_ctx;
    reg          prep_busy;
    reg          prep_ctx;
    reg  [6:0]   prep_slot;
    reg  [31:0]  prep_lba;
    reg  [4:0]   fetch_count;
    reg  [3:0]   k1_count;
    reg  [3:0]   k2_count;
    reg          tweak_sent;
    reg          tweak_back;

    assign job_ready   = rst_n && !prep_busy && ctx_free[alloc_ctx];
    assign fetch_valid = prep_busy && (fetch_count != 5'd30);
    assign fetch_slot  = prep_slot;
    assign fetch_index = (fetch_count < 5'd15) ? fetch_count + 5'd16 : fetch_count - 5'd15;
    assign tweak_lba   = prep_lba;

    wire job_take = job_valid && job_ready;

    // ------------------------------------------------------------------------
    // Round keys into the units
    // ------------------------------------------------------------------------

    wire       k1_valid  = key_valid && !key_index[4];
    wire [3:0] k1_round  = key_index[3:0];
    wire       k1_entry  = k1_valid && (k1_round == (INVERSE ? 4'd14 : 4'd0));
    wire       k1_exit   = k1_valid && (k1_round == (INVERSE ? 4'd0 : 4'd14));
    wire [127:0] mapped_key;

    reg          unit_key_write;
    reg          unit_key_bank;
    reg  [3:0]   unit_key_round;
    reg  [127:0] unit_key_data;

    xts_key_map #(.INVERSE(INVERSE)) u_key_map (
        .x (key_data),
        .y (mapped_key)
    );

    always @(posedge clk) begin
        if (!rst_n)
            unit_key_write <= 1'b0;
        else
            unit_key_write <= k1_valid && !k1_entry && !k1_exit;
        unit_key_bank  <= prep_ctx;
        unit_key_round <= INVERSE ? 4'd14 - k1_round : k1_round;
        unit_key_data  <= mapped_key;
    end

    always @(posedge clk) begin
        if (k1_entry) begin
            if (prep_ctx)
                ctx_entry_key[255:128] <= key_data;
            else
                ctx_entry_key[127:0] <= key_data;
        end
        if (k1_exit) begin
            if (prep_ctx)
                ctx_exit_key[255:128] <= key_data;
            else
                ctx_exit_key[127:0] <= key_data;
        end
        if (tweak_done) begin
            if (prep_ctx)
                ctx_tweak[255:128] <= tweak_value;
            else
                ctx_tweak[127:0] <= tweak_value;
        end
        if (job_take) begin
            if (alloc_ctx)
                ctx_tag[15:8] <= job_tag;
            else
                ctx_tag[7:0] <= job_tag;
            prep_slot <= job_slot;
            prep_lba  <= job_lba;
        end
    end

    // ------------------------------------------------------------------------
    // Input side
    // ------------------------------------------------------------------------

    wire [128:0] in_head;
    wire         in_head_valid;
    wire         in_full;
    wire         pop;

    reg  [4:0]   phase;
    reg          pop_slot;
    reg          in_ctx;
    reg  [7:0]   in_index;
    reg          in_first;
    reg  [4:0]   in_flight;
    reg  [127:0] tweak_run;

    assign in_ready = rst_n && !in_full;

    xts_fifo #(.WIDTH(129), .ADDR_BITS(IN_ADDR_BITS), .REGISTERED_PUSH(1)) u_in_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (in_valid && in_ready),
        .push_data  ({in_error, in_data}),
        .full       (in_full),
        .pop        (pop),
        .head       (in_head),
        .head_valid (in_head_valid)
    );

    wire [4:0] phase_next = (phase == 5'd27) ? 5'd0 : phase + 5'd1;
    wire       in_last    = (in_index == 8'd255);

    assign pop = pop_slot && in_head_valid && ctx_ready[in_ctx] && (in_flight < CREDIT_LIMIT);

    wire [127:0] tweak_now = in_first ? (in_ctx ? ctx_tweak[255:128] : ctx_tweak[127:0]) : tweak_run;
    wire [127:0] entry_key = in_ctx ? ctx_entry_key[255:128] : ctx_entry_key[127:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            phase    <= 5'd0;
            pop_slot <= POP_MASK[0];
            in_ctx   <= 1'b0;
            in_index <= 8'd0;
            in_first <= 1'b1;
        end else begin
            phase    <= phase_next;
            pop_slot <= POP_MASK[phase_next];
            if (pop) begin
                in_index <= in_index + 8'd1;
                in_first <= in_last;
                if (in_last)
                    in_ctx <= ~in_ctx;
            end
        end
    end

    always @(posedge clk) begin
        if (pop)
            tweak_run <= times_alpha(tweak_now);
    end

    // Whitening, then the entry map
    reg  [127:0] whitened;
    reg          whitened_bank;
    wire [127:0] entry_word;
    reg  [127:0] load_data;
    reg          load_bank;

    xts_entry_map #(.INVERSE(INVERSE)) u_entry_map (
        .x (whitened),
        .y (entry_word)
    );

    always @(posedge clk) begin
        whitened      <= in_head[127:0] ^ tweak_now ^ entry_key;
        whitened_bank <= in_ctx;
        load_data     <= entry_word;
        load_bank     <= whitened_bank;
    end

    // Block tags from pop to output write
    reg [31:0] meta_valid;
    reg [31:0] meta_last;
    reg [31:0] meta_ctx;

    always @(posedge clk) begin
        if (!rst_n)
            meta_valid <= 32'd0;
        else
            meta_valid <= {meta_valid[30:0], pop};
        meta_last <= {meta_last[30:0], in_last};
        meta_ctx  <= {meta_ctx[30:0], in_ctx};
    end

    // ------------------------------------------------------------------------
    // Round units
    // ------------------------------------------------------------------------

    wire [128*UNITS-1:0] exits;

    genvar u;
    generate
        for (u = 0; u < UNITS; u = u + 1) begin : g_unit
            xts_round_unit #(
                .INVERSE     (INVERSE),
                .START_PHASE (START_PHASES[5*u +: 5])
            ) u_round (
                .clk       (clk),
                .rst_n     (rst_n),
                .load_data (load_data),
                .load_bank (load_bank),
                .key_write (unit_key_write),
                .key_bank  (unit_key_bank),
                .key_round (unit_key_round),
                .key_data  (unit_key_data),
                .exit_data (exits[128*u +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output side
    // ------------------------------------------------------------------------

    reg  [127:0] combined;
    wire [127:0] exit_word;
    wire [127:0] tweak_head;
    wire [128:0] out_head;
    wire         out_head_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         tweak_head_valid;
    wire         tweak_full;
    wire         out_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         out_pop;

    always @(posedge clk)
        combined <= exits[127:0] ^ exits[255:128] ^ exits[383:256] ^ exits[511:384] ^ exits[639:512];

    xts_exit_map #(.INVERSE(INVERSE)) u_exit_map (
        .x (combined),
        .y (exit_word)
    );

    wire         out_write = meta_valid[31];
    wire         out_ctx   = meta_ctx[31];
    wire         out_last  = meta_last[31];
    wire [127:0] exit_key  = out_ctx ? ctx_exit_key[255:128] : ctx_exit_key[127:0];

    // The tweak FIFO sits near the output, so its push is registered.
    reg          tweak_push;
    reg  [127:0] tweak_push_data;

    always @(posedge clk) begin
        if (!rst_n)
            tweak_push <= 1'b0;
        else
            tweak_push <= pop;
        tweak_push_data <= tweak_now;
    end

    xts_fifo #(.WIDTH(128), .ADDR_BITS(4)) u_tweak_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (tweak_push),
        .push_data  (tweak_push_data),
        .full       (tweak_full),
        .pop        (out_write),
        .head       (tweak_head),
        .head_valid (tweak_head_valid)
    );

    xts_fifo #(.WIDTH(129), .ADDR_BITS(4)) u_out_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (out_write),
        .push_data  ({out_last, exit_word ^ exit_key ^ tweak_head}),
        .full       (out_full),
        .pop        (out_pop),
        .head       (out_head),
        .head_valid (out_head_valid)
    );

    // Status of a job is held back until its last word has left.
    reg [7:0] pend_tag;
    reg [2:0] pend_code;
    reg       sts_valid_q;
    reg [7:0] sts_tag_q;
    reg [2:0] sts_code_q;

    assign out_pop   = out_valid && out_ready;
    assign out_valid = rst_n && out_head_valid && !(out_head[128] && sts_valid_q);
    assign out_data  = out_head[127:0];
    assign sts_valid = rst_n && sts_valid_q;
    assign sts_tag   = sts_tag_q;
    assign sts_code  = sts_code_q;

    always @(posedge clk) begin
        if (out_write && out_last) begin
            pend_tag  <= out_ctx ? ctx_tag[15:8] : ctx_tag[7:0];
            pend_code <= ctx_key_error[out_ctx]  ? 3'd2 :
                         ctx_data_error[out_ctx] ? 3'd4 : 3'd0;
        end
        if (out_pop && out_head[128]) begin
            sts_tag_q  <= pend_tag;
            sts_code_q <= pend_code;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sts_valid_q <= 1'b0;
            in_flight   <= 5'd0;
        end else begin
            if (out_pop && out_head[128])
                sts_valid_q <= 1'b1;
            else if (sts_ready)
                sts_valid_q <= 1'b0;
            in_flight <= in_flight + {4'd0, pop} - {4'd0, out_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Context control
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ctx_free    <= 2'b11;
            ctx_ready   <= 2'b00;
            alloc_ctx   <= 1'b0;
            prep_busy   <= 1'b0;
            prep_ctx    <= 1'b0;
            fetch_count <= 5'd0;
            k1_count    <= 4'd0;
            k2_count    <= 4'd0;
            tweak_sent  <= 1'b0;
            tweak_back  <= 1'b0;
            tweak_start <= 1'b0;
        end else begin
            tweak_start <= 1'b0;

            if (job_take) begin
                ctx_free[alloc_ctx]       <= 1'b0;
                ctx_key_error[alloc_ctx]  <= 1'b0;
                ctx_data_error[alloc_ctx] <= 1'b0;
                alloc_ctx   <= ~alloc_ctx;
                prep_busy   <= 1'b1;
                prep_ctx    <= alloc_ctx;
                fetch_count <= 5'd0;
                k1_count    <= 4'd0;
                k2_count    <= 4'd0;
                tweak_sent  <= 1'b0;
                tweak_back  <= 1'b0;
            end

            if (fetch_grant)
                fetch_count <= fetch_count + 5'd1;

            if (key_valid) begin
                if (key_error)
                    ctx_key_error[prep_ctx] <= 1'b1;
                if (key_index[4])
                    k2_count <= k2_count + 4'd1;
                else
                    k1_count <= k1_count + 4'd1;
            end

            if (prep_busy && !tweak_sent && k2_count == 4'd15) begin
                tweak_start <= 1'b1;
                tweak_sent  <= 1'b1;
            end

            if (tweak_done)
                tweak_back <= 1'b1;

            if (prep_busy && tweak_back && k1_count == 4'd15) begin
                ctx_ready[prep_ctx] <= 1'b1;
                prep_busy           <= 1'b0;
            end

            if (pop && in_head[128])
                ctx_data_error[in_ctx] <= 1'b1;

            if (pop && in_last)
                ctx_ready[in_ctx] <= 1'b0;

            if (out_write && out_last)
                ctx_free[out_ctx] <= 1'b1;
        end
    end

endmodule
