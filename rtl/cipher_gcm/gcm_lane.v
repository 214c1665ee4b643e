// ============================================================================
// gcm_lane.v : one counter-mode lane with its GHASH unit
// ============================================================================

module gcm_lane #(
    parameter DECRYPT = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire [6:0]   job_slot,
    input  wire [15:0]  job_generation,
    input  wire [15:0]  job_volume,
    input  wire [31:0]  job_lba,
    input  wire [7:0]   job_tag,
    input  wire [95:0]  job_nonce,
    input  wire [127:0] job_auth,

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
    output wire [95:0]  sts_nonce,
    output wire [127:0] sts_auth,

    output wire         fetch_valid,
    input  wire         fetch_grant,
    output wire [6:0]   fetch_slot,
    output wire [4:0]   fetch_index,
    input  wire         key_valid,
    input  wire [3:0]   key_round,
    input  wire [127:0] key_data,
    input  wire         key_error,

    output wire         counter_take,
    output wire [6:0]   counter_slot,
    input  wire         counter_done,
    input  wire         counter_ok,
    input  wire [63:0]  counter_value
);

    localparam UNITS         = 5;
    localparam OUT_CREDITS   = 16;
    localparam GHASH_CREDITS = 16;

    // Unit u loads at lane phases 6u and 6u+1, and a block is issued two
    // cycles ahead of its load.
    localparam [24:0] START_PHASES = {5'd4, 5'd10, 5'd16, 5'd22, 5'd0};
    localparam [27:0] ISSUE_MASK   = 28'hCC30C30;

    // ------------------------------------------------------------------------
    // Sector contexts
    // ------------------------------------------------------------------------

    reg  [1:0]   ctx_free;
    reg  [1:0]   ctx_ready;
    reg  [1:0]   ctx_key_error;
    reg  [1:0]   ctx_data_error;
    reg  [1:0]   ctx_refused;
    reg  [7:0]   ctx_tag   [0:1];
    reg  [95:0]  ctx_nonce [0:1];
    reg  [127:0] ctx_aad   [0:1];
    reg  [127:0] ctx_ej0   [0:1];
    reg  [127:0] ctx_entry_key [0:1];
    reg  [127:0] ctx_exit_key  [0:1];

    reg          accept_open;
    reg          take_q;
    reg  [6:0]   hold_slot;
    reg  [15:0]  hold_generation;
    reg  [15:0]  hold_volume;
    reg  [31:0]  hold_lba;
    reg  [7:0]   hold_tag;
    reg  [95:0]  hold_nonce;
    reg  [127:0] hold_auth;

    reg          alloc_ctx;
    reg          prep_busy;
    reg          prep_ctx;
    reg  [6:0]   prep_slot;
    reg  [15:0]  prep_generation;
    reg  [4:0]   fetch_count;
    reg  [3:0]   key_count;
    reg          counter_back;

    wire job_take = job_valid && job_ready;

    // The acceptance is a register, and the job fields are held while it is
    // open, so that the handshake drives only the write-counter request and
    // the cycle after it does the rest.
    assign job_ready    = rst_n && accept_open;
    assign fetch_valid  = prep_busy && (fetch_count != 5'd15);
    assign fetch_slot   = prep_slot;
    assign fetch_index  = fetch_count;
    assign counter_take = rst_n && !DECRYPT && job_take;
    assign counter_slot = job_slot;

    // ------------------------------------------------------------------------
    // Round keys into the units
    // ------------------------------------------------------------------------

    wire         key_entry = key_valid && (key_round == 4'd0);
    wire         key_exit  = key_valid && (key_round == 4'd14);
    wire [127:0] mapped_key;

    reg          unit_key_write;
    reg          unit_key_bank;
    reg  [3:0]   unit_key_round;
    reg  [127:0] unit_key_data;

    gcm_key_map u_key_map (
        .x (key_data),
        .y (mapped_key)
    );

    always @(posedge clk) begin
        if (!rst_n)
            unit_key_write <= 1'b0;
        else
            unit_key_write <= key_valid && !key_entry && !key_exit;
        unit_key_bank  <= prep_ctx;
        unit_key_round <= key_round;
        unit_key_data  <= mapped_key;
    end

    always @(posedge clk) begin
        if (key_entry)
            ctx_entry_key[prep_ctx] <= key_data;
        if (key_exit)
            ctx_exit_key[prep_ctx] <= key_data;
    end

    // Job fields
    always @(posedge clk) begin
        if (accept_open) begin
            hold_slot       <= job_slot;
            hold_generation <= job_generation;
            hold_volume     <= job_volume;
            hold_lba        <= job_lba;
            hold_tag        <= job_tag;
            hold_nonce      <= job_nonce;
            hold_auth       <= job_auth;
        end
        if (take_q) begin
            ctx_tag[alloc_ctx] <= hold_tag;
            ctx_aad[alloc_ctx] <= {hold_volume, 1'b0, hold_slot, 8'h00, hold_generation, 16'h0000, hold_lba, 32'd0};
            prep_slot          <= hold_slot;
            prep_generation    <= hold_generation;
        end
    end

    // Nonce and expected tag
    reg  tag_ctx;
    reg  [127:0] tag_value;
    wire tag_mismatch;

    generate
        if (DECRYPT) begin : g_job_nonce
            reg [127:0] ctx_auth [0:1];

            always @(posedge clk) begin
                if (take_q) begin
                    ctx_nonce[alloc_ctx] <= hold_nonce;
                    ctx_auth[alloc_ctx]  <= hold_auth;
                end
            end

            assign tag_mismatch = (tag_value != ctx_auth[tag_ctx]);

            wire unused = &{1'b0, counter_value, prep_generation};
        end else begin : g_counter_nonce
            always @(posedge clk) begin
                if (counter_done)
                    ctx_nonce[prep_ctx] <= counter_ok ? {1'b0, prep_slot, 8'h00, prep_generation, counter_value} : 96'd0;
            end

            assign tag_mismatch = 1'b0;

            wire unused = &{1'b0, hold_nonce, hold_auth};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Counter blocks
    // ------------------------------------------------------------------------
    // The low word of every block after the zero block is its index, because
    // block i + 1 is inc32^i(J0). A keystream block is issued only with its
    // input word in the input FIFO and room in both output FIFOs, so the
    // round units never stall.

    wire [128:0] in_head;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         in_head_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         in_full;
    wire         in_push = in_valid && in_ready;

    reg  [4:0]   phase;
    reg          issue_slot;
    reg          issue_ctx;
    reg  [8:0]   issue_index;
    reg  [5:0]   in_spare;
    reg  [4:0]   out_pending;
    reg  [4:0]   ghash_pending;

    assign in_ready = rst_n && !in_full;

    wire [4:0] phase_next  = (phase == 5'd27) ? 5'd0 : phase + 5'd1;
    // The block kind and the room are kept as flags next to their counters,
    // so the issue decision is two levels deep.
    reg        issue_first;
    reg        issue_second;
    reg        issue_data;
    reg        issue_last;
    reg        spare_any;
    reg        out_room;
    reg        ghash_room;

    wire room        = spare_any && out_room && ghash_room;
    wire issue       = issue_slot && ctx_ready[issue_ctx] && (!issue_data || room);
    wire issue_claim = issue && issue_data;

    wire [95:0]  nonce_now = ctx_nonce[issue_ctx];
    wire [127:0] block_now = issue_first ? 128'd0 : {nonce_now, 23'd0, issue_index};

    always @(posedge clk) begin
        if (!rst_n) begin
            phase       <= 5'd0;
            issue_slot  <= ISSUE_MASK[0];
            issue_ctx   <= 1'b0;
            issue_index  <= 9'd0;
            issue_first  <= 1'b1;
            issue_second <= 1'b0;
            issue_data   <= 1'b0;
            issue_last   <= 1'b0;
        end else begin
            phase      <= phase_next;
            issue_slot <= ISSUE_MASK[phase_next];
            if (issue) begin
                issue_index  <= issue_last ? 9'd0 : issue_index + 9'd1;
                issue_first  <= issue_last;
                issue_second <= issue_first;
                issue_data   <= !issue_last && !issue_first;
                issue_last   <= (issue_index == 9'd256);
                if (issue_last)
                    issue_ctx <= ~issue_ctx;
            end
        end
    end

    // Whitening, then the entry map
    reg  [127:0] whitened;
    reg          whitened_bank;
    wire [127:0] entry_word;
    reg  [127:0] load_data;
    reg          load_bank;

    gcm_entry_map u_entry_map (
        .x (whitened),
        .y (entry_word)
    );

    always @(posedge clk) begin
        whitened      <= block_now ^ ctx_entry_key[issue_ctx];
        whitened_bank <= issue_ctx;
        load_data     <= entry_word;
        load_bank     <= whitened_bank;
    end

    // Block tags from issue to the exit register
    reg [32:0] meta_valid;
    reg [32:0] meta_hash_key;
    reg [32:0] meta_j0;
    reg [32:0] meta_last;
    reg [32:0] meta_ctx;

    always @(posedge clk) begin
        if (!rst_n)
            meta_valid <= 33'd0;
        else
            meta_valid <= {meta_valid[31:0], issue};
        meta_hash_key <= {meta_hash_key[31:0], issue_first};
        meta_j0       <= {meta_j0[31:0], issue_second};
        meta_last     <= {meta_last[31:0], issue_last};
        meta_ctx      <= {meta_ctx[31:0], issue_ctx};
    end

    // ------------------------------------------------------------------------
    // Round units
    // ------------------------------------------------------------------------

    wire [128*UNITS-1:0] exits;

    genvar u;
    generate
        for (u = 0; u < UNITS; u = u + 1) begin : g_unit
            gcm_round_unit #(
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
    // Exit
    // ------------------------------------------------------------------------

    reg  [127:0] combined;
    wire [127:0] exit_word;
    reg  [127:0] keystream;

    always @(posedge clk)
        combined <= exits[127:0] ^ exits[255:128] ^ exits[383:256] ^ exits[511:384] ^ exits[639:512];

    gcm_exit_map u_exit_map (
        .x (combined),
        .y (exit_word)
    );

    always @(posedge clk)
        keystream <= exit_word ^ ctx_exit_key[meta_ctx[31]];

    wire exit_valid = meta_valid[32];
    wire exit_ctx   = meta_ctx[32];
    wire exit_h     = exit_valid && meta_hash_key[32];
    wire exit_j0    = exit_valid && meta_j0[32];
    wire exit_data  = exit_valid && !meta_hash_key[32] && !meta_j0[32];
    wire exit_last  = meta_last[32];

    always @(posedge clk) begin
        if (exit_j0)
            ctx_ej0[exit_ctx] <= keystream;
    end

    // The input word of a keystream block is at the FIFO head when the block
    // leaves, because words are claimed and used in order.
    wire [127:0] result     = ctx_refused[exit_ctx] ? 128'd0 : in_head[127:0] ^ keystream;
    wire [127:0] ciphertext = DECRYPT ? in_head[127:0] : result;

    gcm_fifo #(.WIDTH(129), .ADDR_BITS(5), .REGISTERED_PUSH(1)) u_in_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (in_push),
        .push_data  ({in_error, in_data}),
        .full       (in_full),
        .pop        (exit_data),
        .head       (in_head),
        .head_valid (in_head_valid)
    );

    wire [128:0] out_head;
    wire         out_head_valid;
    wire [127:0] ghash_head;
    wire         ghash_head_valid;
    wire         ghash_take;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         out_full;
    wire         ghash_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         out_pop;

    gcm_fifo #(.WIDTH(129), .ADDR_BITS(4), .REGISTERED_PUSH(1)) u_out_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (exit_data),
        .push_data  ({exit_last, result}),
        .full       (out_full),
        .pop        (out_pop),
        .head       (out_head),
        .head_valid (out_head_valid)
    );

    gcm_fifo #(.WIDTH(128), .ADDR_BITS(4), .REGISTERED_PUSH(1)) u_ghash_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (exit_data),
        .push_data  (ciphertext),
        .full       (ghash_full),
        .pop        (ghash_take),
        .head       (ghash_head),
        .head_valid (ghash_head_valid)
    );

    // Credits
    always @(posedge clk) begin
        if (!rst_n) begin
            in_spare      <= 6'd0;
            out_pending   <= 5'd0;
            ghash_pending <= 5'd0;
            spare_any     <= 1'b0;
            out_room      <= 1'b1;
            ghash_room    <= 1'b1;
        end else begin
            in_spare      <= in_spare + {5'd0, in_push} - {5'd0, issue_claim};
            out_pending   <= out_pending + {4'd0, issue_claim} - {4'd0, out_pop};
            ghash_pending <= ghash_pending + {4'd0, issue_claim} - {4'd0, ghash_take};

            case ({in_push, issue_claim})
                2'b10:   spare_any <= 1'b1;
                2'b01:   spare_any <= (in_spare != 6'd1);
                default: ;
            endcase
            case ({issue_claim, out_pop})
                2'b10:   out_room <= (out_pending != OUT_CREDITS[4:0] - 5'd1);
                2'b01:   out_room <= 1'b1;
                default: ;
            endcase
            case ({issue_claim, ghash_take})
                2'b10:   ghash_room <= (ghash_pending != GHASH_CREDITS[4:0] - 5'd1);
                2'b01:   ghash_room <= 1'b1;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // GHASH and tag
    // ------------------------------------------------------------------------

    wire         ghash_ctx;
    wire         ghash_done;
    wire         ghash_done_ctx;
    wire [127:0] ghash_digest;

    gcm_ghash u_ghash (
        .clk         (clk),
        .rst_n       (rst_n),
        .h_load      (exit_h),
        .h_ctx       (exit_ctx),
        .h_value     (keystream),
        .ghash_ctx   (ghash_ctx),
        .aad         (ctx_aad[ghash_ctx]),
        .block_valid (ghash_head_valid),
        .block_take  (ghash_take),
        .block_data  (ghash_head),
        .done        (ghash_done),
        .done_ctx    (ghash_done_ctx),
        .digest      (ghash_digest)
    );

    // Only one job's result can wait at a time. The next job cannot finish
    // its GHASH while this job's last word holds the output FIFO, because it
    // has fewer output credits left than it has blocks.
    reg          tag_pending;
    reg          result_valid;
    reg  [2:0]   result_code;
    reg  [127:0] result_auth;

    always @(posedge clk) begin
        if (ghash_done) begin
            tag_ctx   <= ghash_done_ctx;
            tag_value <= ghash_digest ^ ctx_ej0[ghash_done_ctx];
        end
        if (tag_pending) begin
            result_code <= ctx_refused[tag_ctx]    ? 3'd3 :
                           ctx_key_error[tag_ctx]  ? 3'd2 :
                           ctx_data_error[tag_ctx] ? 3'd4 :
                           tag_mismatch            ? 3'd1 : 3'd0;
            result_auth <= ctx_refused[tag_ctx] ? 128'd0 : tag_value;
        end
    end

    // ------------------------------------------------------------------------
    // Output and status
    // ------------------------------------------------------------------------

    reg          out_ctx;
    reg          last_held;
    reg          sts_valid_q;
    reg  [7:0]   sts_tag_q;
    reg  [2:0]   sts_code_q;
    reg  [95:0]  sts_nonce_q;
    reg  [127:0] sts_auth_q;

    wire out_last = out_head[128];
    wire out_end  = out_pop && out_last;

    // The hold of the last word is a register of its own, so out_valid is one
    // level behind the FIFO head.
    assign out_valid = rst_n && out_head_valid && !(out_last && last_held);
    assign out_pop   = out_valid && out_ready;
    assign out_data  = out_head[127:0];
    assign sts_valid = rst_n && sts_valid_q;
    assign sts_tag   = sts_tag_q;
    assign sts_code  = sts_code_q;
    assign sts_nonce = sts_nonce_q;
    assign sts_auth  = sts_auth_q;

    // The status fields follow the waiting job until its status is raised,
    // which keeps the output handshake off their enables.
    always @(posedge clk) begin
        if (!sts_valid_q) begin
            sts_tag_q   <= ctx_tag[out_ctx];
            sts_code_q  <= result_code;
            sts_nonce_q <= ctx_nonce[out_ctx];
            sts_auth_q  <= result_auth;
        end
    end

    wire result_valid_next = tag_pending || (result_valid && !out_end);
    wire sts_valid_next    = out_end || (sts_valid_q && !sts_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_pending  <= 1'b0;
            result_valid <= 1'b0;
            out_ctx      <= 1'b0;
            last_held    <= 1'b1;
            sts_valid_q  <= 1'b0;
        end else begin
            tag_pending  <= ghash_done;
            result_valid <= result_valid_next;
            last_held    <= sts_valid_next || !result_valid_next;
            sts_valid_q  <= sts_valid_next;
            if (out_end)
                out_ctx <= ~out_ctx;
        end
    end

    // ------------------------------------------------------------------------
    // Context control
    // ------------------------------------------------------------------------

    wire prep_done = prep_busy && counter_back && (key_count == 4'd15);

    always @(posedge clk) begin
        if (!rst_n) begin
            accept_open <= 1'b1;
            take_q      <= 1'b0;
        end else begin
            accept_open <= !job_take && !take_q && (!prep_busy || prep_done) &&
                           (ctx_free[alloc_ctx] || (out_end && out_ctx == alloc_ctx));
            take_q      <= job_take;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ctx_free     <= 2'b11;
            ctx_ready    <= 2'b00;
            alloc_ctx    <= 1'b0;
            prep_busy    <= 1'b0;
            prep_ctx     <= 1'b0;
            fetch_count  <= 5'd0;
            key_count    <= 4'd0;
            counter_back <= 1'b0;
        end else begin
            if (take_q) begin
                ctx_free[alloc_ctx]       <= 1'b0;
                ctx_key_error[alloc_ctx]  <= 1'b0;
                ctx_data_error[alloc_ctx] <= 1'b0;
                ctx_refused[alloc_ctx]    <= 1'b0;
                alloc_ctx    <= ~alloc_ctx;
                prep_busy    <= 1'b1;
                prep_ctx     <= alloc_ctx;
                fetch_count  <= 5'd0;
                key_count    <= 4'd0;
                counter_back <= DECRYPT ? 1'b1 : 1'b0;
            end

            if (fetch_grant)
                fetch_count <= fetch_count + 5'd1;

            if (key_valid) begin
                if (key_error)
                    ctx_key_error[prep_ctx] <= 1'b1;
                key_count <= key_count + 4'd1;
            end

            if (counter_done) begin
                counter_back <= 1'b1;
                if (!counter_ok)
                    ctx_refused[prep_ctx] <= 1'b1;
            end

            if (prep_done) begin
                ctx_ready[prep_ctx] <= 1'b1;
                prep_busy           <= 1'b0;
            end

            if (exit_data && in_head[128])
                ctx_data_error[exit_ctx] <= 1'b1;

            if (issue && issue_last)
                ctx_ready[issue_ctx] <= 1'b0;

            if (out_end)
                ctx_free[out_ctx] <= 1'b1;
        end
    end

endmodule
