// ============================================================================
// sweep_engine.v : key rotation sweep and the lock-table request order
// ============================================================================
module sweep_engine #(
    parameter CONTEXTS = 2
) (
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
    input  wire         sweep_restarted,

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
    output reg  [5:0]   wm_volume,
    output reg  [31:0]  wm_value,
    output wire [1:0]   sweep_running,
    output wire [11:0]  sweep_volume,

    // sweep sectors to the encrypt lane
    output reg          se_valid,
    input  wire         se_ready,
    input  wire         se_refused,
    output reg  [1:0]   se_stripe,
    output reg  [2:0]   se_index,
    output reg  [4:0]   se_slot,
    output reg  [5:0]   se_volume,
    output reg  [31:0]  se_lba,
    output reg  [6:0]   se_key_slot,

    // host lock checks and their answers
    input  wire         lk_valid,
    output reg          lk_ready,
    input  wire [4:0]   lk_tag,
    input  wire [5:0]   lk_volume,
    input  wire [28:0]  lk_stripe_first,
    // a lookup covers its first stripe and at most the next, so bit 0 of
    // the last stripe tells which
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [28:0]  lk_stripe_last,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          lr_valid,
    input  wire         lr_ready,
    output reg          lr_insert,
    output reg  [4:0]   lr_tag,
    output reg          lr_locked,
    output reg  [1:0]   lr_lock,
    output reg  [5:0]   lr_volume,
    output reg  [28:0]  lr_stripe,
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
    output reg          sq_ok,
    output reg  [4:0]   sq_slot,
    output reg  [31:0]  sq_lba,
    output reg  [5:0]   sq_volume,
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
    output reg          lc_req_span,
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

    localparam [5:0] STATE_IDLE    = 6'b000000;
    localparam [5:0] STATE_RUNNING = 6'b000001;
    localparam [5:0] STATE_HALTED  = 6'b000010;
    localparam [5:0] STATE_DONE    = 6'b000100;
    localparam [5:0] STATE_FAILED  = 6'b001010;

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

    // time limits, counted in microseconds of the 90 MHz core clock
    localparam [6:0]  TICK_LAST         = 7'd89;
    localparam [15:0] READ_LIMIT_RESET  = 16'd500;
    localparam [15:0] MEDIA_LIMIT_RESET = 16'd10000;

    // session restart, an internal message that never reaches the link
    localparam [7:0]  OP_RESTART        = 8'h7F;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    integer i;
    integer k;
    integer p;
    integer q;
    integer r;
    integer t;
    integer u;
    integer v;
    integer c;
    integer m;

    // ========================================================================
    // Sweep contexts
    // ========================================================================
    // Context 1 exists only with CONTEXTS = 2. With one context its
    // registers are never written and keep their reset values.
    localparam [1:0] LIVE = (CONTEXTS == 2) ? 2'b11 : 2'b01;

    reg  [5:0]  state        [0:1];
    reg  [1:0]  running;
    reg  [5:0]  volume       [0:1];
    reg  [31:0] end_lba      [0:1];
    reg  [31:0] failed_lba   [0:1];
    reg  [31:0] watermark    [0:1];
    reg  [6:0]  new_slot     [0:1];
    reg  [1:0]  halting;
    reg  [1:0]  failing;
    reg  [5:0]  set_volume   [0:1];
    reg  [31:0] set_end      [0:1];
    reg  [1:0]  record_valid;
    reg  [3:0]  se_entry;

    wire [1:0] active  = running;
    wire [1:0] writing = running & ~halting;
    wire [1:0] reading = running & ~halting & ~failing;

    // One context at a time has the focus. Every shared use of a context's
    // wide registers reads them through the focus views, and every write
    // to them takes one shared value, so the second context adds registers
    // and one multiplexer per field.
    wire        focus;
    wire [31:0] focus_watermark  = watermark[focus];
    wire [31:0] focus_end        = end_lba[focus];
    wire [31:0] focus_set_end    = set_end[focus];
    wire [31:0] focus_failed     = failed_lba[focus];
    wire [31:0] focus_next;
    wire [5:0]  focus_state      = state[focus];
    wire [5:0]  focus_volume     = volume[focus];
    wire [5:0]  focus_set_volume = set_volume[focus];

    // context 0's watermark under its single-context name, which the
    // testbench's progress check reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] mark = watermark[0];
    /* verilator lint_on UNUSEDSIGNAL */

    assign sweep_running = running;
    assign sweep_volume  = {volume[1], volume[0]};

    // stripes, each tagged with the context that inserted it
    reg  [1:0]  stripe_phase [0:1];
    reg  [28:0] stripe_number [0:1];
    reg  [31:0] stripe_first [0:1];
    reg  [31:0] stripe_last  [0:1];
    reg  [1:0]  request      [0:1];
    reg  [31:0] request_lba  [0:1];
    reg         recovering   [0:1];
    reg  [2:0]  sector       [0:15];
    reg  [7:0]  reread       [0:1];
    reg  [15:0] abort_pending;
    reg  [7:0]  timed_out    [0:1];
    reg  [1:0]  read_epoch;
    reg  [1:0]  epoch_flip;
    reg  [1:0]  stripe_held;
    reg  [1:0]  stripe_context;
    reg  [5:0]  stripe_volume [0:1];
    reg  [1:0]  stripe_passed;
    reg  [28:0] stripe_after  [0:1];

    wire [1:0] stripe_writing = {writing[stripe_context[1]], writing[stripe_context[0]]};
    wire [1:0] stripe_reading = {reading[stripe_context[1]], reading[stripe_context[0]]};
    wire [1:0] stripe_stopping = {!reading[stripe_context[1]], !reading[stripe_context[0]]};
    wire [1:0] stripe_halting = {halting[stripe_context[1]], halting[stripe_context[0]]};

    reg  [1:0] context_idle_stripes;

    always @* begin
        for (c = 0; c < 2; c = c + 1)
            context_idle_stripes[c] = !((stripe_phase[0] != STRIPE_FREE) && (stripe_context[0] == c[0])) &&
                                      !((stripe_phase[1] != STRIPE_FREE) && (stripe_context[1] == c[0]));
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_held
            if (g < 2) begin : g_used
                assign held_valid[g]          = stripe_held[g];
                assign held_volume[6*g +: 6]  = stripe_volume[g];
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

    // A slot whose read timed out stays owned, as stale, until its frame
    // has ended or the transport has been idle since the time-out, because
    // a frame whose header was taken just before still writes into it.
    reg  [5:0] slot_stale;
    reg  [15:0] slot_wait  [0:5];
    reg  [2:0] stale_hold;
    reg  [6:0] tick_count;
    reg        tick;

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
    // Wait limits
    // ========================================================================
    // Registers 0x40 to 0x48 of the window are shared by both contexts. Each
    // limit keeps the value written and its bound, the count at which a wait
    // is past it: the limit and one more microsecond, because the first tick
    // of a wait comes within a microsecond of its start.
    wire limit_window = (ctl_addr[7:4] == 4'b0100);
    wire limit_write  = ctl_valid && ctl_write && limit_window;

    reg  [15:0] read_limit;
    reg  [15:0] read_bound;
    reg         read_limit_on;
    reg  [15:0] media_limit;
    reg  [15:0] media_bound;
    reg         media_limit_on;
    reg  [15:0] read_timeouts;
    reg  [15:0] media_timeouts;
    reg         restart_wanted;
    reg         restart_sent;

    wire [15:0] limit_value = ctl_wdata[15:0];
    wire [15:0] bound_value = (&limit_value) ? limit_value : limit_value + 16'd1;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_limit     <= READ_LIMIT_RESET;
            read_bound     <= READ_LIMIT_RESET + 16'd1;
            read_limit_on  <= 1'b1;
            media_limit    <= MEDIA_LIMIT_RESET;
            media_bound    <= MEDIA_LIMIT_RESET + 16'd1;
            media_limit_on <= 1'b1;
        end else if (limit_write && ctl_addr[3:0] == 4'h0) begin
            read_limit     <= limit_value;
            read_bound     <= bound_value;
            read_limit_on  <= (limit_value != 16'd0);
        end else if (limit_write && ctl_addr[3:0] == 4'h4) begin
            media_limit    <= limit_value;
            media_bound    <= bound_value;
            media_limit_on <= (limit_value != 16'd0);
        end
    end

    // A session restart closes the session while the link stays up, and the
    // engine takes it as a media link loss.
    reg  session_was_open;
    wire session_lost = media_link_lost || (session_was_open && !session_open);

    // ========================================================================
    // Queries of the media transport
    // ========================================================================
    // Sectors are kept by their place in the aligned stripe. A read frame
    // counts from its request, a write and its acknowledgement from the
    // first sector of the stripe's first request.
    reg [15:0] entry_ok;
    reg [47:0] entry_slot;

    always @* begin
        for (k = 0; k < 16; k = k + 1) begin
            entry_ok[k]         = 1'b0;
            entry_slot[3*k +: 3] = 3'd0;
            for (i = 5; i >= 0; i = i - 1)
                if (slot_owned[i] && !slot_stale[i] && slot_stripe[i] == k[3] && slot_index[i] == k[2:0]) begin
                    entry_ok[k]          = 1'b1;
                    entry_slot[3*k +: 3] = i[2:0];
                end
            entry_ok[k] = entry_ok[k] && (stripe_phase[k / 8] == STRIPE_WORK) && (request[k / 8] == REQ_OPEN) &&
                          (sector[k] == SEC_GRANT) && !recovering[k / 8];
        end
    end

    // The answers are kept by sector, one cycle behind the sector states,
    // and the query selects its sector from the request's first LBA. A
    // sector is granted long before its frame can arrive, and after a link
    // loss the transport drops the old session's frames by their epoch.
    reg  [15:0] frame_ok;
    reg  [47:0] frame_slot;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            frame_ok   <= 16'd0;
            frame_slot <= 48'd0;
        end else begin
            frame_ok   <= entry_ok;
            frame_slot <= entry_slot;
        end
    end

    // the answer in cycle n+1 belongs to the query of cycle n
    wire        query_stripe = rq_id[0];
    wire [2:0]  query_sector = request_lba[query_stripe][2:0] + rq_index;
    wire [2:0]  query_slot   = frame_slot[3*{query_stripe, query_sector} +: 3];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            sq_ok     <= 1'b0;
            sq_slot   <= 5'd0;
            sq_lba    <= 32'd0;
            sq_volume <= 6'd0;
        end else begin
            sq_ok     <= (rq_id[7:2] == 6'b010000) && (rq_id[1] == read_epoch[query_stripe]) &&
                         frame_ok[{query_stripe, query_sector}];
            sq_slot   <= FIRST_SWEEP_SLOT + {2'd0, query_slot};
            sq_lba    <= {stripe_number[query_stripe], query_sector};
            sq_volume <= stripe_volume[query_stripe];
        end
    end

    // ========================================================================
    // Lock-table requests
    // ========================================================================
    // Inserts, releases and record words of the sweep wait in one register,
    // so they keep their order among themselves.
    reg        own_valid;
    reg  [2:0] own_op;
    reg  [2:0] own_id;
    reg  [35:0] own_data;
    reg        prefer_host;
    reg        epoch_pending;

    // host lookups wait in two entries, so that lk_ready comes from a flop
    reg  [40:0] lookup_entry [0:1];
    reg  [1:0]  lookup_count;
    reg         lookup_read;
    reg         lookup_write;

    wire        lookup_valid = (lookup_count != 2'd0);
    wire [40:0] lookup_head  = lookup_entry[lookup_read];
    wire        lookup_push  = lk_valid && lk_ready;

    wire lr_room;
    wire own_take   = !lc_req_valid && !epoch_pending && own_valid && (!lookup_valid || !prefer_host);
    wire host_take  = !lc_req_valid && !epoch_pending && lookup_valid && (!own_valid || prefer_host) &&
                      lr_room;

    wire [1:0] lookup_count_next = lookup_count + {1'b0, lookup_push} - {1'b0, host_take};

    always @(posedge clk_core) begin
        if (lookup_push)
            lookup_entry[lookup_write] <= {lk_tag, lk_volume, lk_stripe_first, lk_stripe_last[0] ^ lk_stripe_first[0]};
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lookup_count <= 2'd0;
            lookup_read  <= 1'b0;
            lookup_write <= 1'b0;
            lk_ready     <= 1'b0;
        end else begin
            lookup_count <= lookup_count_next;
            if (lookup_push)
                lookup_write <= !lookup_write;
            if (host_take)
                lookup_read <= !lookup_read;
            lk_ready <= (lookup_count_next != 2'd2);
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lc_req_valid        <= 1'b0;
            lc_req_op           <= OP_LOOKUP;
            lc_req_id           <= 5'd0;
            lc_req_volume       <= 6'd0;
            lc_req_stripe_first <= 29'd0;
            lc_req_span         <= 1'b0;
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
                    lc_req_id           <= lookup_head[40:36];
                    lc_req_volume       <= lookup_head[35:30];
                    lc_req_stripe_first <= lookup_head[29:1];
                    lc_req_span         <= lookup_head[0];
                    prefer_host         <= 1'b0;
                end else if (own_take) begin
                    lc_req_valid        <= 1'b1;
                    lc_req_op           <= own_op;
                    lc_req_id           <= {2'd0, own_id};
                    lc_req_volume       <= stripe_volume[own_id[0]];
                    lc_req_stripe_first <= stripe_number[own_id[0]];
                    lc_req_span         <= 1'b0;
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

    wire answer_load = !answer_empty && (!lr_valid || lr_ready);

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(44), .ADDR_BITS(3)) u_answers (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (answer_for_scheduler),
        .push_data ({answer_insert, lc_rsp_id, lc_rsp_locked, answer_insert ? lc_rsp_id[1:0] : lc_rsp_lock,
                     stripe_volume[lc_rsp_id[0]], answer_insert ? stripe_number[lc_rsp_id[0]] : 29'd0}),
        .full      (),
        .pop       (answer_load),
        .head      (answer_head),
        .empty     (answer_empty),
        .count     (answer_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // a lookup is sent only when its answer has room, counting the one
    // that may be on its way
    assign lr_room = (answer_count < 4'd6);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lr_valid  <= 1'b0;
            lr_insert <= 1'b0;
            lr_tag    <= 5'd0;
            lr_locked <= 1'b0;
            lr_lock   <= 2'd0;
            lr_volume <= 6'd0;
            lr_stripe <= 29'd0;
        end else if (answer_load) begin
            lr_valid  <= 1'b1;
            lr_insert <= answer_head[43];
            lr_tag    <= answer_head[42:38];
            lr_locked <= answer_head[37];
            lr_lock   <= answer_head[36:35];
            lr_volume <= answer_head[34:29];
            lr_stripe <= answer_head[28:0];
        end else if (lr_ready) begin
            lr_valid  <= 1'b0;
        end
    end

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
    // 3 failed LBA. Word 0 is written after the others, so a core reset
    // between the writes never pairs a valid mark with words of another
    // sweep. A start first clears the mark, because the old words 1 to 3
    // are overwritten before the new word 0.
    localparam [3:0] RESTORE_WORDS = (CONTEXTS == 2) ? 4'd8 : 4'd4;
    localparam [3:0] RESTORE_DONE  = RESTORE_WORDS + 4'd1;

    reg  [3:0] record_dirty [0:1];
    reg  [1:0] record_clear;
    reg  [3:0] restore_step;
    reg  [1:0] mark_dirty;
    reg  [1:0] start_step;
    reg        start_request;
    reg        start_context;
    reg  [1:0] start_queued;
    reg  [1:0] start_queued_resume;
    reg        start_answer;
    reg        client_was_ready;

    wire        restoring;
    wire [1:0]  recover;
    wire [1:0]  record_busy = {record_clear[1] || (record_dirty[1] != 4'd0),
                               record_clear[0] || (record_dirty[0] != 4'd0)};
    wire [1:0]  start_busy  = {start_request && start_context, start_request && !start_context};

    // Context c owns registers 0x00 + 0x20 * c of the window. With one
    // context the second set reads 0 and ignores writes.
    wire ctl_context    = LIVE[1] && ctl_addr[5];
    wire ctl_window     = (ctl_addr[7:6] == 2'b00) && (LIVE[1] || !ctl_addr[5]);
    wire control_write  = ctl_valid && ctl_write && ctl_window && (ctl_addr[4:0] == 5'h08);
    wire one_bit        = (ctl_wdata[2:0] == 3'b001) || (ctl_wdata[2:0] == 3'b010) || (ctl_wdata[2:0] == 3'b100);

    reg [1:0] want_start;
    reg [1:0] want_halt;
    reg [1:0] want_resume;

    always @* begin
        for (c = 0; c < 2; c = c + 1) begin
            want_start[c]  = LIVE[c] && control_write && (ctl_context == c[0]) && one_bit && ctl_wdata[0] &&
                             !state[c][0] && !restoring && !start_busy[c] && !start_queued[c];
            want_halt[c]   = LIVE[c] && control_write && (ctl_context == c[0]) && one_bit && ctl_wdata[1] &&
                             state[c][0] && !halting[c] && !failing[c];
            want_resume[c] = LIVE[c] && control_write && (ctl_context == c[0]) && one_bit && ctl_wdata[2] &&
                             state[c][1] && !restoring && !start_busy[c] && !start_queued[c];
        end
    end

    // One volume request is out at a time, sent while its context has the
    // focus. A start or resume that cannot go at once waits in its
    // context's own entry.
    wire [1:0] start_waiting = start_queued | want_start | want_resume;
    wire       start_issue   = !start_request && start_waiting[focus];
    wire       issue_context = focus;
    wire       issue_resume  = start_queued[focus] ? start_queued_resume[focus] : want_resume[focus];

    // ========================================================================
    // Per-cycle work: one event from the transports
    // ========================================================================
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

    // Events are registered with their sector on arrival and take effect
    // in the next cycle, as if the transport had sent them one cycle later.
    reg        event_read_ready;
    reg        event_write_ack;
    reg        sc_stripe;
    reg  [2:0] sc_sector;
    reg  [1:0] sc_status;
    reg        event_read;
    reg        sr_stripe;
    reg        sr_current;
    reg  [2:0] sr_sector;
    reg  [5:0] read_slot;
    reg  [1:0] sr_kind;
    reg        event_write;
    reg        sf_stripe;
    reg  [2:0] sf_sector;
    reg  [2:0] sf_slot;
    reg  [1:0] sf_outcome;
    reg  [2:0] sf_code;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            event_read_ready <= 1'b0;
            event_write_ack  <= 1'b0;
            sc_stripe        <= 1'b0;
            sc_sector        <= 3'd0;
            sc_status        <= 2'd0;
            event_read       <= 1'b0;
            sr_stripe        <= 1'b0;
            sr_current       <= 1'b0;
            sr_sector        <= 3'd0;
            read_slot        <= 6'd0;
            sr_kind          <= 2'd0;
            event_write      <= 1'b0;
            sf_stripe        <= 1'b0;
            sf_sector        <= 3'd0;
            sf_slot          <= 3'd0;
            sf_outcome       <= 2'd0;
            sf_code          <= 3'd0;
        end else begin
            event_read_ready <= sc_valid && alive && !ctl_write_ack;
            event_write_ack  <= sc_valid && alive && ctl_write_ack;
            sc_stripe        <= ctl_id[0];
            sc_sector        <= ctl_index + stripe_first[ctl_id[0]][2:0];
            sc_status        <= ctl_status;
            event_read       <= sr_valid && alive;
            sr_stripe        <= rr_id[0];
            sr_current       <= (rr_id[1] == read_epoch[rr_id[0]]) &&
                                !slot_stale[rr_slot[2:0] - FIRST_SWEEP_SLOT[2:0]];
            sr_sector        <= request_lba[rr_id[0]][2:0] + rr_index;
            for (u = 0; u < 6; u = u + 1)
                read_slot[u] <= sr_valid && alive && (rr_slot[2:0] - FIRST_SWEEP_SLOT[2:0] == u[2:0]);
            sr_kind          <= rr_kind;
            event_write      <= sf_valid && alive;
            sf_stripe        <= wf_id[0];
            sf_sector        <= wf_index + stripe_first[wf_id[0]][2:0];
            sf_slot          <= wf_slot[2:0] - FIRST_SWEEP_SLOT[2:0];
            sf_outcome       <= wf_outcome;
            sf_code          <= wf_code;
        end
    end

    // frames of the old session finish in the transport after a link loss
    reg rx_drained;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            rx_drained <= 1'b1;
        else if (session_lost)
            rx_drained <= 1'b0;
        else if (rx_idle)
            rx_drained <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Choices of the cycle
    // ------------------------------------------------------------------------
    // The lowest decrypted sector to encrypt, with its slot, and the lowest
    // requested sector to grant, each as a one-hot first bit.
    wire [15:0] grant_bits  = is_req & {{8{request[1] == REQ_OPEN && !recovering[1]}},
                                        {8{request[0] == REQ_OPEN && !recovering[0]}}};
    wire        plain_found = |is_plain;
    wire        grant_found = |grant_bits;

    reg [15:0] plain_first;
    reg [15:0] grant_first;
    reg [3:0]  plain_entry;
    reg [3:0]  grant_entry;

    always @* begin
        plain_entry   = 4'd0;
        grant_entry   = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            plain_first[i] = is_plain[i];
            grant_first[i] = grant_bits[i];
            for (k = 0; k < i; k = k + 1) begin
                if (is_plain[k])
                    plain_first[i] = 1'b0;
                if (grant_bits[k])
                    grant_first[i] = 1'b0;
            end
            plain_entry   = plain_entry | (plain_first[i] ? i[3:0] : 4'd0);
            grant_entry   = grant_entry | (grant_first[i] ? i[3:0] : 4'd0);
        end
    end

    // The run of each stripe for its next read request: its lowest wanted
    // sector and the wanted sectors right above it, without a gap.
    reg [7:0] want_bits [0:1];
    reg [7:0] run_mask  [0:1];
    reg [2:0] run_low   [0:1];
    reg [2:0] run_high  [0:1];
    reg [1:0] run_ready;
    reg       run_seen;
    reg       run_gap;

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            want_bits[k] = is_want[8*k +: 8];
            run_seen     = 1'b0;
            run_gap      = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                run_mask[k][i] = want_bits[k][i] && !run_gap;
                if (want_bits[k][i])
                    run_seen = 1'b1;
                else if (run_seen)
                    run_gap = 1'b1;
            end
            run_low[k]  = 3'd0;
            run_high[k] = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (want_bits[k][i])
                    run_low[k] = i[2:0];
            for (i = 0; i < 8; i = i + 1)
                if (run_mask[k][i])
                    run_high[k] = i[2:0];
            run_ready[k] = (stripe_phase[k] == STRIPE_WORK) && (request[k] == REQ_NONE) && any_want[k] &&
                           !reads_busy[k] && !recovering[k] && stripe_reading[k];
        end
    end

    // The choices above are registered and used in the next cycle. A
    // message is never sent in the cycle after another, because smsg_valid
    // is still set, so a planned grant or run never repeats the message of
    // that cycle. A sector leaves SEC_REQ otherwise only through a link
    // loss, which closes the request, and SEC_WANT only through a read
    // request. A planned encryption is checked against its sector state.
    // A grant is planned only for a stripe whose request is open and which
    // is not recovering, and the plan is dropped in a cycle of link loss.
    // A link loss is the only way out of that for a stripe with a requested
    // sector (an open request closes only when its stripe has no requested
    // or granted sector, and a release or insert takes only a stripe
    // without one), so a planned grant needs no second look at the request
    // or the recovery in the cycle of its message. The testbench's slot
    // owner check fails a grant sent otherwise.
    reg       plain_plan;
    reg [3:0] plain_plan_entry;
    reg       grant_plan;
    reg [3:0] grant_plan_entry;
    reg       run_plan;
    reg       run_plan_stripe;
    reg [2:0] run_plan_first;
    reg [2:0] run_plan_count;
    reg [7:0] run_plan_mask;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            plain_plan       <= 1'b0;
            plain_plan_entry <= 4'd0;
            grant_plan       <= 1'b0;
            grant_plan_entry <= 4'd0;
            run_plan         <= 1'b0;
            run_plan_stripe  <= 1'b0;
            run_plan_first   <= 3'd0;
            run_plan_count   <= 3'd0;
            run_plan_mask    <= 8'd0;
        end else begin
            plain_plan       <= plain_found;
            plain_plan_entry <= plain_entry;
            grant_plan       <= grant_found && !session_lost;
            grant_plan_entry <= grant_entry;
            run_plan         <= |run_ready;
            run_plan_stripe  <= !run_ready[0];
            run_plan_first   <= run_ready[0] ? run_low[0]  : run_low[1];
            run_plan_count   <= run_ready[0] ? run_high[0] - run_low[0] : run_high[1] - run_low[1];
            run_plan_mask    <= run_ready[0] ? run_mask[0] : run_mask[1];
        end
    end

    // The slot of a planned encryption is looked up in the cycle of its
    // request, from the planned sector: a sector still decrypted in that
    // cycle still holds the slot that its read was kept in.
    reg [2:0] plain_plan_slot;

    always @* begin
        plain_plan_slot = 3'd0;
        for (i = 5; i >= 0; i = i - 1)
            if (slot_owned[i] && !slot_stale[i] && {slot_stripe[i], slot_index[i]} == plain_plan_entry)
                plain_plan_slot = i[2:0];
    end

    wire message_free = !smsg_valid && session_open;
    wire plain_ok     = plain_plan && (sector[plain_plan_entry] == SEC_PLAIN);
    wire grant_go     = message_free && grant_plan && slot_free;
    wire run_go       = message_free && !grant_go && run_plan && stripe_reading[run_plan_stripe] &&
                        (stripe_phase[run_plan_stripe] == STRIPE_WORK) && (request[run_plan_stripe] == REQ_NONE) &&
                        !recovering[run_plan_stripe];

    // The stripe that holds its context's watermark. A stripe is inserted
    // holding the watermark unless its context holds an earlier stripe that
    // the watermark has not passed, and the watermark moves on into that
    // context's later stripe when it leaves one.
    reg [1:0] mark_in;
    reg [1:0] mark_here;
    reg [2:0] mark_sector [0:1];
    reg [1:0] mark_done;

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            mark_here[k]   = (stripe_phase[k] == STRIPE_WORK) && mark_in[k];
            mark_sector[k] = watermark[stripe_context[k]][2:0];
            mark_done[k]   = mark_here[k] && (sector[{k[0], mark_sector[k]}] == SEC_DONE);
        end
    end

    // Compares against the sweep end, one cycle behind. A stripe is
    // released only in STRIPE_WORK, which it reaches many cycles after its
    // range was set. Only the low bits of a stripe's last sector are kept
    // from the end, because the stripe number gives the rest.
    reg  [1:0]  next_more;
    reg  [2:0]  next_last    [0:1];
    reg  [2:0]  next_first   [0:1];
    reg  [1:0]  next_settled;
    wire        next_change;

    // The watermark stands still from a halt on, because a stripe released
    // during the halt may already carry host writes under the old key. The
    // step is found one cycle ahead and taken at most every other cycle, so
    // it never acts on a watermark that has just moved. A sector in
    // SEC_DONE stays there until its stripe is released behind the mark.
    reg  [1:0] mark_found;
    reg  [1:0] mark_moved;

    // A step takes the focus, because the shared value carries it. It
    // waits a cycle behind a start answer, which uses that value too.
    wire [1:0] mark_ready = mark_found & ~mark_moved & active & ~halting;
    wire [1:0] mark_step  = mark_ready & {focus, !focus} & {2{!restoring && !start_answer}};

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            mark_found <= 2'b00;
            mark_moved <= 2'b00;
        end else begin
            for (c = 0; c < 2; c = c + 1)
                mark_found[c] <= LIVE[c] && ((mark_done[0] && stripe_context[0] == c[0]) ||
                                             (mark_done[1] && stripe_context[1] == c[0]));
            mark_moved <= mark_step;
        end
    end

    // A stripe is inserted at or above its watermark, which then moves up
    // one sector at a time, so the step off its last sector marks it passed.
    wire [1:0] mark_leaves;

    assign mark_leaves[0] = mark_step[stripe_context[0]] && mark_here[0] && (mark_sector[0] == stripe_last[0][2:0]);
    assign mark_leaves[1] = mark_step[stripe_context[1]] && mark_here[1] && (mark_sector[1] == stripe_last[1][2:0]);

    // the other stripe, when it is a later stripe of the same context
    wire [1:0] mark_follows;

    assign mark_follows[0] = (stripe_phase[1] != STRIPE_FREE) && (stripe_context[1] == stripe_context[0]) &&
                             !stripe_passed[1];
    assign mark_follows[1] = (stripe_phase[0] != STRIPE_FREE) && (stripe_context[0] == stripe_context[1]) &&
                             !stripe_passed[0];

    // a stripe is released when the watermark has passed it, or when a
    // halted or failing sweep has nothing of it outstanding
    reg [1:0] releasable;

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            releasable[k] = (stripe_phase[k] == STRIPE_WORK) && !mark_dirty[stripe_context[k]] &&
                            !record_dirty[stripe_context[k]][1] && !recovering[k] &&
                            (stripe_passed[k] ||
                             (stripe_stopping[k] && request[k] == REQ_NONE && !reads_busy[k] &&
                              !writes_busy[k] && !(se_valid && se_entry[3] == k[0]) &&
                              (stripe_halting[k] || !(|(is_plain[8*k +: 8])))));
        end
    end

    assign restoring = (restore_step != RESTORE_DONE);

    // ------------------------------------------------------------------------
    // Failures and sweep slots
    // ------------------------------------------------------------------------
    // a result counts only for the current request of a live slot
    wire read_current = sr_current;

    wire ack_here   = (sector[{sc_stripe, sc_sector}] == SEC_ACK);
    wire ack_abort  = abort_pending[{sc_stripe, sc_sector}];
    wire read_here  = (sector[{sr_stripe, sr_sector}] == SEC_GRANT) && read_current;
    wire write_here = (sector[{sf_stripe, sf_sector}] == SEC_WRITE);
    wire retry_ecc  = (sf_code == 3'd4) && !reread[sf_stripe][sf_sector];

    // A read frame of a session that has ended can arrive cut and reported as
    // failed. Its stripe is recovering and reads the sector again, so only
    // the new read can fail the sweep.
    wire fail_ack     = event_write_ack && ack_here && !ack_abort && (sc_status != 2'd0);
    wire fail_read    = event_read && read_here && (sr_kind == 2'd3) && !recovering[sr_stripe] && !media_link_lost;
    wire fail_write   = event_write && write_here && sf_outcome[0] && !retry_ecc;
    wire fail_encrypt = se_valid && se_ready && se_refused;

    // ------------------------------------------------------------------------
    // Read time limit
    // ------------------------------------------------------------------------
    // A granted read whose result has not come within SWEEP_READ_LIMIT of
    // its grant is timed out. The count runs in whole microseconds while the
    // session is open. The decision is registered, and in the next cycle it
    // is dropped if the slot's result has just come.
    reg  [5:0]  slot_due;
    reg  [5:0]  slot_again;
    reg  [5:0]  slot_timeout;
    reg  [15:0] sector_timeout;
    reg  [3:0]  timeout_entry;
    reg  [3:0]  timeout_place [0:1];
    reg  [1:0]  fail_timeout;

    reg  [5:0]  slot_context;

    // The close term of session_lost is always false while session_open is
    // set, so only the link loss is tested here, one LUT level earlier.
    always @* begin
        for (q = 5; q >= 0; q = q - 1) begin
            slot_timeout[q] = slot_due[q] && slot_owned[q] && !slot_stale[q] && session_open && !media_link_lost &&
                              !read_slot[q];
            slot_context[q] = stripe_context[slot_stripe[q]];
        end
        for (k = 0; k < 16; k = k + 1) begin
            sector_timeout[k] = 1'b0;
            for (q = 0; q < 6; q = q + 1) begin
                timeout_entry = {slot_stripe[q], slot_index[q]};
                if (slot_timeout[q] && timeout_entry == k[3:0])
                    sector_timeout[k] = 1'b1;
            end
        end
        for (c = 0; c < 2; c = c + 1) begin
            timeout_place[c] = 4'd0;
            fail_timeout[c]  = 1'b0;
            for (q = 5; q >= 0; q = q - 1)
                if (slot_timeout[q] && slot_again[q] && slot_context[q] == c[0]) begin
                    timeout_place[c] = {slot_stripe[q], slot_index[q]};
                    fail_timeout[c]  = 1'b1;
                end
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            slot_due   <= 6'd0;
            slot_again <= 6'd0;
        end else begin
            for (u = 0; u < 6; u = u + 1) begin
                slot_due[u]   <= slot_owned[u] && !slot_stale[u] && !slot_timeout[u] &&
                                 is_grant[{slot_stripe[u], slot_index[u]}] && !recovering[slot_stripe[u]] &&
                                 read_limit_on && (slot_wait[u] >= read_bound) && !read_slot[u];
                slot_again[u] <= timed_out[slot_stripe[u]][slot_index[u]];
            end
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 7'd0;
            tick       <= 1'b0;
            stale_hold <= 3'd0;
            for (u = 0; u < 6; u = u + 1)
                slot_wait[u] <= 16'd0;
        end else begin
            tick       <= (tick_count == TICK_LAST);
            tick_count <= (tick_count == TICK_LAST) ? 7'd0 : tick_count + 7'd1;
            if (|slot_timeout)
                stale_hold <= 3'd7;
            else if (stale_hold != 3'd0)
                stale_hold <= stale_hold - 3'd1;
            for (u = 0; u < 6; u = u + 1) begin
                if (grant_go && free_slot == u[2:0])
                    slot_wait[u] <= 16'd0;
                else if (tick && session_open && !(&slot_wait[u]))
                    slot_wait[u] <= slot_wait[u] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Media waits
    // ------------------------------------------------------------------------
    // A READ_REQ waits for its READ_READY, timed per stripe, and a written
    // sector for its WRITE_ACK, timed by a stamp of the session time taken
    // at the end of its frame. The stamps sit in LUT RAM and one sector is
    // checked each cycle. A wait past SWEEP_MEDIA_LIMIT asks the scheduler
    // for a session restart.
    reg  [15:0] session_time;
    reg  [15:0] request_wait [0:1];
    reg  [1:0]  request_expired;
    reg  [1:0]  request_past;
    reg  [1:0]  request_timeout;

    reg  [15:0] ack_stamp [0:15];
    reg  [15:0] ack_expired;
    reg  [3:0]  scan_entry;
    reg  [3:0]  scan_at;
    reg  [15:0] scan_elapsed;
    reg         scan_fresh;
    reg         scan_timeout;
    reg  [3:0]  scan_timeout_at;
    reg  [5:0]  slot_timed_out;

    wire [3:0]  ack_written = {sf_stripe, sf_sector};
    wire [15:0] ack_waiting = is_ack & ~ack_expired & {{8{!recovering[1]}}, {8{!recovering[0]}}};
    wire        waits_live  = session_open && !session_lost;

    always @* begin
        for (m = 0; m < 2; m = m + 1)
            request_past[m] = (request[m] == REQ_SENT) && !recovering[m] && !request_expired[m] &&
                              media_limit_on && (request_wait[m] >= media_bound);
    end

    always @(posedge clk_core) begin
        if (event_write)
            ack_stamp[ack_written] <= session_time;
    end

    wire [2:0] read_timeout_step  = {2'd0, slot_timed_out[0]} + {2'd0, slot_timed_out[1]} +
                                    {2'd0, slot_timed_out[2]} + {2'd0, slot_timed_out[3]} +
                                    {2'd0, slot_timed_out[4]} + {2'd0, slot_timed_out[5]};
    wire       media_timeout      = (request_timeout != 2'b00) || scan_timeout;
    wire       restart_go         = restart_wanted && !grant_go && !run_go;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            session_was_open <= 1'b0;
            session_time     <= 16'd0;
            request_wait[0]  <= 16'd0;
            request_wait[1]  <= 16'd0;
            request_expired  <= 2'b00;
            request_timeout  <= 2'b00;
            ack_expired      <= 16'd0;
            scan_entry       <= 4'd0;
            scan_at          <= 4'd0;
            scan_elapsed     <= 16'd0;
            scan_fresh       <= 1'b0;
            scan_timeout     <= 1'b0;
            scan_timeout_at  <= 4'd0;
            slot_timed_out   <= 6'd0;
            read_timeouts    <= 16'd0;
            media_timeouts   <= 16'd0;
            restart_wanted   <= 1'b0;
            restart_sent     <= 1'b0;
        end else begin
            session_was_open <= session_open;
            if (tick && session_open)
                session_time <= session_time + 16'd1;

            // READ_REQ to READ_READY
            request_timeout <= request_past & ~request_timeout & {2{waits_live}};
            for (m = 0; m < 2; m = m + 1) begin
                if (request_timeout[m])
                    request_expired[m] <= 1'b1;
                if (run_go && run_plan_stripe == m[0]) begin
                    request_wait[m]    <= 16'd0;
                    request_expired[m] <= 1'b0;
                end else if (tick && session_open && !(&request_wait[m])) begin
                    request_wait[m] <= request_wait[m] + 16'd1;
                end
            end

            // End of a write frame to its WRITE_ACK. An entry stamped in the
            // cycle of its read is skipped, because the read gave the old
            // stamp.
            scan_entry      <= scan_entry + 4'd1;
            scan_at         <= scan_entry;
            scan_elapsed    <= session_time - ack_stamp[scan_entry];
            scan_fresh      <= !(event_write && ack_written == scan_entry);
            scan_timeout    <= scan_fresh && ack_waiting[scan_at] && media_limit_on &&
                               (scan_elapsed >= media_bound) && waits_live;
            scan_timeout_at <= scan_at;
            if (event_write)
                ack_expired[ack_written] <= 1'b0;
            if (scan_timeout)
                ack_expired[scan_timeout_at] <= 1'b1;

            // counts
            slot_timed_out <= slot_timeout;
            read_timeouts  <= read_timeouts + {13'd0, read_timeout_step};

            // One restart message a session. The waits found past their
            // limit before the session closes are served by the same
            // restart, and it is counted when the scheduler starts it for
            // this request.
            if (session_lost) begin
                restart_wanted <= 1'b0;
                restart_sent   <= 1'b0;
            end else if (restart_go) begin
                restart_wanted <= 1'b0;
                restart_sent   <= 1'b1;
            end else if (!restart_sent && media_timeout) begin
                restart_wanted <= 1'b1;
            end
            if (sweep_restarted)
                media_timeouts <= media_timeouts + 16'd1;
        end
    end

    // Each failure belongs to the context of its stripe. The failures of a
    // cycle, their places and the time-outs are registered and taken in the
    // next cycle, so a context starts failing one cycle after the event.
    // Its sweep cannot end in that cycle as done: the end waits while a
    // failure is taken (fail_any).
    reg  [3:0] fail_hit      [0:1];
    reg  [1:0] fail_late;
    reg  [3:0] fail_at       [0:3];
    reg  [3:0] fail_late_at  [0:1];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            fail_late <= 2'b00;
            for (c = 0; c < 2; c = c + 1) begin
                fail_hit[c]     <= 4'd0;
                fail_late_at[c] <= 4'd0;
            end
            for (c = 0; c < 4; c = c + 1)
                fail_at[c] <= 4'd0;
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                fail_hit[c]     <= {fail_ack     && stripe_context[sc_stripe]   == c[0],
                                    fail_read    && stripe_context[sr_stripe]   == c[0],
                                    fail_write   && stripe_context[sf_stripe]   == c[0],
                                    fail_encrypt && stripe_context[se_entry[3]] == c[0]} & {4{LIVE[c]}};
                fail_late[c]    <= LIVE[c] && fail_timeout[c];
                fail_late_at[c] <= timeout_place[c];
            end
            fail_at[0] <= se_entry;
            fail_at[1] <= {sf_stripe, sf_sector};
            fail_at[2] <= {sr_stripe, sr_sector};
            fail_at[3] <= {sc_stripe, sc_sector};
        end
    end

    reg  [1:0] fail_any;
    reg  [1:0] fail_event;
    reg  [3:0] fail_place [0:1];

    always @* begin
        for (c = 0; c < 2; c = c + 1) begin
            fail_event[c] = (fail_hit[c] != 4'd0);
            fail_any[c]   = fail_event[c] || fail_late[c];
            fail_place[c] = fail_hit[c][0] ? fail_at[0] :
                            fail_hit[c][1] ? fail_at[1] :
                            fail_hit[c][2] ? fail_at[2] :
                            fail_hit[c][3] ? fail_at[3] : fail_late_at[c];
        end
    end

    reg  [1:0] fail_noted;
    reg  [3:0] fail_sector [0:1];
    reg  [1:0] fail_by_timeout;

    // A slot is taken by a grant and kept by a decrypted read. Every other
    // use ends it, and the later uses in a cycle take priority as listed.
    wire [2:0] refused_slot = se_slot[2:0] - FIRST_SWEEP_SLOT[2:0];
    wire       read_keeps   = read_here && (sr_kind == 2'd0) && stripe_writing[sr_stripe];

    reg [5:0] slot_done;
    reg [3:0] slot_entry;

    always @* begin
        for (q = 0; q < 6; q = q + 1) begin
            slot_entry   = {slot_stripe[q], slot_index[q]};
            slot_done[q] = (event_write && sf_slot == q[2:0]) ||
                           (fail_encrypt && refused_slot == q[2:0]) ||
                           (!stripe_writing[slot_stripe[q]] && is_plain[slot_entry] && !slot_stale[q] &&
                            !(se_valid && se_entry == slot_entry)) ||
                           (recover[slot_stripe[q]] && !(se_valid && se_entry == slot_entry)) ||
                           (slot_stale[q] && stale_hold == 3'd0 && rx_idle);
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            slot_owned <= 6'd0;
            slot_stale <= 6'd0;
        end else begin
            for (u = 0; u < 6; u = u + 1) begin
                if (slot_done[u]) begin
                    slot_owned[u] <= 1'b0;
                    slot_stale[u] <= 1'b0;
                end else if (read_slot[u]) begin
                    slot_owned[u] <= read_keeps;
                    slot_stale[u] <= 1'b0;
                end else if (slot_timeout[u]) begin
                    slot_stale[u] <= 1'b1;
                end else if (grant_go && free_slot == u[2:0]) begin
                    slot_owned[u] <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Main sequence
    // ========================================================================
    reg       free_stripe;
    reg       have_free_stripe;

    always @* begin
        have_free_stripe = 1'b0;
        free_stripe      = 1'b0;
        for (k = 1; k >= 0; k = k - 1)
            if (stripe_phase[k] == STRIPE_FREE) begin
                have_free_stripe = 1'b1;
                free_stripe      = k[0];
            end
    end

    // ------------------------------------------------------------------------
    // Releases and inserts, planned one cycle ahead
    // ------------------------------------------------------------------------
    // A plan is taken only when the own register is empty and neither the
    // restore nor the record needs it, and never in the cycle after another
    // release or insert, whose effects the plan has not yet seen.
    // Context 0's record words go ahead of context 1's, so the watermark
    // words rewritten after a restart of the SRAM side land in that order.
    wire restore_wants = (restore_step < RESTORE_WORDS) && client_ready;
    wire record_wants  = !restoring && record_busy[focus] && !mark_step[focus] && !(focus && record_busy[0]);

    // A free stripe goes to the context that holds fewer stripes, and on a
    // tie to the one that did not take the last, context 0 after a reset.
    // With a free stripe the other stripe decides: the context that holds
    // it has more.
    reg  [1:0] insert_want;

    always @* begin
        for (c = 0; c < 2; c = c + 1)
            insert_want[c] = LIVE[c] && reading[c] && next_settled[c] && next_more[c] && !start_busy[c];
    end

    // No insert is planned while a running context's next stripe is not
    // settled, because its want is not yet known. A release, insert or start
    // clears the flag until the focus comes back, and in that time the other
    // context alone would want, and take, the slot that is due to this one.
    wire [1:0] next_unsettled = reading & ~next_settled;

    reg        insert_turn;
    wire       other_taken   = (stripe_phase[!free_stripe] != STRIPE_FREE);
    wire       fair_context  = other_taken ? !stripe_context[!free_stripe] : insert_turn;
    wire       insert_choice = LIVE[1] && ((insert_want == 2'b11) ? fair_context : !insert_want[0]);

    reg        plan_release;
    reg        plan_insert;
    reg        plan_stripe;
    reg        plan_context;
    reg  [7:0] plan_mask;
    reg        own_moved;
    reg        own_stripe;
    reg        own_insert;
    reg  [7:0] own_mask;

    wire own_turn   = !own_valid && !own_moved && !restoring && !restore_wants && (record_busy == 2'b00);
    wire release_go = own_turn && plan_release && !mark_dirty[stripe_context[plan_stripe]] &&
                      !recovering[plan_stripe];
    wire insert_go  = own_turn && !plan_release && plan_insert && insert_want[plan_context] &&
                      (focus == plan_context) && !start_answer;

    // ------------------------------------------------------------------------
    // Context focus
    // ------------------------------------------------------------------------
    // A read of the registers takes the focus for its context. Otherwise the
    // focus is chosen a cycle ahead: a context that has work for the focus
    // views gets it, and the two take turns when both have.
    reg        focus_turn;
    reg        focus_next_cycle;
    reg  [1:0] focus_need;  `ifdef __ICARUS__ reg [1:0] end_copy; reg [1:0] volume_copy; `endif  // declared here for Icarus, which takes no use before declaration

    always @* begin
        for (c = 0; c < 2; c = c + 1)
            focus_need[c] = LIVE[c] && (mark_ready[c] || record_busy[c] || mark_dirty[c] || start_waiting[c] ||
                                        end_copy[c] || volume_copy[c] ||
                                        (active[c] && !next_settled[c]) || (plan_insert && plan_context == c[0]));
    end

    // A register read is answered in the cycle after its request, with the
    // focus on its context (within the 8 cycles of Interface, section 6.1), so
    // that the focus comes straight from a register.
    reg        read_wait;
    reg  [4:0] read_addr;
    reg        read_window;
    reg        read_limits;

    assign focus = focus_next_cycle;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            focus_turn       <= 1'b0;
            focus_next_cycle <= 1'b0;
            read_wait        <= 1'b0;
            read_addr        <= 5'd0;
            read_window      <= 1'b0;
            read_limits      <= 1'b0;
        end else begin
            focus_turn       <= !focus_turn;
            focus_next_cycle <= LIVE[1] && ((ctl_valid && !ctl_write) ? ctl_context :
                                            (focus_need == 2'b11) ? focus_turn : focus_need[1]);
            read_wait        <= ctl_valid && !ctl_write;
            read_addr        <= ctl_addr[4:0];
            read_window      <= ctl_window;
            read_limits      <= limit_window;
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            plan_release <= 1'b0;
            plan_insert  <= 1'b0;
            plan_stripe  <= 1'b0;
            plan_context <= 1'b0;
            plan_mask    <= 8'd0;
            own_moved    <= 1'b0;
            own_stripe   <= 1'b0;
            own_insert   <= 1'b0;
            own_mask     <= 8'd0;
        end else begin
            plan_release <= (releasable != 2'b00);
            plan_insert  <= (insert_want != 2'b00) && have_free_stripe &&
                            (stripe_phase[!free_stripe] != STRIPE_INSERT) && (next_unsettled == 2'b00);
            plan_stripe  <= (releasable != 2'b00) ? !releasable[0] : free_stripe;
            plan_context <= insert_choice;
            for (r = 0; r < 8; r = r + 1)
                plan_mask[r] <= (r[2:0] >= next_first[insert_choice]) && (r[2:0] <= next_last[insert_choice]);
            own_moved    <= release_go || insert_go;
            own_stripe   <= plan_stripe;
            own_insert   <= insert_go;
            own_mask     <= plan_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Sector states
    // ------------------------------------------------------------------------
    // The writes of the low group each start from a different state, apart
    // from the encryption handshake, which comes first. The recovery and
    // then the own release or insert override them. A release or insert
    // sets the sector states of its stripe in the cycle after its own
    // message (own_moved), when the stripe is already free or inserting.
    // Nothing acts on those sectors in that cycle: a free or inserting
    // stripe is never read, granted, encrypted or marked, and its insert is
    // delivered only after the lock client's answer, many cycles later.
    // The testbench's slot owner check fails a stripe in drain or work
    // while its sector states are still to be set.

    assign recover[0] = recovering[0] && rx_drained && !(|is_write[7:0]) && !session_lost;
    assign recover[1] = recovering[1] && rx_drained && !(|is_write[15:8]) && !session_lost;

    reg [47:0] sector_next;
    reg        hit_own;
    reg        hit_recover;
    reg        hit_encrypt;
    reg        hit_other;
    reg [2:0]  value_own;
    reg [2:0]  value_encrypt;
    reg [2:0]  value_other;
    reg [3:0]  here;

    always @* begin
        for (k = 0; k < 16; k = k + 1) begin
            here       = k[3:0];
            hit_own     = own_moved && (own_stripe == here[3]);
            value_own   = (own_insert && own_mask[here[2:0]]) ? SEC_WANT : SEC_NONE;
            hit_recover = recover[here[3]] && (is_req[k] || is_grant[k] || is_plain[k] || is_ack[k]) &&
                          !(se_valid && se_entry == here);

            hit_encrypt   = se_valid && se_ready && (se_entry == here);
            value_encrypt = se_refused ? SEC_WANT : SEC_WRITE;

            hit_other   = 1'b0;
            value_other = 3'd0;
            if (grant_go && grant_plan_entry == here) begin
                hit_other   = 1'b1;
                value_other = value_other | SEC_GRANT;
            end
            if (run_go && run_plan_stripe == here[3] && run_plan_mask[here[2:0]]) begin
                hit_other   = 1'b1;
                value_other = value_other | SEC_REQ;
            end
            if (event_write_ack && {sc_stripe, sc_sector} == here && is_ack[k]) begin
                hit_other   = 1'b1;
                value_other = value_other | ((sc_status == 2'd0 && !abort_pending[k]) ? SEC_DONE : SEC_WANT);
            end
            if (event_read && read_current && {sr_stripe, sr_sector} == here && is_grant[k]) begin
                hit_other   = 1'b1;
                value_other = value_other | ((sr_kind == 2'd0) ? (stripe_writing[here[3]] ? SEC_PLAIN : SEC_WANT) :
                                             (sr_kind == 2'd3) ? SEC_WANT : SEC_DONE);
            end
            if (event_write && {sf_stripe, sf_sector} == here && is_write[k]) begin
                hit_other   = 1'b1;
                value_other = value_other | (sf_outcome[1] ? SEC_WANT : SEC_ACK);
            end
            if (!stripe_writing[here[3]] && is_plain[k] && !(se_valid && se_entry == here)) begin
                hit_other   = 1'b1;
                value_other = value_other | SEC_WANT;
            end
            if (sector_timeout[k]) begin
                hit_other   = 1'b1;
                value_other = value_other | SEC_WANT;
            end

            if (hit_own)
                sector_next[3*k +: 3] = value_own;
            else if (hit_recover)
                sector_next[3*k +: 3] = SEC_WANT;
            else if (hit_encrypt)
                sector_next[3*k +: 3] = value_encrypt;
            else if (hit_other)
                sector_next[3*k +: 3] = value_other;
            else
                sector_next[3*k +: 3] = sector[k];
        end
    end

    // An aborted write frame keeps its sector in SEC_ACK until the bridge's
    // WRITE_ACK of status 2 for it has come. The sector is read and written
    // again only after that, so this WRITE_ACK is never taken for a later
    // write of the same sector. A recovery or release also ends the wait.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            abort_pending <= 16'd0;
            for (t = 0; t < 16; t = t + 1)
                sector[t] <= SEC_NONE;
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                sector[t]        <= sector_next[3*t +: 3];
                abort_pending[t] <= (event_write && {sf_stripe, sf_sector} == t[3:0] && is_write[t] &&
                                     sf_outcome == 2'd1) ||
                                    (abort_pending[t] && is_ack[t] &&
                                     !(event_write_ack && {sc_stripe, sc_sector} == t[3:0]) &&
                                     !recover[t[3]] &&
                                     !(own_moved && own_stripe == t[3]));
            end
        end
    end

    // The end and the watermark of a start or resume are taken when its
    // volume request is sent, while its context has the focus.
    reg  [31:0] start_end;
    reg  [31:0] start_watermark;

    wire [31:0] start_mark = (start_step == 2'd1) ? sv_watermark : start_watermark;

    // Two contexts never work on one volume, so a start or resume is
    // refused while the other context is out of idle on the same volume.
    wire [1:0] volume_busy = {(state[1][2:0] != 3'b000) && (volume[1] == sv_volume),
                              (state[0][2:0] != 3'b000) && (volume[0] == sv_volume)};
    wire       start_other_busy = LIVE[1] && volume_busy[!start_context];

    // the volume answer of a start or resume, checked in the next cycle
    reg        start_keys_ok;
    reg        start_too_far;
    reg        start_empty;
    reg        start_same;
    reg [31:0] start_from;
    reg [6:0]  start_slot;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            start_answer    <= 1'b0;
            start_keys_ok   <= 1'b0;
            start_too_far   <= 1'b0;
            start_empty     <= 1'b0;
            start_same      <= 1'b0;
            start_from      <= 32'd0;
            start_slot      <= 7'd0;
            start_end       <= 32'd0;
            start_watermark <= 32'd0;
        end else begin
            if (start_issue) begin
                start_end       <= issue_resume ? focus_end : focus_set_end;
                start_watermark <= focus_watermark;
            end
            start_answer <= start_request && sv_rsp_valid && !start_answer;
            if (start_request && sv_rsp_valid) begin
                start_keys_ok <= sv_old_key[7] && sv_new_key[7];
                start_too_far <= (start_end > sv_size);
                start_empty   <= (start_mark >= start_end);
                start_same    <= start_other_busy;
                start_from    <= start_mark;
                start_slot    <= sv_new_key[6:0];
            end
        end
    end

    wire start_refused = !start_keys_ok || start_too_far || start_same;

    // The next stripe of a context follows the newest stripe that it holds,
    // or starts at its watermark when it holds none, because its stripes
    // are taken in LBA order and released only behind the watermark. The
    // choice is wrong only while the context holds both stripes, when no
    // stripe can be inserted, and a release clears the settled flag.
    // stripe_held is set exactly while the stripe is not STRIPE_FREE
    wire [1:0] focus_holds = {stripe_held[1] && (stripe_context[1] == focus),
                              stripe_held[0] && (stripe_context[0] == focus)};
    wire [28:0] focus_after_held = focus_holds[0] ? stripe_after[0] : stripe_after[1];

    assign focus_next = (focus_holds != 2'b00) ? {focus_after_held, 3'b000} : focus_watermark;

    // The next stripe's range is compared with the end of the context in
    // focus and kept per context until its stripes or its end change. The
    // start and end are registered first and compared a cycle later, so the
    // flag settles two cycles after the focus. A copy taken in the cycle of
    // a change (next_change) may be stale and settles nothing.
    wire [31:0] focus_end_last = focus_end - 32'd1;

    reg         next_context;
    reg         next_fresh;
    reg  [31:0] next_start;
    reg  [31:0] next_end;
    reg  [31:0] next_end_last;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            next_context  <= 1'b0;
            next_fresh    <= 1'b0;
            next_start    <= 32'd0;
            next_end      <= 32'd0;
            next_end_last <= 32'd0;
            next_more     <= 2'b00;
            next_last[0]  <= 3'd0;
            next_last[1]  <= 3'd0;
            next_first[0] <= 3'd0;
            next_first[1] <= 3'd0;
        end else begin
            next_context  <= focus;
            next_fresh    <= !next_change;
            next_start    <= focus_next;
            next_end      <= focus_end;
            next_end_last <= focus_end_last;

            next_more[next_context]  <= (next_start < next_end);
            next_last[next_context]  <= (next_start[31:3] < next_end_last[31:3]) ? 3'b111 : next_end_last[2:0];
            next_first[next_context] <= next_start[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Failed LBA
    // ------------------------------------------------------------------------
    // Each context's failed LBA is loaded from one shared value: the
    // restored record, a refused start or resume, or a failed sector.
    // Failed sectors of both contexts in one cycle are formed one after the
    // other, and a refusal goes first.
    wire        restore_answer  = lc_rsp_valid && lc_rsp_op == OP_READ && restoring;
    wire        restore_context = LIVE[1] && lc_rsp_id[2];
    wire [1:0]  restore_word    = lc_rsp_id[1:0];
    wire        form_context    = LIVE[1] && !fail_noted[0];
    wire [3:0]  form_sector     = fail_sector[form_context];
    wire        refusal         = start_answer && start_refused;

    reg  [1:0]  restore_refused;
    reg  [1:0]  failed_load;
    reg  [1:0]  form_taken;
    reg  [31:0] failed_value;

    always @* begin
        failed_load = 2'b00;
        form_taken  = 2'b00;
        if (restore_answer) begin
            failed_value = lc_rsp_data[31:0];
            if ((restore_word == 2'd3 && record_valid[restore_context] && !restore_refused[restore_context]) ||
                (restore_word == 2'd1 && restore_refused[restore_context]))
                failed_load[restore_context] = 1'b1;
        end else if (refusal) begin
            failed_value               = start_from;
            failed_load[start_context] = 1'b1;
        end else begin
            failed_value = {stripe_number[form_sector[3]], form_sector[2:0]};
            if (fail_noted != 2'b00) begin
                failed_load[form_context] = 1'b1;
                form_taken[form_context]  = 1'b1;
            end
        end
    end

    // SWEEP_END takes a host write or, one cycle later, a restored end
    wire end_write = ctl_valid && ctl_write && ctl_window && (ctl_addr[4:0] == 5'h04) &&
                     (state[ctl_context] != STATE_RUNNING);

    `ifndef __ICARUS__ reg  [1:0]  end_copy; `endif
    reg  [1:0]  set_end_load;
    wire [31:0] set_end_value = end_write ? ctl_wdata : focus_end;

    always @* begin
        for (c = 0; c < 2; c = c + 1)
            set_end_load[c] = (end_write && ctl_context == c[0]) || (end_copy[c] && focus == c[0] && !end_write);
    end

    // SWEEP_VOLUME likewise
    wire volume_write = ctl_valid && ctl_write && ctl_window && (ctl_addr[4:0] == 5'h00) &&
                        (state[ctl_context] != STATE_RUNNING);

    `ifndef __ICARUS__ reg  [1:0] volume_copy; `endif
    reg  [1:0] set_volume_load;
    wire [5:0] set_volume_value = volume_write ? ctl_wdata[5:0] : focus_volume;

    always @* begin
        for (c = 0; c < 2; c = c + 1)
            set_volume_load[c] = (volume_write && ctl_context == c[0]) ||
                                 (volume_copy[c] && focus == c[0] && !volume_write);
    end

    // a restored record of context 1 on the volume of a live context 0
    wire restore_clash = restore_context && (state[0][2:0] != 3'b000) && (volume[0] == lc_rsp_data[5:0]);

    // ------------------------------------------------------------------------
    // Shared values of the wide context registers
    // ------------------------------------------------------------------------
    // At most one context loads each of these registers in a cycle: the
    // restore runs alone, start answers are one at a time, and a step or
    // an insert of the context in focus waits behind a start answer.
    wire start_accepted = start_answer && !start_refused;
    wire start_new      = start_accepted && (start_step == 2'd1);
    wire record_here    = lc_rsp_data[35:28] == 8'h5A;

    // A restored end, a start, a release or an insert changes a next
    // stripe or an end, and clears the context's settled flag.
    assign next_change = (restore_answer && restore_word == 2'd2 && record_valid[restore_context]) ||
                         start_accepted || release_go || insert_go;

    reg  [1:0]  watermark_load;
    reg  [1:0]  end_load;
    reg  [1:0]  volume_load;
    reg  [31:0] watermark_value;
    reg  [31:0] end_value;
    reg  [5:0]  volume_value;

    always @* begin
        watermark_load = 2'b00;
        end_load       = 2'b00;
        volume_load    = 2'b00;
        if (restore_answer) begin
            watermark_value = lc_rsp_data[31:0];
            end_value       = lc_rsp_data[31:0];
            volume_value    = lc_rsp_data[5:0];
            if (restore_word == 2'd0 && record_here)
                volume_load[restore_context] = 1'b1;
            if (restore_word == 2'd1 && record_valid[restore_context])
                watermark_load[restore_context] = 1'b1;
            if (restore_word == 2'd2 && record_valid[restore_context])
                end_load[restore_context] = 1'b1;
        end else begin
            watermark_value = start_answer ? start_from : focus_watermark + 32'd1;
            end_value       = start_end;
            volume_value    = sv_volume;
            if (start_new) begin
                watermark_load[start_context] = 1'b1;
                end_load[start_context]       = 1'b1;
                volume_load[start_context]    = 1'b1;
            end
            if (mark_step[focus])
                watermark_load[focus] = 1'b1;
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            running             <= 2'b00;
            halting             <= 2'b00;
            failing             <= 2'b00;
            record_valid        <= 2'b00;
            restore_refused     <= 2'b00;
            end_copy            <= 2'b00;
            volume_copy         <= 2'b00;
            record_clear        <= 2'b00;
            mark_dirty          <= 2'b00;
            next_settled        <= 2'b00;
            fail_noted          <= 2'b00;
            fail_by_timeout     <= 2'b00;
            start_queued        <= 2'b00;
            start_queued_resume <= 2'b00;
            client_was_ready    <= 1'b0;
            for (c = 0; c < 2; c = c + 1) begin
                state[c]        <= STATE_IDLE;
                volume[c]       <= 6'd0;
                end_lba[c]      <= 32'd0;
                failed_lba[c]   <= 32'd0;
                watermark[c]    <= 32'd0;
                new_slot[c]     <= 7'd0;
                set_volume[c]   <= 6'd0;
                set_end[c]      <= 32'd0;
                record_dirty[c] <= 4'd0;
                fail_sector[c]  <= 4'd0;
            end
            stripe_held    <= 2'b00;
            stripe_context <= 2'b00;
            stripe_passed  <= 2'b00;
            mark_in        <= 2'b00;
            read_epoch     <= 2'b00;
            epoch_flip     <= 2'b00;
            se_entry       <= 4'd0;
            restore_step   <= 4'd0;
            insert_turn    <= 1'b0;
            start_step     <= 2'd0;
            start_request  <= 1'b0;
            start_context  <= 1'b0;
            own_valid      <= 1'b0;
            own_op         <= OP_READ;
            own_id         <= 3'd0;
            own_data       <= 36'd0;
            sv_valid       <= 1'b0;
            sv_volume      <= 6'd0;
            wm_valid       <= 1'b0;
            wm_volume      <= 6'd0;
            wm_value       <= 32'd0;
            se_valid       <= 1'b0;
            se_stripe      <= 2'd0;
            se_index       <= 3'd0;
            se_slot        <= 5'd0;
            se_lba         <= 32'd0;
            se_volume      <= 6'd0;
            se_key_slot    <= 7'd0;
            smsg_valid     <= 1'b0;
            smsg_data      <= 96'd0;
            sector_acked   <= 1'b0;
            halted         <= 1'b0;
            protocol_error <= 1'b0;
            ctl_ack        <= 1'b0;
            ctl_rdata      <= 32'd0;
            for (v = 0; v < 2; v = v + 1) begin
                stripe_phase[v]  <= STRIPE_FREE;
                stripe_number[v] <= 29'd0;
                stripe_after[v]  <= 29'd0;
                stripe_first[v]  <= 32'd0;
                stripe_last[v]   <= 32'd0;
                stripe_volume[v] <= 6'd0;
                request[v]       <= REQ_NONE;
                request_lba[v]   <= 32'd0;
                recovering[v]    <= 1'b0;
                reread[v]        <= 8'd0;
                timed_out[v]     <= 8'd0;
            end
            for (p = 0; p < 6; p = p + 1) begin
                slot_stripe[p] <= 1'b0;
                slot_index[p]  <= 3'd0;
            end
        end else begin
            sector_acked     <= 1'b0;
            halted           <= 1'b0;
            protocol_error   <= 1'b0;
            if (next_fresh)
                next_settled[next_context] <= 1'b1;
            client_was_ready <= client_ready;

            if (own_take)
                own_valid <= 1'b0;
            if (sv_valid && sv_ready)
                sv_valid <= 1'b0;
            if (wm_valid && wm_ready)
                wm_valid <= 1'b0;

            // ----------------------------------------------------------------
            // Registers
            // ----------------------------------------------------------------
            ctl_ack   <= (ctl_valid && ctl_write) || read_wait;
            ctl_rdata <= 32'd0;
            if (read_wait && read_window) begin
                case (read_addr)
                    5'h00:   ctl_rdata <= {26'd0, focus_set_volume};
                    5'h04:   ctl_rdata <= focus_set_end;
                    5'h0C:   ctl_rdata <= {26'd0, focus_state};
                    5'h10:   ctl_rdata <= focus_failed;
                    default: ctl_rdata <= 32'd0;
                endcase
            end
            if (read_wait && read_limits) begin
                case (read_addr[3:0])
                    4'h0:    ctl_rdata <= {16'd0, read_limit};
                    4'h4:    ctl_rdata <= {16'd0, media_limit};
                    4'h8:    ctl_rdata <= {media_timeouts, read_timeouts};
                    default: ctl_rdata <= 32'd0;
                endcase
            end

            // A restored end and volume reach SWEEP_END and SWEEP_VOLUME
            // through the focus, unless the host writes them first.
            for (c = 0; c < 2; c = c + 1) begin
                if (set_end_load[c])
                    set_end[c] <= set_end_value;
                if (set_volume_load[c])
                    set_volume[c] <= set_volume_value;
                if (set_volume_load[c] || (volume_write && ctl_context == c[0]))
                    volume_copy[c] <= 1'b0;
                if (set_end_load[c] || (end_write && ctl_context == c[0]))
                    end_copy[c] <= 1'b0;
            end

            // ----------------------------------------------------------------
            // Record restore after a core reset
            // ----------------------------------------------------------------
            // Context 0's record is read first, so context 1's record is the
            // one refused when both name one volume. It enters failed with
            // its own values, and its watermark is not sent.
            if (restore_answer && restore_word == 2'd0) begin
                record_valid[restore_context] <= record_here;
                if (record_here) begin
                    volume_copy[restore_context] <= 1'b1;
                    if (restore_clash) begin
                        state[restore_context]           <= STATE_FAILED | 6'b011000;
                        restore_refused[restore_context] <= 1'b1;
                        halted                           <= 1'b1;
                    end else begin
                        state[restore_context] <= (lc_rsp_data[13:8] == STATE_RUNNING) ? STATE_HALTED :
                                                                                          lc_rsp_data[13:8];
                    end
                end
            end
            if (restore_answer && restore_word == 2'd2 && record_valid[restore_context]) begin
                end_copy[restore_context]     <= 1'b1;
                next_settled[restore_context] <= 1'b0;
            end
            if (restore_answer && restore_word == 2'd3) begin
                if (restore_context == LIVE[1])
                    restore_step <= RESTORE_DONE;
                if (record_valid[restore_context] && !restore_refused[restore_context])
                    mark_dirty[restore_context] <= 1'b1;
            end

            // ----------------------------------------------------------------
            // Start, halt, resume
            // ----------------------------------------------------------------
            if (start_issue) begin
                start_request <= 1'b1;
                start_context <= issue_context;
                start_step    <= issue_resume ? 2'd2 : 2'd1;
                sv_valid      <= 1'b1;
                sv_volume     <= issue_resume ? focus_volume : focus_set_volume;
            end
            for (c = 0; c < 2; c = c + 1) begin
                if (start_issue && issue_context == c[0]) begin
                    start_queued[c] <= 1'b0;
                end else if (want_start[c] || want_resume[c]) begin
                    start_queued[c]        <= 1'b1;
                    start_queued_resume[c] <= want_resume[c];
                end
                if (want_halt[c])
                    halting[c] <= 1'b1;
            end

            // A refused start or resume leaves the context as it was and
            // only reports the refusal, so a later resume cannot run on the
            // refused volume or end.
            if (start_answer) begin
                start_request <= 1'b0;
                if (start_refused) begin
                    state[start_context] <= {state[start_context][5], 2'b11, state[start_context][2:0]};
                    halted               <= 1'b1;
                end else begin
                    if (start_step == 2'd1)
                        record_clear[start_context] <= 1'b1;
                    new_slot[start_context]     <= start_slot;
                    halting[start_context]      <= 1'b0;
                    failing[start_context]      <= 1'b0;
                    record_dirty[start_context] <= 4'b1111;
                    next_settled[start_context] <= 1'b0;
                    if (start_empty) begin
                        state[start_context] <= STATE_DONE;
                    end else begin
                        state[start_context]   <= STATE_RUNNING;
                        running[start_context] <= 1'b1;
                    end
                end
            end

            for (c = 0; c < 2; c = c + 1) begin
                if (failed_load[c])
                    failed_lba[c] <= failed_value;
                if (watermark_load[c])
                    watermark[c] <= watermark_value;
                if (end_load[c])
                    end_lba[c] <= end_value;
                if (volume_load[c])
                    volume[c] <= volume_value;
            end

            for (v = 0; v < 2; v = v + 1) begin
                if (stripe_phase[v] == STRIPE_INSERT && insert_delivered && lr_lock[0] == v[0])
                    stripe_phase[v] <= STRIPE_DRAIN;
                if (stripe_phase[v] == STRIPE_DRAIN && drain_empty[v])
                    stripe_phase[v] <= STRIPE_WORK;
            end

            // ----------------------------------------------------------------
            // Read requests and grants
            // ----------------------------------------------------------------
            if (smsg_valid && smsg_ready)
                smsg_valid <= 1'b0;
            if (grant_go) begin
                smsg_valid <= 1'b1;
                smsg_data  <= {8'h33, 6'b010000, read_epoch[grant_plan_entry[3]], grant_plan_entry[3], 5'd0,
                               grant_plan_entry[2:0] - request_lba[grant_plan_entry[3]][2:0], 8'd0,
                               request_lba[grant_plan_entry[3]], 10'd0, stripe_volume[grant_plan_entry[3]],
                               session_epoch};
                slot_stripe[free_slot] <= grant_plan_entry[3];
                slot_index[free_slot]  <= grant_plan_entry[2:0];
            end else if (run_go) begin
                smsg_valid <= 1'b1;
                smsg_data  <= {8'h32, 6'b010000, read_epoch[run_plan_stripe] ^ epoch_flip[run_plan_stripe],
                               run_plan_stripe, 5'd0, run_plan_count, 8'd2,
                               stripe_number[run_plan_stripe], run_plan_first, 10'd0, stripe_volume[run_plan_stripe],
                               session_epoch};
                read_epoch[run_plan_stripe]  <= read_epoch[run_plan_stripe] ^ epoch_flip[run_plan_stripe];
                epoch_flip[run_plan_stripe]  <= 1'b0;
                request[run_plan_stripe]     <= REQ_SENT;
                request_lba[run_plan_stripe] <= {stripe_number[run_plan_stripe], run_plan_first};
            end else if (restart_wanted) begin
                // A restart request takes the place of a message that the
                // transport has not taken, because the restart makes that
                // message stale.
                smsg_valid <= 1'b1;
                smsg_data  <= {OP_RESTART, 72'd0, session_epoch};
            end
            for (v = 0; v < 2; v = v + 1)
                if (request[v] == REQ_OPEN && !reads_busy[v])
                    request[v] <= REQ_NONE;

            // ----------------------------------------------------------------
            // Events from the bridge and the transport
            // ----------------------------------------------------------------
            if (event_read_ready) begin
                if (request[sc_stripe] == REQ_SENT)
                    request[sc_stripe] <= REQ_OPEN;
                else
                    protocol_error <= 1'b1;
            end
            if (event_write_ack && (!ack_here || (ack_abort && sc_status != 2'd2)))
                protocol_error <= 1'b1;
            if ((event_write_ack && ack_here && !ack_abort && sc_status == 2'd0) ||
                (event_read && read_here && (sr_kind == 2'd1 || sr_kind == 2'd2)))
                sector_acked <= 1'b1;

            // one more read after a double-bit error in staging
            if (event_write && write_here && sf_outcome[0] && retry_ecc)
                reread[sf_stripe][sf_sector] <= 1'b1;

            // One more read after a time-out, under the other id of the
            // stripe slot, so a late frame of the timed-out read is refused.
            for (v = 0; v < 2; v = v + 1) begin
                timed_out[v] <= timed_out[v] | sector_timeout[8*v +: 8];
                if (|sector_timeout[8*v +: 8])
                    epoch_flip[v] <= 1'b1;
            end

            // the failed LBA is formed one cycle after the failure is taken
            for (c = 0; c < 2; c = c + 1) begin
                if (form_taken[c])
                    fail_noted[c] <= 1'b0;
                if (fail_any[c] && !failing[c]) begin
                    failing[c]         <= 1'b1;
                    fail_noted[c]      <= 1'b1;
                    fail_sector[c]     <= fail_place[c];
                    fail_by_timeout[c] <= !fail_event[c];
                end
            end

            // ----------------------------------------------------------------
            // Encrypt under the new key
            // ----------------------------------------------------------------
            // The request's fields follow the plan while no request is held,
            // so that only the valid flag waits on the planned sector's state.
            if (se_valid && se_ready)
                se_valid <= 1'b0;
            else if (!se_valid && stripe_writing[plain_plan_entry[3]] && plain_ok && session_open)
                se_valid <= 1'b1;
            if (!se_valid) begin
                se_entry    <= plain_plan_entry;
                se_stripe   <= {1'b0, plain_plan_entry[3]};
                se_index    <= plain_plan_entry[2:0] - stripe_first[plain_plan_entry[3]][2:0];
                se_slot     <= FIRST_SWEEP_SLOT + {2'd0, plain_plan_slot};
                se_lba      <= {stripe_number[plain_plan_entry[3]], plain_plan_entry[2:0]};
                se_volume   <= stripe_volume[plain_plan_entry[3]];
                se_key_slot <= new_slot[stripe_context[plain_plan_entry[3]]];
            end

            // ----------------------------------------------------------------
            // Link loss and recovery
            // ----------------------------------------------------------------
            // Stripes keep their locks. Once the old session's frames have
            // left the transport, every sector not yet acknowledged is read
            // again, and one already rewritten is then seen under the new key.
            for (v = 0; v < 2; v = v + 1) begin
                if (session_lost && stripe_phase[v] == STRIPE_WORK) begin
                    recovering[v] <= 1'b1;
                    request[v]    <= REQ_NONE;
                end
                if (recover[v])
                    recovering[v] <= 1'b0;
            end

            // ----------------------------------------------------------------
            // Watermarks
            // ----------------------------------------------------------------
            for (c = 0; c < 2; c = c + 1) begin
                if (mark_step[c]) begin
                    mark_dirty[c]      <= 1'b1;
                    record_dirty[c][1] <= 1'b1;
                end
            end
            stripe_passed <= stripe_passed | mark_leaves;
            if (mark_leaves[0])
                mark_in[0] <= 1'b0;
            if (mark_leaves[1])
                mark_in[1] <= 1'b0;
            if (mark_leaves[1] && mark_follows[1])
                mark_in[0] <= 1'b1;
            if (mark_leaves[0] && mark_follows[0])
                mark_in[1] <= 1'b1;
            if (!wm_valid && mark_dirty[focus] && !mark_step[focus]) begin
                wm_valid          <= 1'b1;
                wm_volume         <= focus_volume;
                wm_value          <= focus_watermark;
                mark_dirty[focus] <= 1'b0;
            end

            // The record's watermark word is written again once the client
            // is back from a restart of its SRAM side. After a core reset the
            // record is read first, so nothing is written while restoring.
            for (c = 0; c < 2; c = c + 1)
                if (LIVE[c] && client_ready && !client_was_ready && !restoring &&
                    (state[c] != STATE_IDLE || record_valid[c]))
                    record_dirty[c][1] <= 1'b1;

            // ----------------------------------------------------------------
            // Own lock-table operations, one at a time
            // ----------------------------------------------------------------
            if (!own_valid || own_take) begin
                if (restore_wants) begin
                    own_valid    <= 1'b1;
                    own_op       <= OP_READ;
                    own_id       <= restore_step[2:0];
                    restore_step <= restore_step + 4'd1;
                end else if (record_wants) begin
                    own_valid <= 1'b1;
                    own_op    <= OP_WRITE;
                    if (record_clear[focus]) begin
                        own_id              <= {focus, 2'd0};
                        own_data            <= 36'd0;
                        record_clear[focus] <= 1'b0;
                    end else if (record_dirty[focus][1]) begin
                        own_id                 <= {focus, 2'd1};
                        own_data               <= {4'd0, focus_watermark};
                        record_dirty[focus][1] <= 1'b0;
                    end else if (record_dirty[focus][2]) begin
                        own_id                 <= {focus, 2'd2};
                        own_data               <= {4'd0, focus_end};
                        record_dirty[focus][2] <= 1'b0;
                    end else if (record_dirty[focus][3]) begin
                        own_id                 <= {focus, 2'd3};
                        own_data               <= {4'd0, focus_failed};
                        record_dirty[focus][3] <= 1'b0;
                    end else begin
                        own_id                 <= {focus, 2'd0};
                        own_data               <= {8'h5A, 14'd0, focus_state, 2'd0, focus_volume};
                        record_dirty[focus][0] <= 1'b0;
                    end
                end
            end

            // planned releases and inserts, behind the restore and the record
            if (release_go) begin
                own_valid <= 1'b1;
                own_op    <= OP_RELEASE;
                own_id    <= {2'b00, plan_stripe};
                stripe_phase[plan_stripe] <= STRIPE_FREE;
                stripe_held[plan_stripe]  <= 1'b0;
                next_settled[stripe_context[plan_stripe]] <= 1'b0;
            end
            if (insert_go) begin
                own_valid <= 1'b1;
                own_op    <= OP_INSERT;
                own_id    <= {2'b00, plan_stripe};
                stripe_phase[plan_stripe]   <= STRIPE_INSERT;
                stripe_held[plan_stripe]    <= 1'b1;
                stripe_context[plan_stripe] <= plan_context;
                stripe_volume[plan_stripe]  <= focus_volume;
                stripe_passed[plan_stripe]  <= 1'b0;
                mark_in[plan_stripe]        <= !focus_holds[!plan_stripe] || stripe_passed[!plan_stripe] ||
                                               mark_leaves[!plan_stripe];
                stripe_number[plan_stripe]  <= focus_next[31:3];
                stripe_after[plan_stripe]   <= focus_next[31:3] + 29'd1;
                stripe_first[plan_stripe]   <= focus_next;
                stripe_last[plan_stripe]    <= {focus_next[31:3], next_last[plan_context]};
                request[plan_stripe]        <= REQ_NONE;
                recovering[plan_stripe]     <= 1'b0;
                reread[plan_stripe]         <= 8'd0;
                timed_out[plan_stripe]      <= 8'd0;
                next_settled[plan_context]  <= 1'b0;
                insert_turn                 <= !plan_context;
            end

            // ----------------------------------------------------------------
            // End of a sweep, of a halt and of a failure
            // ----------------------------------------------------------------
            for (c = 0; c < 2; c = c + 1) begin
                if (active[c] && context_idle_stripes[c] && !own_valid && !record_busy[c] && !start_busy[c] &&
                    !mark_dirty[c] && !fail_noted[c] && !fail_any[c]) begin
                    if (failing[c]) begin
                        state[c]        <= STATE_FAILED | {fail_by_timeout[c], 5'd0};
                        running[c]      <= 1'b0;
                        failing[c]      <= 1'b0;
                        halting[c]      <= 1'b0;
                        halted          <= 1'b1;
                        record_dirty[c] <= 4'b1001;
                    end else if (halting[c]) begin
                        state[c]        <= STATE_HALTED;
                        running[c]      <= 1'b0;
                        halting[c]      <= 1'b0;
                        halted          <= 1'b1;
                        record_dirty[c] <= 4'b0001;
                    end else if (next_settled[c] && !next_more[c]) begin
                        state[c]        <= STATE_DONE;
                        running[c]      <= 1'b0;
                        record_dirty[c] <= 4'b0011;
                    end
                end
            end
        end
    end

endmodule
