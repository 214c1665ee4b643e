// ============================================================================
// sector_staging.v : 24-slot sector buffer with SECDED and metadata
// ============================================================================
// Both write ports share one path into the banks, and each half of the
// banks has one path out, so two requests that meet on one path are served
// one after the other. The loser of a collision wins the next one.

module sector_staging (
    input  wire         clk_core,
    input  wire         arst_core_n,

    input  wire         wa_valid,
    output wire         wa_ready,
    input  wire [4:0]   wa_slot,
    input  wire [7:0]   wa_index,
    input  wire [127:0] wa_data,

    input  wire         wb_valid,
    output wire         wb_ready,
    input  wire [4:0]   wb_slot,
    input  wire [7:0]   wb_index,
    input  wire [127:0] wb_data,

    input  wire         ra_req_valid,
    output wire         ra_req_ready,
    input  wire [4:0]   ra_req_slot,
    input  wire [7:0]   ra_req_index,
    output wire         ra_rsp_valid,
    output wire [127:0] ra_rsp_data,
    output wire         ra_rsp_error,

    input  wire         rb_req_valid,
    output wire         rb_req_ready,
    input  wire [4:0]   rb_req_slot,
    input  wire [7:0]   rb_req_index,
    output wire         rb_rsp_valid,
    output wire [127:0] rb_rsp_data,
    output wire         rb_rsp_error,

    input  wire         mw_valid,
    output wire         mw_ready,
    input  wire [4:0]   mw_slot,
    input  wire [1:0]   mw_index,
    input  wire [127:0] mw_data,

    input  wire         mr_req_valid,
    output wire         mr_req_ready,
    input  wire [4:0]   mr_req_slot,
    input  wire [1:0]   mr_req_index,
    output wire         mr_rsp_valid,
    output wire [127:0] mr_rsp_data,
    output wire         mr_rsp_error,

    output reg          ecc_corrected,
    output reg          ecc_uncorrectable,
    input  wire         inject_single,
    input  wire         inject_double
);

    localparam BANKS = 12;
    localparam UPPER_BANK = 6;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    // ------------------------------------------------------------------------
    // Write arbitration
    // ------------------------------------------------------------------------
    reg write_prefer_a;

    assign wa_ready = rst_n && !(wb_valid && !write_prefer_a);
    assign wb_ready = rst_n && !(wa_valid &&  write_prefer_a);

    wire write_take_a = wa_valid && wa_ready;
    wire write_take_b = wb_valid && wb_ready;
    wire write_take   = write_take_a || write_take_b;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            write_prefer_a <= 1'b1;
        else if (wa_valid && wb_valid)
            write_prefer_a <= !write_prefer_a;
    end

    wire [4:0]   write_slot  = write_take_a ? wa_slot  : wb_slot;
    wire [7:0]   write_index = write_take_a ? wa_index : wb_index;
    wire [127:0] write_data  = write_take_a ? wa_data  : wb_data;

    // ------------------------------------------------------------------------
    // Encode and inject
    // ------------------------------------------------------------------------
    wire [7:0] check_high;
    wire [7:0] check_low;

    secded_72_encoder u_encode_high (.data(write_data[127:64]), .check(check_high));
    secded_72_encoder u_encode_low  (.data(write_data[63:0]),   .check(check_low));

    reg inject_single_pending;
    reg inject_double_pending;

    wire flip_single = inject_single_pending || inject_single;
    wire flip_double = inject_double_pending || inject_double;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            inject_single_pending <= 1'b0;
            inject_double_pending <= 1'b0;
        end else if (write_take) begin
            inject_single_pending <= 1'b0;
            inject_double_pending <= 1'b0;
        end else begin
            inject_single_pending <= flip_single;
            inject_double_pending <= flip_double;
        end
    end

    wire [143:0] flip_mask = {142'd0, flip_double, flip_single || flip_double};

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------
    reg         stage_valid;
    reg [4:0]   stage_slot;
    reg [7:0]   stage_index;
    reg [143:0] stage_code;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= write_take;
    end

    always @(posedge clk_core) begin
        if (write_take) begin
            stage_slot  <= write_slot;
            stage_index <= write_index;
            stage_code  <= {check_high, write_data[127:64], check_low, write_data[63:0]} ^ flip_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------
    // Banks 0 to 5 (slots 0 to 11) and banks 6 to 11 (slots 12 to 31) have a
    // read path each, so the two ports read at once unless they want the
    // same half. The RAM reads for the winner even when the winner must
    // wait, so the hazard compare stays out of the RAM control path. A read
    // of the word held in the write stage waits one cycle, because its RAM
    // write lands at the same edge.
    reg read_prefer_a;

    wire half_a = (ra_req_slot[4:1] >= UPPER_BANK);
    wire half_b = (rb_req_slot[4:1] >= UPPER_BANK);
    wire clash  = ra_req_valid && rb_req_valid && (half_a == half_b);

    wire read_hazard_a = stage_valid && (ra_req_slot == stage_slot) && (ra_req_index == stage_index);
    wire read_hazard_b = stage_valid && (rb_req_slot == stage_slot) && (rb_req_index == stage_index);

    wire read_win_a = ra_req_valid && (!clash || read_prefer_a);
    wire read_win_b = rb_req_valid && (!clash || !read_prefer_a);

    assign ra_req_ready = rst_n && !(clash && !read_prefer_a) && !read_hazard_a;
    assign rb_req_ready = rst_n && !(clash &&  read_prefer_a) && !read_hazard_b;

    wire read_take_a = ra_req_valid && ra_req_ready;
    wire read_take_b = rb_req_valid && rb_req_ready;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            read_prefer_a <= 1'b1;
        else if (clash)
            read_prefer_a <= !read_prefer_a;
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    // Every bank output is zero unless that bank was read, so each half
    // merges its banks with an OR instead of a multiplexer.
    wire [143:0] bank_q [0:BANKS-1];
    wire [4:0]   half_slot  [0:1];
    wire [7:0]   half_index [0:1];
    wire [1:0]   half_read;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_select
            wire from_a = read_win_a && (half_a == h);

            assign half_slot[h]  = from_a ? ra_req_slot  : rb_req_slot;
            assign half_index[h] = from_a ? ra_req_index : rb_req_index;
            assign half_read[h]  = from_a || (read_win_b && (half_b == h));
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            localparam HALF = (b >= UPPER_BANK) ? 1 : 0;

            wire [4:0] read_slot  = half_slot[HALF];
            wire [7:0] read_index = half_index[HALF];
            wire       write_here = stage_valid && (stage_slot[4:1] == b);
            wire       read_here  = half_read[HALF] && (read_slot[4:1] == b);

            staging_bank u_bank (
                .clk         (clk_core),
                .write_enable(write_here),
                .write_row   ({stage_slot[0], stage_index}),
                .write_code  (stage_code),
                .read_enable (read_here),
                .read_row    ({read_slot[0], read_index}),
                .read_code   (bank_q[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read pipelines, one per half
    // ------------------------------------------------------------------------
    reg  [1:0]   pipe1_valid;
    reg  [1:0]   pipe1_port_b;
    reg  [1:0]   pipe2_valid;
    reg  [1:0]   pipe2_port_b;
    reg  [143:0] pipe2_code [0:1];
    reg          pipe3_valid_a;
    reg          pipe3_valid_b;
    reg  [127:0] pipe3_data_a;
    reg  [127:0] pipe3_data_b;
    reg          pipe3_error_a;
    reg          pipe3_error_b;
    reg  [1:0]   pipe3_flagged;
    reg  [1:0]   pipe3_failed;

    wire [63:0] decoded_high  [0:1];
    wire [63:0] decoded_low   [0:1];
    wire [7:0]  syndrome_high [0:1];
    wire [7:0]  syndrome_low  [0:1];
    wire [1:0]  failed_high;
    wire [1:0]  failed_low;

    reg  [143:0] half_merge [0:1];
    integer k;

    always @* begin
        half_merge[0] = 144'd0;
        half_merge[1] = 144'd0;
        for (k = 0; k < BANKS; k = k + 1)
            half_merge[(k >= UPPER_BANK) ? 1 : 0] = half_merge[(k >= UPPER_BANK) ? 1 : 0] | bank_q[k];
    end

    generate
        for (h = 0; h < 2; h = h + 1) begin : g_half
            secded_72_decoder u_decode_high (.code(pipe2_code[h][143:72]), .data(decoded_high[h]),
                                             .syndrome(syndrome_high[h]), .uncorrectable(failed_high[h]));
            secded_72_decoder u_decode_low  (.code(pipe2_code[h][71:0]),   .data(decoded_low[h]),
                                             .syndrome(syndrome_low[h]),  .uncorrectable(failed_low[h]));

            always @(posedge clk_core or negedge rst_n) begin
                if (!rst_n) begin
                    pipe1_valid[h] <= 1'b0;
                    pipe2_valid[h] <= 1'b0;
                end else begin
                    pipe1_valid[h] <= (read_take_a && (half_a == h)) || (read_take_b && (half_b == h));
                    pipe2_valid[h] <= pipe1_valid[h];
                end
            end

            always @(posedge clk_core) begin
                pipe1_port_b[h]  <= !(read_take_a && (half_a == h));
                pipe2_port_b[h]  <= pipe1_port_b[h];
                pipe2_code[h]    <= half_merge[h];
                pipe3_flagged[h] <= pipe2_valid[h] && ((syndrome_high[h] != 8'd0) || (syndrome_low[h] != 8'd0));
                pipe3_failed[h]  <= pipe2_valid[h] && (failed_high[h] || failed_low[h]);
            end
        end
    endgenerate

    // Each port has at most one word in flight per cycle, so the half that
    // answers it is known from the valid bits.
    wire answer_a_high = pipe2_valid[1] && !pipe2_port_b[1];
    wire answer_b_high = pipe2_valid[1] &&  pipe2_port_b[1];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            pipe3_valid_a <= 1'b0;
            pipe3_valid_b <= 1'b0;
        end else begin
            pipe3_valid_a <= (pipe2_valid[0] && !pipe2_port_b[0]) || answer_a_high;
            pipe3_valid_b <= (pipe2_valid[0] &&  pipe2_port_b[0]) || answer_b_high;
        end
    end

    always @(posedge clk_core) begin
        pipe3_data_a  <= answer_a_high ? {decoded_high[1], decoded_low[1]} : {decoded_high[0], decoded_low[0]};
        pipe3_data_b  <= answer_b_high ? {decoded_high[1], decoded_low[1]} : {decoded_high[0], decoded_low[0]};
        pipe3_error_a <= answer_a_high ? (failed_high[1] || failed_low[1]) : (failed_high[0] || failed_low[0]);
        pipe3_error_b <= answer_b_high ? (failed_high[1] || failed_low[1]) : (failed_high[0] || failed_low[0]);
    end

    assign ra_rsp_valid = pipe3_valid_a;
    assign rb_rsp_valid = pipe3_valid_b;
    assign ra_rsp_data  = pipe3_data_a;
    assign rb_rsp_data  = pipe3_data_b;
    assign ra_rsp_error = pipe3_error_a;
    assign rb_rsp_error = pipe3_error_b;

    // ------------------------------------------------------------------------
    // Metadata
    // ------------------------------------------------------------------------
    // The metadata RAM is 144 bits wide like a bank. With half the width the
    // second half of a word would leave the RAM one cycle before the response,
    // and the RAM output delay plus a decode does not fit one cycle.
    wire [7:0] meta_check_high;
    wire [7:0] meta_check_low;

    secded_72_encoder u_encode_meta_high (.data(mw_data[127:64]), .check(meta_check_high));
    secded_72_encoder u_encode_meta_low  (.data(mw_data[63:0]),   .check(meta_check_low));

    reg         meta_stage_valid;
    reg [6:0]   meta_stage_word;
    reg [143:0] meta_stage_code;

    wire meta_hazard = meta_stage_valid && ({mr_req_slot, mr_req_index} == meta_stage_word);

    assign mw_ready     = rst_n;
    assign mr_req_ready = rst_n && !meta_hazard;

    wire meta_write_take = mw_valid && mw_ready;
    wire meta_read_take  = mr_req_valid && mr_req_ready;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            meta_stage_valid <= 1'b0;
        else
            meta_stage_valid <= meta_write_take;
    end

    always @(posedge clk_core) begin
        if (meta_write_take) begin
            meta_stage_word <= {mw_slot, mw_index};
            meta_stage_code <= {meta_check_high, mw_data[127:64], meta_check_low, mw_data[63:0]};
        end
    end

    wire [143:0] meta_q;

    staging_meta u_meta (
        .clk         (clk_core),
        .write_enable(meta_stage_valid),
        .write_row   (meta_stage_word),
        .write_code  (meta_stage_code),
        .read_enable (mr_req_valid),
        .read_row    ({mr_req_slot, mr_req_index}),
        .read_code   (meta_q)
    );

    reg         meta_valid1;
    reg         meta_valid2;
    reg         meta_valid3;
    reg [143:0] meta_code2;
    reg [127:0] meta_data3;
    reg         meta_flagged3;
    reg         meta_error3;

    wire [63:0] meta_decoded_high;
    wire [63:0] meta_decoded_low;
    wire [7:0]  meta_syndrome_high;
    wire [7:0]  meta_syndrome_low;
    wire        meta_failed_high;
    wire        meta_failed_low;

    secded_72_decoder u_decode_meta_high (.code(meta_code2[143:72]), .data(meta_decoded_high),
                                          .syndrome(meta_syndrome_high), .uncorrectable(meta_failed_high));
    secded_72_decoder u_decode_meta_low  (.code(meta_code2[71:0]),   .data(meta_decoded_low),
                                          .syndrome(meta_syndrome_low),  .uncorrectable(meta_failed_low));

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            meta_valid1 <= 1'b0;
            meta_valid2 <= 1'b0;
            meta_valid3 <= 1'b0;
        end else begin
            meta_valid1 <= meta_read_take;
            meta_valid2 <= meta_valid1;
            meta_valid3 <= meta_valid2;
        end
    end

    always @(posedge clk_core) begin
        meta_code2      <= meta_q;
        meta_data3      <= {meta_decoded_high, meta_decoded_low};
        meta_flagged3   <= (meta_syndrome_high != 8'd0) || (meta_syndrome_low != 8'd0);
        meta_error3     <= meta_failed_high || meta_failed_low;
    end

    assign mr_rsp_valid = meta_valid3;
    assign mr_rsp_data  = meta_data3;
    assign mr_rsp_error = meta_error3;

    // ------------------------------------------------------------------------
    // ECC events
    // ------------------------------------------------------------------------
    // The pulses follow the response by one cycle, to keep the decoder
    // flags off the event path. A word with a nonzero syndrome counts as
    // corrected unless one of its halves is uncorrectable. Up to three
    // events of one cycle are counted, the extra ones in later cycles, and
    // a backlog beyond three is dropped from the counters.
    wire [1:0] corrected_now     = {1'b0, pipe3_flagged[0] && !pipe3_failed[0]} +
                                   {1'b0, pipe3_flagged[1] && !pipe3_failed[1]} +
                                   {1'b0, meta_valid3 && meta_flagged3 && !meta_error3};
    wire [1:0] uncorrectable_now = {1'b0, pipe3_failed[0]} + {1'b0, pipe3_failed[1]} +
                                   {1'b0, meta_valid3 && meta_error3};

    reg  [1:0] corrected_owed;
    reg  [1:0] uncorrectable_owed;

    wire [2:0] corrected_due     = {1'b0, corrected_owed} + {1'b0, corrected_now};
    wire [2:0] uncorrectable_due = {1'b0, uncorrectable_owed} + {1'b0, uncorrectable_now};

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            ecc_corrected      <= 1'b0;
            ecc_uncorrectable  <= 1'b0;
            corrected_owed     <= 2'd0;
            uncorrectable_owed <= 2'd0;
        end else begin
            ecc_corrected      <= (corrected_due != 3'd0);
            ecc_uncorrectable  <= (uncorrectable_due != 3'd0);
            corrected_owed     <= (corrected_due > 3'd3) ? 2'd3 :
                                  (corrected_due == 3'd0) ? 2'd0 : corrected_due[1:0] - 2'd1;
            uncorrectable_owed <= (uncorrectable_due > 3'd3) ? 2'd3 :
                                  (uncorrectable_due == 3'd0) ? 2'd0 : uncorrectable_due[1:0] - 2'd1;
        end
    end

endmodule
