// ============================================================================
// sweep_engine.v : key rotation sweep and the lock-table request order
// ============================================================================
// Every lock-table operation, host lookups included, leaves through the
// single request port below, so the client order is the order in which
// this unit issues them.
module sweep_engine (
    input  wire         clk_core,
    input  wire         arst_core_n,

    // registers 0x200 to 0x2FF
    input  wire         ctl_valid,
    input  wire         ctl_write,
    input  wire [7:0]   ctl_addr,
    input  wire [31:0]  ctl_wdata,
    output reg          ctl_ack,
    output reg  [31:0]  ctl_rdata,

    input  wire         media_link_lost,
    input  wire         session_open,
    input  wire [15:0]  session_epoch,

    // volume registers in the scheduler
    output reg          sv_valid,
    input  wire         sv_ready,
    output reg  [5:0]   sv_volume,
    input  wire         sv_rsp_valid,
    // only the valid bit of the old key is checked here, because a read
    // takes its slot from the metadata
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   sv_old_key,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   sv_new_key,
    input  wire [31:0]  sv_size,
    input  wire [31:0]  sv_watermark,
    output reg          wm_valid,
    input  wire         wm_ready,
    output wire [5:0]   wm_volume,
    output wire [31:0]  wm_value,
    output wire         sweep_running,
    output wire [5:0]   sweep_volume,

    // sweep sectors to the encrypt lane
    output reg          se_valid,
    input  wire         se_ready,
    input  wire         se_refused,
    output reg  [1:0]   se_stripe,
    output reg  [2:0]   se_index,
    output reg  [4:0]   se_slot,
    output wire [5:0]   se_volume,
    output reg  [31:0]  se_lba,
    output wire [6:0]   se_key_slot,

    // host lock checks and their answers
    input  wire         lk_valid,
    output wire         lk_ready,
    input  wire [4:0]   lk_tag,
    input  wire [5:0]   lk_volume,
    input  wire [28:0]  lk_stripe_first,
    input  wire [28:0]  lk_stripe_last,
    output wire         lr_valid,
    input  wire         lr_ready,
    output wire         lr_insert,
    output wire [4:0]   lr_tag,
    output wire         lr_locked,
    output wire [1:0]   lr_lock,
    output wire [5:0]   lr_volume,
    output wire [28:0]  lr_stripe,
    output wire [3:0]   held_valid,
    output wire [23:0]  held_volume,
    output wire [115:0] held_stripe,
    input  wire [3:0]   drain_empty,
    input  wire         epoch_request,
    output reg          epoch_valid,
    output reg  [15:0]  epoch_value,

    // media transport
    output reg          smsg_valid,
    input  wire         smsg_ready,
    output reg  [95:0]  smsg_data,
    // sweep ids are 64 + stripe and sweep slots 18 + pool index, so only the
    // low bits are decoded; the status of a failed read is not kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         sc_valid,
    output wire         sc_ready,
    input  wire         ctl_write_ack,
    input  wire [7:0]   ctl_id,
    input  wire [2:0]   ctl_index,
    input  wire [1:0]   ctl_status,
    input  wire         sf_valid,
    output wire         sf_ready,
    input  wire [7:0]   wf_id,
    input  wire [2:0]   wf_index,
    input  wire [4:0]   wf_slot,
    input  wire [1:0]   wf_outcome,
    input  wire [2:0]   wf_code,
    input  wire [7:0]   rq_id,
    input  wire [2:0]   rq_index,
    output wire         sq_ok,
    output wire [4:0]   sq_slot,
    output wire [31:0]  sq_lba,
    output wire [5:0]   sq_volume,
    input  wire         sr_valid,
    output wire         sr_ready,
    input  wire [7:0]   rr_id,
    input  wire [2:0]   rr_index,
    input  wire [4:0]   rr_slot,
    input  wire [1:0]   rr_kind,
    input  wire [2:0]   rr_status,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         rx_idle,

    // lock-table client
    output reg          lc_req_valid,
    input  wire         lc_req_ready,
    output reg  [2:0]   lc_req_op,
    output reg  [4:0]   lc_req_id,
    output reg  [5:0]   lc_req_volume,
    output reg  [28:0]  lc_req_stripe_first,
    output reg  [28:0]  lc_req_stripe_last,
    output reg  [35:0]  lc_req_data,
    input  wire         lc_rsp_valid,
    input  wire [2:0]   lc_rsp_op,
    input  wire [4:0]   lc_rsp_id,
    input  wire         lc_rsp_locked,
    input  wire [1:0]   lc_rsp_lock,
    input  wire [35:0]  lc_rsp_data,
    input  wire         client_ready,

    // events
    output reg          sector_acked,
    output reg          halted,
    output reg          protocol_error
);

    localparam [2:0] OP_LOOKUP  = 3'd0;
    localparam [2:0] OP_INSERT  = 3'd1;
    localparam [2:0] OP_RELEASE = 3'd2;
    localparam [2:0] OP_WRITE   = 3'd3;
    localparam [2:0] OP_READ    = 3'd4;
    localparam [2:0] OP_EPOCH   = 3'd5;

    localparam [3:0] STATE_IDLE    = 4'b0000;
    localparam [3:0] STATE_RUNNING = 4'b0001;
    localparam [3:0] STATE_HALTED  = 4'b0010;
    localparam [3:0] STATE_DONE    = 4'b0100;
    localparam [3:0] STATE_FAILED  = 4'b1010;

    // sector states of a stripe
    localparam [2:0] SEC_NONE  = 3'd0;
    localparam [2:0] SEC_WANT  = 3'd1;
    localparam [2:0] SEC_REQ   = 3'd2;
    localparam [2:0] SEC_GRANT = 3'd3;
    localparam [2:0] SEC_PLAIN = 3'd4;
    localparam [2:0] SEC_WRITE = 3'd5;
    localparam [2:0] SEC_ACK   = 3'd6;
    localparam [2:0] SEC_DONE  = 3'd7;

    // stripe phases
    localparam [1:0] STRIPE_FREE   = 2'd0;
    localparam [1:0] STRIPE_INSERT = 2'd1;
    localparam [1:0] STRIPE_DRAIN  = 2'd2;
    localparam [1:0] STRIPE_WORK   = 2'd3;

    // read request of a stripe
    localparam [1:0] REQ_NONE = 2'd0;
    localparam [1:0] REQ_SENT = 2'd1;
    localparam [1:0] REQ_OPEN = 2'd2;

    localparam [4:0] FIRST_SWEEP_SLOT = 5'd18;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    integer i;
    integer k;
    integer p;
    integer q;

    // ========================================================================
    // Sweep context
    // ========================================================================
    reg  [3:0]  state;
    reg  [5:0]  volume;
    reg  [31:0] end_lba;
    reg  [31:0] failed_lba;
    reg  [31:0] mark;
    reg  [31:0] next_lba;
    reg  [6:0]  new_slot;
    reg         halting;
    reg         failing;
    reg  [5:0]  set_volume;
    reg  [31:0] set_end;
    reg         record_valid;
    reg  [3:0]  se_entry;

    assign sweep_running = (state == STATE_RUNNING);
    assign sweep_volume  = volume;
    assign se_volume     = volume;
    assign se_key_slot   = new_slot;
    assign wm_volume     = volume;
    assign wm_value      = mark;

    // stripes
    reg  [1:0]  stripe_phase [0:1];
    reg  [28:0] stripe_number [0:1];
    reg  [31:0] stripe_first [0:1];
    reg  [31:0] stripe_last  [0:1];
    reg  [1:0]  request      [0:1];
    reg  [31:0] request_lba  [0:1];
    reg         recovering   [0:1];
    reg  [2:0]  sector       [0:15];
    reg  [7:0]  reread       [0:1];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_held
            if (g < 2) begin : g_used
                assign held_valid[g]          = (stripe_phase[g] != STRIPE_FREE);
                assign held_volume[6*g +: 6]  = volume;
                assign held_stripe[29*g +: 29] = stripe_number[g];
            end else begin : g_spare
                assign held_valid[g]          = 1'b0;
                assign held_volume[6*g +: 6]  = 6'd0;
                assign held_stripe[29*g +: 29] = 29'd0;
            end
        end
    endgenerate

    // sweep pool slots 18 to 23
    reg  [5:0] slot_owned;
    reg        slot_stripe [0:5];
    reg  [2:0] slot_index  [0:5];

    reg  [2:0] free_slot;
    reg        slot_free;

    always @* begin
        free_slot = 3'd0;
        slot_free = 1'b0;
        for (i = 5; i >= 0; i = i - 1)
            if (!slot_owned[i]) begin
                free_slot = i[2:0];
                slot_free = 1'b1;
            end
    end

    // sector counts per stripe
    reg [15:0] is_want;
    reg [15:0] is_req;
    reg [15:0] is_grant;
    reg [15:0] is_plain;
    reg [15:0] is_write;
    reg [15:0] is_ack;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            is_want[i]  = (sector[i] == SEC_WANT);
            is_req[i]   = (sector[i] == SEC_REQ);
            is_grant[i] = (sector[i] == SEC_GRANT);
            is_plain[i] = (sector[i] == SEC_PLAIN);
            is_write[i] = (sector[i] == SEC_WRITE);
            is_ack[i]   = (sector[i] == SEC_ACK);
        end
    end

    wire [1:0] reads_busy  = {|(is_req[15:8] | is_grant[15:8]), |(is_req[7:0] | is_grant[7:0])};
    wire [1:0] writes_busy = {|(is_write[15:8] | is_ack[15:8]), |(is_write[7:0] | is_ack[7:0])};
    wire [1:0] any_want    = {|is_want[15:8], |is_want[7:0]};

    // ========================================================================
    // Queries of the media transport
    // ========================================================================
    // Sectors are kept by their place in the aligned stripe. A read frame
    // counts from its request, a write and its acknowledgement from the
    // first sector of the stripe's first request.
    wire        query_stripe = rq_id[0];
    wire [2:0]  query_sector = request_lba[query_stripe][2:0] + rq_index;
    wire [3:0]  query_entry  = {query_stripe, query_sector};

    reg [5:0] query_slot_hit;

    always @* begin
        query_slot_hit = 6'd0;
        for (i = 5; i >= 0; i = i - 1)
            if (slot_owned[i] && slot_stripe[i] == query_stripe && slot_index[i] == query_sector)
                query_slot_hit = {1'b1, i[4:0]};
    end

    assign sq_ok     = (rq_id[7:1] == 7'b0100000) && (stripe_phase[query_stripe] == STRIPE_WORK) &&
                       (request[query_stripe] == REQ_OPEN) && (sector[query_entry] == SEC_GRANT) &&
                       !recovering[query_stripe] && query_slot_hit[5];
    assign sq_slot   = FIRST_SWEEP_SLOT + query_slot_hit[4:0];
    assign sq_lba    = {stripe_number[query_stripe], query_sector};
    assign sq_volume = volume;

    // ========================================================================
    // Lock-table requests
    // ========================================================================
    // Inserts, releases and record words of the sweep wait in one register,
    // so they keep their order among themselves.
    reg        own_valid;
    reg  [2:0] own_op;
    reg  [1:0] own_id;
    reg  [35:0] own_data;
    reg        prefer_host;
    reg        epoch_pending;

    wire own_take   = !lc_req_valid && !epoch_pending && own_valid && (!lk_valid || !prefer_host);
    wire host_take  = !lc_req_valid && !epoch_pending && lk_valid && (!own_valid || prefer_host) &&
                      lr_room;
    wire lr_room;

    assign lk_ready = rst_n && host_take;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lc_req_valid        <= 1'b0;
            lc_req_op           <= OP_LOOKUP;
            lc_req_id           <= 5'd0;
            lc_req_volume       <= 6'd0;
            lc_req_stripe_first <= 29'd0;
            lc_req_stripe_last  <= 29'd0;
            lc_req_data         <= 36'd0;
            prefer_host         <= 1'b1;
            epoch_pending       <= 1'b0;
        end else begin
            if (epoch_request)
                epoch_pending <= 1'b1;
            if (lc_req_valid && lc_req_ready) begin
                lc_req_valid <= 1'b0;
            end else if (!lc_req_valid) begin
                if (epoch_pending) begin
                    lc_req_valid  <= 1'b1;
                    lc_req_op     <= OP_EPOCH;
                    lc_req_id     <= 5'd0;
                    epoch_pending <= epoch_request;
                end else if (host_take) begin
                    lc_req_valid        <= 1'b1;
                    lc_req_op           <= OP_LOOKUP;
                    lc_req_id           <= lk_tag;
                    lc_req_volume       <= lk_volume;
                    lc_req_stripe_first <= lk_stripe_first;
                    lc_req_stripe_last  <= lk_stripe_last;
                    prefer_host         <= 1'b0;
                end else if (own_take) begin
                    lc_req_valid        <= 1'b1;
                    lc_req_op           <= own_op;
                    lc_req_id           <= {3'd0, own_id};
                    lc_req_volume       <= volume;
                    lc_req_stripe_first <= stripe_number[own_id[0]];
                    lc_req_stripe_last  <= stripe_number[own_id[0]];
                    lc_req_data         <= own_data;
                    prefer_host         <= 1'b1;
                end
            end
        end
    end

    // answers for the scheduler, lookups and inserts in client order
    wire [43:0] answer_head;
    wire        answer_empty;
    wire [3:0]  answer_count;
    wire        answer_for_scheduler = lc_rsp_valid && (lc_rsp_op == OP_LOOKUP || lc_rsp_op == OP_INSERT);
    wire        answer_insert        = (lc_rsp_op == OP_INSERT);

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(44), .ADDR_BITS(3)) u_answers (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (answer_for_scheduler),
        .push_data ({answer_insert, lc_rsp_id, lc_rsp_locked, answer_insert ? lc_rsp_id[1:0] : lc_rsp_lock,
                     volume, answer_insert ? stripe_number[lc_rsp_id[0]] : 29'd0}),
        .full      (),
        .pop       (lr_ready),
        .head      (answer_head),
        .empty     (answer_empty),
        .count     (answer_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // a lookup is sent only when its answer has room, counting the one
    // that may be on its way
    assign lr_room = (answer_count < 4'd6);

    assign lr_valid  = rst_n && !answer_empty;
    assign lr_insert = answer_head[43];
    assign lr_tag    = answer_head[42:38];
    assign lr_locked = answer_head[37];
    assign lr_lock   = answer_head[36:35];
    assign lr_volume = answer_head[34:29];
    assign lr_stripe = answer_head[28:0];

    wire insert_delivered = lr_valid && lr_ready && lr_insert;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            epoch_valid <= 1'b0;
            epoch_value <= 16'd0;
        end else begin
            epoch_valid <= lc_rsp_valid && (lc_rsp_op == OP_EPOCH);
            if (lc_rsp_valid && lc_rsp_op == OP_EPOCH)
                epoch_value <= lc_rsp_data[15:0];
        end
    end

    // ========================================================================
    // Control and the record
    // ========================================================================
    // Record words: 0 valid mark, state and volume, 1 watermark, 2 end,
    // 3 failed LBA. Dirty words are written in order.
    reg  [3:0] record_dirty;
    reg  [2:0] restore_step;
    reg        mark_dirty;
    reg  [1:0] start_step;
    reg        start_request;

    wire [35:0] record_word_0 = {8'h5A, 16'd0, state, 2'd0, volume};

    wire control_write  = ctl_valid && ctl_write && (ctl_addr == 8'h08);
    wire one_bit        = (ctl_wdata[2:0] == 3'b001) || (ctl_wdata[2:0] == 3'b010) || (ctl_wdata[2:0] == 3'b100);
    wire want_start     = control_write && one_bit && ctl_wdata[0] && (state != STATE_RUNNING) && !restoring;
    wire want_halt      = control_write && one_bit && ctl_wdata[1] && (state == STATE_RUNNING) && !halting && !failing;
    wire want_resume    = control_write && one_bit && ctl_wdata[2] && state[1] && !restoring;

    // ========================================================================
    // Per-cycle work: one event from the transports
    // ========================================================================
    wire event_read_ready = sc_valid && !ctl_write_ack;
    wire event_write_ack  = sc_valid && ctl_write_ack;

    // events are always taken, except in reset
    reg alive;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            alive <= 1'b0;
        else
            alive <= 1'b1;
    end

    assign sc_ready = alive;
    assign sf_ready = alive;
    assign sr_ready = alive;

    wire        sc_stripe  = ctl_id[0];
    wire [2:0]  sc_sector  = ctl_index + stripe_first[sc_stripe][2:0];
    wire        sf_stripe  = wf_id[0];
    wire [2:0]  sf_sector  = wf_index + stripe_first[sf_stripe][2:0];
    wire        sr_stripe  = rr_id[0];
    wire [2:0]  sr_sector  = request_lba[sr_stripe][2:0] + rr_index;
    wire [2:0]  sf_slot    = wf_slot[2:0] - FIRST_SWEEP_SLOT[2:0];
    wire [2:0]  rr_slot_at = rr_slot[2:0] - FIRST_SWEEP_SLOT[2:0];

    // frames of the old session finish in the transport after a link loss
    reg rx_drained;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            rx_drained <= 1'b1;
        else if (media_link_lost)
            rx_drained <= 1'b0;
        else if (rx_idle)
            rx_drained <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Choices of the cycle
    // ------------------------------------------------------------------------
    wire active   = (state == STATE_RUNNING);
    wire writing  = active && !halting;
    wire reading  = active && !halting && !failing;

    // lowest decrypted sector to encrypt
    reg       plain_found;
    reg [3:0] plain_entry;

    always @* begin
        plain_found = 1'b0;
        plain_entry = 4'd0;
        for (i = 15; i >= 0; i = i - 1)
            if (is_plain[i]) begin
                plain_found = 1'b1;
                plain_entry = i[3:0];
            end
    end

    // read requests and grants, one message at a time
    reg       grant_found;
    reg [3:0] grant_entry;

    always @* begin
        grant_found = 1'b0;
        grant_entry = 4'd0;
        for (i = 15; i >= 0; i = i - 1)
            if (is_req[i] && request[i / 8] == REQ_OPEN && !recovering[i / 8]) begin
                grant_found = 1'b1;
                grant_entry = i[3:0];
            end
    end

    // a run of wanted sectors of one stripe for its next read request
    reg       run_found;
    reg       run_stripe;
    reg [2:0] run_first;
    reg [2:0] run_count;
    reg       run_open;

    always @* begin
        run_found  = 1'b0;
        run_stripe = 1'b0;
        run_first  = 3'd0;
        run_count  = 3'd0;
        for (k = 1; k >= 0; k = k - 1)
            if (stripe_phase[k] == STRIPE_WORK && request[k] == REQ_NONE && any_want[k] &&
                !reads_busy[k] && !recovering[k]) begin
                run_found  = 1'b1;
                run_stripe = k[0];
            end
        for (i = 7; i >= 0; i = i - 1)
            if (is_want[{run_stripe, i[2:0]}])
                run_first = i[2:0];
        run_open = 1'b1;
        for (i = 0; i < 8; i = i + 1)
            if (i[2:0] > run_first) begin
                if (run_open && is_want[{run_stripe, i[2:0]}])
                    run_count = run_count + 3'd1;
                else
                    run_open = 1'b0;
            end
    end

    // the stripe that holds the watermark
    wire [1:0] mark_here;

    assign mark_here[0] = (stripe_phase[0] == STRIPE_WORK) && (mark >= stripe_first[0]) && (mark <= stripe_last[0]);
    assign mark_here[1] = (stripe_phase[1] == STRIPE_WORK) && (mark >= stripe_first[1]) && (mark <= stripe_last[1]);

    // The watermark stands still from a halt on, because a stripe released
    // during the halt may already carry host writes under the old key.
    wire mark_step = active && !halting && !restoring &&
                     ((mark_here[0] && sector[{1'b0, mark[2:0]}] == SEC_DONE) ||
                      (mark_here[1] && sector[{1'b1, mark[2:0]}] == SEC_DONE));

    // a stripe is released when the watermark has passed it, or when a
    // halted or failing sweep has nothing of it outstanding
    reg [1:0] releasable;

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            releasable[k] = (stripe_phase[k] == STRIPE_WORK) && !mark_dirty && !record_dirty[1] && !recovering[k] &&
                            ((mark > stripe_last[k]) ||
                             ((halting || failing || !active) && request[k] == REQ_NONE && !reads_busy[k] &&
                              !writes_busy[k] && (halting || !(|(is_plain[8*k +: 8])))));
        end
    end

    wire restoring = (restore_step != 3'd5);

    // ========================================================================
    // Main sequence
    // ========================================================================
    reg [1:0] free_stripe;
    reg       have_free_stripe;

    always @* begin
        have_free_stripe = 1'b0;
        free_stripe      = 2'd0;
        for (k = 1; k >= 0; k = k - 1)
            if (stripe_phase[k] == STRIPE_FREE) begin
                have_free_stripe = 1'b1;
                free_stripe      = k[1:0];
            end
    end

    wire stripes_idle = (stripe_phase[0] == STRIPE_FREE) && (stripe_phase[1] == STRIPE_FREE);

    wire [31:0] start_mark = (start_step == 2'd1) ? sv_watermark : mark;
    wire [31:0] start_end  = (start_step == 2'd1) ? set_end : end_lba;

    wire [28:0] new_stripe      = next_lba[31:3];
    wire [31:0] new_stripe_end  = {next_lba[31:3], 3'b111};
    wire [31:0] new_last        = (new_stripe_end < end_lba - 32'd1) ? new_stripe_end : end_lba - 32'd1;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            volume         <= 6'd0;
            end_lba        <= 32'd0;
            failed_lba     <= 32'd0;
            mark           <= 32'd0;
            next_lba       <= 32'd0;
            new_slot       <= 7'd0;
            halting        <= 1'b0;
            failing        <= 1'b0;
            set_volume     <= 6'd0;
            set_end        <= 32'd0;
            record_valid   <= 1'b0;
            se_entry       <= 4'd0;
            restore_step   <= 3'd0;
            record_dirty   <= 4'd0;
            mark_dirty     <= 1'b0;
            start_step     <= 2'd0;
            start_request  <= 1'b0;
            own_valid      <= 1'b0;
            own_op         <= OP_READ;
            own_id         <= 2'd0;
            own_data       <= 36'd0;
            sv_valid       <= 1'b0;
            sv_volume      <= 6'd0;
            wm_valid       <= 1'b0;
            se_valid       <= 1'b0;
            se_stripe      <= 2'd0;
            se_index       <= 3'd0;
            se_slot        <= 5'd0;
            se_lba         <= 32'd0;
            smsg_valid     <= 1'b0;
            smsg_data      <= 96'd0;
            slot_owned     <= 6'd0;
            sector_acked   <= 1'b0;
            halted         <= 1'b0;
            protocol_error <= 1'b0;
            ctl_ack        <= 1'b0;
            ctl_rdata      <= 32'd0;
            for (q = 0; q < 2; q = q + 1) begin
                stripe_phase[q]  <= STRIPE_FREE;
                stripe_number[q] <= 29'd0;
                stripe_first[q]  <= 32'd0;
                stripe_last[q]   <= 32'd0;
                request[q]       <= REQ_NONE;
                request_lba[q]   <= 32'd0;
                recovering[q]    <= 1'b0;
                reread[q]        <= 8'd0;
            end
            for (p = 0; p < 16; p = p + 1)
                sector[p] <= SEC_NONE;
            for (p = 0; p < 6; p = p + 1) begin
                slot_stripe[p] <= 1'b0;
                slot_index[p]  <= 3'd0;
            end
        end else begin
            sector_acked   <= 1'b0;
            halted         <= 1'b0;
            protocol_error <= 1'b0;

            if (own_take)
                own_valid <= 1'b0;
            if (sv_valid && sv_ready)
                sv_valid <= 1'b0;
            if (wm_valid && wm_ready)
                wm_valid <= 1'b0;

            // ----------------------------------------------------------------
            // Registers
            // ----------------------------------------------------------------
            ctl_ack   <= ctl_valid;
            ctl_rdata <= 32'd0;
            if (ctl_valid && !ctl_write) begin
                case (ctl_addr)
                    8'h00:   ctl_rdata <= {26'd0, set_volume};
                    8'h04:   ctl_rdata <= set_end;
                    8'h0C:   ctl_rdata <= {28'd0, state};
                    8'h10:   ctl_rdata <= failed_lba;
                    default: ctl_rdata <= 32'd0;
                endcase
            end
            if (ctl_valid && ctl_write && state != STATE_RUNNING) begin
                if (ctl_addr == 8'h00)
                    set_volume <= ctl_wdata[5:0];
                if (ctl_addr == 8'h04)
                    set_end <= ctl_wdata;
            end

            // ----------------------------------------------------------------
            // Record restore after a core reset
            // ----------------------------------------------------------------
            if (lc_rsp_valid && lc_rsp_op == OP_READ && restoring) begin
                case (lc_rsp_id[1:0])
                    2'd0: begin
                        record_valid <= (lc_rsp_data[35:28] == 8'h5A);
                        if (lc_rsp_data[35:28] == 8'h5A) begin
                            volume     <= lc_rsp_data[5:0];
                            set_volume <= lc_rsp_data[5:0];
                            state      <= (lc_rsp_data[11:8] == STATE_RUNNING) ? STATE_HALTED : lc_rsp_data[11:8];
                        end
                    end
                    2'd1: if (record_valid) mark <= lc_rsp_data[31:0];
                    2'd2: begin
                        if (record_valid) begin
                            end_lba <= lc_rsp_data[31:0];
                            set_end <= lc_rsp_data[31:0];
                        end
                    end
                    default: begin
                        restore_step <= 3'd5;
                        if (record_valid) begin
                            failed_lba <= lc_rsp_data[31:0];
                            wm_valid   <= 1'b1;
                        end
                    end
                endcase
            end

            // ----------------------------------------------------------------
            // Start, halt, resume
            // ----------------------------------------------------------------
            if (want_start || want_resume) begin
                start_request <= 1'b1;
                start_step    <= want_start ? 2'd1 : 2'd2;
                sv_valid      <= 1'b1;
                sv_volume     <= want_start ? set_volume : volume;
            end
            if (want_halt)
                halting <= 1'b1;

            if (start_request && sv_rsp_valid) begin
                start_request <= 1'b0;
                if (start_step == 2'd1) begin
                    volume  <= sv_volume;
                    end_lba <= set_end;
                    mark    <= sv_watermark;
                end
                new_slot <= sv_new_key[6:0];
                halting  <= 1'b0;
                failing  <= 1'b0;
                record_dirty <= 4'b1111;
                if (!sv_old_key[7] || !sv_new_key[7] || (start_step == 2'd1 && set_end > sv_size)) begin
                    state      <= STATE_FAILED;
                    failed_lba <= start_mark;
                    halted     <= 1'b1;
                end else if (start_mark >= start_end) begin
                    state <= STATE_DONE;
                end else begin
                    state    <= STATE_RUNNING;
                    next_lba <= start_mark;
                end
            end

            for (q = 0; q < 2; q = q + 1) begin
                if (stripe_phase[q] == STRIPE_INSERT && insert_delivered && lr_lock[0] == q[0])
                    stripe_phase[q] <= STRIPE_DRAIN;
                if (stripe_phase[q] == STRIPE_DRAIN && drain_empty[q])
                    stripe_phase[q] <= STRIPE_WORK;
            end

            // ----------------------------------------------------------------
            // Read requests and grants
            // ----------------------------------------------------------------
            if (smsg_valid && smsg_ready)
                smsg_valid <= 1'b0;
            if (!smsg_valid && session_open) begin
                if (grant_found && slot_free) begin
                    smsg_valid <= 1'b1;
                    smsg_data  <= {8'h33, 7'b0100000, grant_entry[3], 5'd0,
                                   grant_entry[2:0] - request_lba[grant_entry[3]][2:0], 8'd0,
                                   request_lba[grant_entry[3]], 10'd0, volume, session_epoch};
                    sector[grant_entry]    <= SEC_GRANT;
                    slot_owned[free_slot]  <= 1'b1;
                    slot_stripe[free_slot] <= grant_entry[3];
                    slot_index[free_slot]  <= grant_entry[2:0];
                end else if (run_found && reading) begin
                    smsg_valid <= 1'b1;
                    smsg_data  <= {8'h32, 7'b0100000, run_stripe, 5'd0, run_count, 8'd2,
                                   stripe_number[run_stripe], run_first, 10'd0, volume, session_epoch};
                    request[run_stripe]     <= REQ_SENT;
                    request_lba[run_stripe] <= {stripe_number[run_stripe], run_first};
                    for (p = 0; p < 8; p = p + 1)
                        if (p[2:0] >= run_first && p[2:0] <= run_first + run_count)
                            sector[{run_stripe, p[2:0]}] <= SEC_REQ;
                end
            end
            for (q = 0; q < 2; q = q + 1)
                if (request[q] == REQ_OPEN && !reads_busy[q])
                    request[q] <= REQ_NONE;

            // ----------------------------------------------------------------
            // Events from the bridge and the transport
            // ----------------------------------------------------------------
            if (event_read_ready) begin
                if (request[sc_stripe] == REQ_SENT)
                    request[sc_stripe] <= REQ_OPEN;
                else
                    protocol_error <= 1'b1;
            end
            if (event_write_ack) begin
                if (sector[{sc_stripe, sc_sector}] == SEC_ACK) begin
                    if (ctl_status == 2'd0) begin
                        sector[{sc_stripe, sc_sector}] <= SEC_DONE;
                        sector_acked                   <= 1'b1;
                    end else begin
                        sector[{sc_stripe, sc_sector}] <= SEC_WANT;
                        fail_at(sc_stripe, sc_sector);
                    end
                end else begin
                    protocol_error <= 1'b1;
                end
            end

            if (sr_valid) begin
                slot_owned[rr_slot_at] <= 1'b0;
                if (sector[{sr_stripe, sr_sector}] == SEC_GRANT) begin
                    case (rr_kind)
                        2'd0: begin
                            if (writing) begin
                                sector[{sr_stripe, sr_sector}] <= SEC_PLAIN;
                                slot_owned[rr_slot_at]         <= 1'b1;
                            end else begin
                                sector[{sr_stripe, sr_sector}] <= SEC_WANT;
                            end
                        end
                        2'd1, 2'd2: begin
                            sector[{sr_stripe, sr_sector}] <= SEC_DONE;
                            sector_acked                   <= 1'b1;
                        end
                        default: begin
                            sector[{sr_stripe, sr_sector}] <= SEC_WANT;
                            fail_at(sr_stripe, sr_sector);
                        end
                    endcase
                end
            end

            if (sf_valid) begin
                slot_owned[sf_slot] <= 1'b0;
                if (sector[{sf_stripe, sf_sector}] == SEC_WRITE) begin
                    case (wf_outcome)
                        2'd0: sector[{sf_stripe, sf_sector}] <= SEC_ACK;
                        2'd2: sector[{sf_stripe, sf_sector}] <= SEC_WANT;
                        default: begin
                            // one more read after a double-bit error in staging
                            sector[{sf_stripe, sf_sector}] <= SEC_WANT;
                            if (wf_code == 3'd4 && !reread[sf_stripe][sf_sector])
                                reread[sf_stripe][sf_sector] <= 1'b1;
                            else
                                fail_at(sf_stripe, sf_sector);
                        end
                    endcase
                end
            end

            // ----------------------------------------------------------------
            // Encrypt under the new key
            // ----------------------------------------------------------------
            if (se_valid && se_ready) begin
                se_valid <= 1'b0;
                if (se_refused) begin
                    sector[se_entry]    <= SEC_WANT;
                    slot_owned[se_slot[2:0] - FIRST_SWEEP_SLOT[2:0]] <= 1'b0;
                    fail_at(se_entry[3], se_entry[2:0]);
                end else begin
                    sector[se_entry] <= SEC_WRITE;
                end
            end else if (!se_valid && writing && plain_found && session_open) begin
                se_valid  <= 1'b1;
                se_entry  <= plain_entry;
                se_stripe <= {1'b0, plain_entry[3]};
                se_index  <= plain_entry[2:0] - stripe_first[plain_entry[3]][2:0];
                se_slot   <= FIRST_SWEEP_SLOT + plain_slot(plain_entry);
                se_lba    <= {stripe_number[plain_entry[3]], plain_entry[2:0]};
            end

            // a halt discards decrypted data
            if (!writing)
                for (p = 0; p < 16; p = p + 1)
                    if (is_plain[p] && !(se_valid && se_entry == p[3:0])) begin
                        sector[p] <= SEC_WANT;
                        for (q = 0; q < 6; q = q + 1)
                            if (slot_owned[q] && slot_stripe[q] == p[3] && slot_index[q] == p[2:0])
                                slot_owned[q] <= 1'b0;
                    end

            // ----------------------------------------------------------------
            // Link loss and recovery
            // ----------------------------------------------------------------
            // Stripes keep their locks. Once the old session's frames have
            // left the transport, every sector not yet acknowledged is read
            // again, and one already rewritten is then seen under the new key.
            for (q = 0; q < 2; q = q + 1) begin
                if (media_link_lost && stripe_phase[q] == STRIPE_WORK) begin
                    recovering[q] <= 1'b1;
                    request[q]    <= REQ_NONE;
                end
                if (recovering[q] && rx_drained && !(|(is_write[8*q +: 8])) && !media_link_lost) begin
                    recovering[q] <= 1'b0;
                    for (p = 0; p < 8; p = p + 1)
                        if (sector[8*q + p] == SEC_REQ || sector[8*q + p] == SEC_GRANT ||
                            sector[8*q + p] == SEC_PLAIN || sector[8*q + p] == SEC_ACK)
                            sector[8*q + p] <= SEC_WANT;
                    for (p = 0; p < 6; p = p + 1)
                        if (slot_stripe[p] == q[0])
                            slot_owned[p] <= 1'b0;
                end
            end

            // ----------------------------------------------------------------
            // Watermark
            // ----------------------------------------------------------------
            if (mark_step) begin
                mark            <= mark + 32'd1;
                mark_dirty      <= 1'b1;
                record_dirty[1] <= 1'b1;
            end else if (mark_dirty && !wm_valid) begin
                wm_valid   <= 1'b1;
                mark_dirty <= 1'b0;
            end

            // ----------------------------------------------------------------
            // Own lock-table operations, one at a time
            // ----------------------------------------------------------------
            if (!own_valid || own_take) begin
                if (restore_step < 3'd4 && client_ready) begin
                    own_valid    <= 1'b1;
                    own_op       <= OP_READ;
                    own_id       <= restore_step[1:0];
                    restore_step <= restore_step + 3'd1;
                end else if (!restoring && record_dirty != 4'd0 && !mark_step) begin
                    own_valid <= 1'b1;
                    own_op    <= OP_WRITE;
                    if (record_dirty[0]) begin
                        own_id          <= 2'd0;
                        own_data        <= record_word_0;
                        record_dirty[0] <= 1'b0;
                    end else if (record_dirty[1]) begin
                        own_id          <= 2'd1;
                        own_data        <= {4'd0, mark};
                        record_dirty[1] <= 1'b0;
                    end else if (record_dirty[2]) begin
                        own_id          <= 2'd2;
                        own_data        <= {4'd0, end_lba};
                        record_dirty[2] <= 1'b0;
                    end else begin
                        own_id          <= 2'd3;
                        own_data        <= {4'd0, failed_lba};
                        record_dirty[3] <= 1'b0;
                    end
                end else if (!restoring && releasable != 2'b00) begin
                    own_valid <= 1'b1;
                    own_op    <= OP_RELEASE;
                    own_id    <= {1'b0, !releasable[0]};
                    stripe_phase[!releasable[0]] <= STRIPE_FREE;
                    for (p = 0; p < 8; p = p + 1)
                        sector[{!releasable[0], p[2:0]}] <= SEC_NONE;
                end else if (reading && !restoring && have_free_stripe && next_lba < end_lba &&
                             !start_request && stripe_phase[!free_stripe[0]] != STRIPE_INSERT) begin
                    own_valid <= 1'b1;
                    own_op    <= OP_INSERT;
                    own_id    <= free_stripe;
                    stripe_phase[free_stripe[0]]  <= STRIPE_INSERT;
                    stripe_number[free_stripe[0]] <= new_stripe;
                    stripe_first[free_stripe[0]]  <= next_lba;
                    stripe_last[free_stripe[0]]   <= new_last;
                    request[free_stripe[0]]       <= REQ_NONE;
                    recovering[free_stripe[0]]    <= 1'b0;
                    reread[free_stripe[0]]        <= 8'd0;
                    for (p = 0; p < 8; p = p + 1)
                        sector[{free_stripe[0], p[2:0]}] <=
                            ({new_stripe, p[2:0]} >= next_lba && {new_stripe, p[2:0]} <= new_last) ? SEC_WANT : SEC_NONE;
                    next_lba <= {new_stripe + 29'd1, 3'b000};
                end
            end

            // ----------------------------------------------------------------
            // End of the sweep, of a halt and of a failure
            // ----------------------------------------------------------------
            if (active && stripes_idle && !own_valid && record_dirty == 4'd0 && !start_request && !mark_dirty) begin
                if (failing) begin
                    state        <= STATE_FAILED;
                    failing      <= 1'b0;
                    halting      <= 1'b0;
                    halted       <= 1'b1;
                    record_dirty <= 4'b1001;
                end else if (halting) begin
                    state        <= STATE_HALTED;
                    halting      <= 1'b0;
                    halted       <= 1'b1;
                    record_dirty <= 4'b0001;
                end else if (next_lba >= end_lba) begin
                    state        <= STATE_DONE;
                    record_dirty <= 4'b0011;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Failure record and slot lookup
    // ------------------------------------------------------------------------
    task fail_at;
        input       stripe_index;
        input [2:0] place;
        begin
            if (!failing) begin
                failing    <= 1'b1;
                failed_lba <= {stripe_number[stripe_index], place};
            end
        end
    endtask

    function [4:0] plain_slot;
        input [3:0] entry;
        integer s;
        begin
            plain_slot = 5'd0;
            for (s = 5; s >= 0; s = s - 1)
                if (slot_owned[s] && slot_stripe[s] == entry[3] && slot_index[s] == entry[2:0])
                    plain_slot = s[4:0];
        end
    endfunction

endmodule
