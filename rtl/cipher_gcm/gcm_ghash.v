// ============================================================================
// gcm_ghash.v : GHASH of one sector, two chains, 43-bit digits
// ============================================================================
// Vectors named *_poly hold the coefficient of x^d in bit d. A data word
// holds the coefficient of x^0 in bit 127, so the two are bit-reversed.

module gcm_ghash (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         h_load,
    input  wire         h_ctx,
    input  wire [127:0] h_value,

    output reg          ghash_ctx,
    input  wire [127:0] aad,

    input  wire         block_valid,
    output wire         block_take,
    input  wire [127:0] block_data,

    output reg          done,
    output reg          done_ctx,
    output reg  [127:0] digest
);

    localparam [127:0] LENGTH_BLOCK = {64'd128, 64'd32768};

    function [127:0] reverse;
        input [127:0] x;
        integer i;
        begin
            for (i = 0; i < 128; i = i + 1)
                reverse[i] = x[127-i];
        end
    endfunction

    // Folds up to 43 coefficients above x^127 with x^128 = x^7 + x^2 + x + 1.
    function [127:0] fold_high;
        input [127:0] low;
        input [42:0]  high;
        integer j;
        begin
            fold_high = low;
            for (j = 0; j < 43; j = j + 1) begin
                fold_high[j]   = fold_high[j]   ^ high[j];
                fold_high[j+1] = fold_high[j+1] ^ high[j];
                fold_high[j+2] = fold_high[j+2] ^ high[j];
                fold_high[j+7] = fold_high[j+7] ^ high[j];
            end
        end
    endfunction

    function [127:0] square;
        input [127:0] a;
        reg   [254:0] wide;
        integer d;
        begin
            wide = 255'd0;
            for (d = 0; d < 128; d = d + 1)
                wide[2*d] = a[d];
            for (d = 254; d >= 128; d = d - 1) begin
                wide[d-128] = wide[d-128] ^ wide[d];
                wide[d-127] = wide[d-127] ^ wide[d];
                wide[d-126] = wide[d-126] ^ wide[d];
                wide[d-121] = wide[d-121] ^ wide[d];
            end
            square = wide[127:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Hash keys
    // ------------------------------------------------------------------------
    // Each sector context has its own H and H^2, so the next sector's keys
    // are ready before the length block of the current one is taken.

    reg          h_load_q;
    reg          h_ctx_q;
    reg  [127:0] h_latest;
    reg  [127:0] h_poly [0:1];
    reg  [127:0] h2_poly [0:1];
    reg  [1:0]   h_ready;

    wire take_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            h_load_q <= 1'b0;
            h_ready  <= 2'b00;
        end else begin
            h_load_q <= h_load;
            if (h_load_q)
                h_ready[h_ctx_q] <= 1'b1;
            if (take_final)
                h_ready[ghash_ctx] <= 1'b0;
        end
        h_ctx_q  <= h_ctx;
        h_latest <= reverse(h_value);
        if (h_load_q) begin
            h_poly[h_ctx_q]  <= h_latest;
            h2_poly[h_ctx_q] <= square(h_latest);
        end
    end

    // ------------------------------------------------------------------------
    // Slot sequence
    // ------------------------------------------------------------------------
    // Blocks alternate between two chains that multiply by H^2, so a chain
    // value never feeds the multiplier in the slot it is formed. The length
    // block is multiplied by H, which leaves the sum of the chains equal to
    // GHASH. The next block is chosen in the last cycle of a slot.

    reg  [1:0]   step;
    reg          active;
    reg  [8:0]   index;
    reg          slot_valid;
    reg          slot_chain;
    reg          slot_final;
    reg          slot_ctx;
    reg  [127:0] chain_poly [0:1];

    wire choose     = (step == 2'd2);
    wire start      = choose && !active && h_ready[ghash_ctx];
    wire take_data  = choose && active && (index != 9'd257) && block_valid;
    assign take_final = choose && active && (index == 9'd257);
    wire take_any   = start || take_data || take_final;

    assign block_take = rst_n && take_data;

    wire         next_chain = index[0];
    wire [127:0] chain_now  = (index < 9'd2) ? 128'd0 : chain_poly[next_chain];
    wire [127:0] block_word = start ? aad : take_final ? LENGTH_BLOCK : block_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            step       <= 2'd0;
            active     <= 1'b0;
            index      <= 9'd0;
            ghash_ctx    <= 1'b0;
            slot_valid <= 1'b0;
        end else begin
            step <= choose ? 2'd0 : step + 2'd1;
            if (choose)
                slot_valid <= take_any;
            if (start) begin
                active <= 1'b1;
                index  <= 9'd1;
            end
            if (take_data)
                index <= index + 9'd1;
            if (take_final) begin
                active  <= 1'b0;
                index   <= 9'd0;
                ghash_ctx <= ~ghash_ctx;
            end
        end
        if (choose) begin
            slot_chain   <= start ? 1'b0 : next_chain;
            slot_final   <= take_final;
            slot_ctx <= ghash_ctx;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier loop
    // ------------------------------------------------------------------------
    // Horner over three digits of the operand, highest first. The product is
    // kept as a 128-bit low part and the 42 coefficients above x^127, so the
    // loop folds only the previous value and never the new partial product.

    reg  [127:0] multiplicand;
    reg  [128:0] operand_shift;
    reg  [127:0] low_poly;
    reg  [41:0]  high_poly;
    reg  [127:0] low_next;
    reg  [41:0]  high_next;
    reg  [169:0] partial;
    reg  [127:0] high_fold;

    wire [42:0] digit = operand_shift[128:86];
    wire        first = (step == 2'd0);

    always @(*) begin : g_step
        integer i;
        integer j;
        partial = 170'd0;
        for (i = 0; i < 128; i = i + 1)
            for (j = 0; j < 43; j = j + 1)
                if (i + j < 170)
                    partial[i+j] = partial[i+j] ^ (multiplicand[i] & digit[j]);

        low_next  = partial[127:0];
        high_next = partial[169:128];
        high_fold = fold_high(128'd0, {1'b0, high_poly}) << 43;
        if (!first)
            low_next = fold_high(low_next ^ {low_poly[84:0], 43'd0}, low_poly[127:85]) ^ high_fold;
    end

    always @(posedge clk) begin
        if (choose) begin
            multiplicand  <= reverse(block_word) ^ chain_now;
            operand_shift <= {1'b0, take_final ? h_poly[ghash_ctx] : h2_poly[ghash_ctx]};
        end else begin
            operand_shift <= {operand_shift[85:0], 43'd0};
        end
        low_poly  <= low_next;
        high_poly <= high_next;
    end

    // ------------------------------------------------------------------------
    // Chain values and digest
    // ------------------------------------------------------------------------

    reg product_valid;
    reg product_chain;
    reg product_final;
    reg product_ctx;
    reg finish;
    reg finish_ctx;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            finish        <= 1'b0;
            done          <= 1'b0;
        end else begin
            if (choose)
                product_valid <= slot_valid;
            finish <= first && product_valid && product_final;
            done   <= finish;
        end
        if (choose) begin
            product_chain   <= slot_chain;
            product_final   <= slot_final;
            product_ctx <= slot_ctx;
        end
        if (first && product_valid)
            chain_poly[product_chain] <= fold_high(low_poly, {1'b0, high_poly});
        finish_ctx <= product_ctx;
        done_ctx   <= finish_ctx;
        if (finish)
            digest <= reverse(chain_poly[0] ^ chain_poly[1]);
    end

endmodule
