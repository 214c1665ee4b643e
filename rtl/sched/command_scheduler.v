// ============================================================================
// command_scheduler.v : in-flight table, ordering, slots and lane feed
// ============================================================================
// The table holds 32 host commands by tag. Each cycle one action changes
// one entry, so the per-entry state can live in LUT RAM. Ordering checks
// that compare a command with every other one run in a scanner that visits
// one entry per cycle.
module command_scheduler #(
    parameter HOST_ISSUES = 2
) (
    input  wire         clk_core,
    input  wire         arst_core_n,

    input  wire         host_link_up,
    input  wire         host_link_lost,
    input  wire         media_link_up,
    input  wire         media_link_lost,

    // host commands and write data
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire         cmd_write,
    input  wire [7:0]   cmd_tag,
    input  wire [7:0]   cmd_count,
    input  wire [31:0]  cmd_lba,
    input  wire [15:0]  cmd_volume,
    input  wire [4:0]   wd_query_tag,
    input  wire [2:0]   wd_query_index,
    output wire         wd_query_ok,
    output wire [4:0]   wd_query_slot,
    input  wire         wd_done_valid,
    output wire         wd_done_ready,
    input  wire [4:0]   wd_done_tag,
    input  wire [2:0]   wd_done_index,

    // messages to the host and read data
    output reg          hmsg_valid,
    input  wire         hmsg_ready,
    output reg  [95:0]  hmsg_data,
    output reg          rs_valid,
    input  wire         rs_ready,
    output reg  [4:0]   rs_tag,
    output reg  [2:0]   rs_count,
    output reg  [31:0]  rs_lba,
    output reg  [5:0]   rs_volume,
    input  wire [4:0]   rs_query_tag,
    input  wire [2:0]   rs_query_index,
    output wire [4:0]   rs_query_slot,
    input  wire         sent_valid,
    output wire         sent_ready,
    input  wire [4:0]   sent_tag,
    input  wire [2:0]   sent_index,
    input  wire         sent_last,
    input  wire         sent_dropped,
    output reg          vf_req_valid,
    input  wire         vf_req_ready,
    output reg  [4:0]   vf_req_slot,
    input  wire         vf_rsp_valid,
    output wire         vf_rsp_ready,
    input  wire [4:0]   vf_rsp_slot,
    input  wire         vf_rsp_error,

    // media session and messages
    output wire         session_open,
    output wire         session_opening,
    output reg  [15:0]  session_epoch,
    input  wire         session_ready,
    output reg          mmsg_valid,
    input  wire         mmsg_ready,
    output reg  [95:0]  mmsg_data,
    input  wire         hc_valid,
    output wire         hc_ready,
    input  wire         ctl_write_ack,
    input  wire [7:0]   ctl_id,
    input  wire [2:0]   ctl_index,
    input  wire [1:0]   ctl_status,

    // write jobs and their frame outcomes
    output wire         wj_valid,
    input  wire         wj_ready,
    output wire [7:0]   wj_id,
    output wire [2:0]   wj_index,
    output wire [5:0]   wj_volume,
    output wire [31:0]  wj_lba,
    output wire [6:0]   wj_key_slot,
    output wire [15:0]  wj_generation,
    output wire [15:0]  wj_epoch,
    output wire [4:0]   wj_slot,
    output wire [31:0]  host_abandon,
    input  wire         hf_valid,
    output wire         hf_ready,
    input  wire         sf_valid,
    input  wire         sf_ready,
    input  wire [7:0]   wf_id,
    input  wire [2:0]   wf_index,
    input  wire [4:0]   wf_slot,
    input  wire [1:0]   wf_outcome,
    input  wire [2:0]   wf_code,

    // read frames
    input  wire [7:0]   rq_id,
    input  wire [2:0]   rq_index,
    output wire         hq_ok,
    output wire [4:0]   hq_slot,
    output wire [31:0]  hq_lba,
    output wire [5:0]   hq_volume,
    input  wire         kc_valid,
    output wire         kc_ready,
    input  wire [5:0]   kc_volume,
    input  wire [6:0]   kc_slot,
    input  wire [4:0]   kc_stage_slot,
    output reg          kc_rsp_valid,
    output wire [7:0]   kc_old_key,
    output wire [7:0]   kc_new_key,
    output wire [15:0]  kc_generation,
    output wire         kc_loaded,
    input  wire         hr_valid,
    output wire         hr_ready,
    input  wire         sr_valid,
    input  wire         sr_ready,
    input  wire [7:0]   rr_id,
    input  wire [2:0]   rr_index,
    input  wire [4:0]   rr_slot,
    input  wire [1:0]   rr_kind,
    input  wire [2:0]   rr_status,
    input  wire         rx_idle,

    // encrypt lane and staging read port a
    output reg          enc_job_valid,
    input  wire         enc_job_ready,
    output reg  [6:0]   enc_job_slot,
    output reg  [15:0]  enc_job_generation,
    output reg  [15:0]  enc_job_volume,
    output reg  [31:0]  enc_job_lba,
    output reg  [7:0]   enc_job_tag,
    output wire         enc_in_valid,
    input  wire         enc_in_ready,
    output wire [127:0] enc_in_data,
    output wire         enc_in_error,
    output wire         ra_req_valid,
    input  wire         ra_req_ready,
    output wire [4:0]   ra_req_slot,
    output wire [7:0]   ra_req_index,
    input  wire         ra_rsp_valid,
    input  wire [127:0] ra_rsp_data,
    input  wire         ra_rsp_error,

    // key store
    output wire [6:0]   gq_slot,
    input  wire [15:0]  gq_generation,
    input  wire         gq_loaded,
    output wire [127:0] slot_bound,

    // registers 0x100 to 0x1FF
    input  wire         ctl_valid,
    input  wire         ctl_write,
    input  wire [7:0]   ctl_addr,
    input  wire [31:0]  ctl_wdata,
    output reg          ctl_ack,
    output reg  [31:0]  ctl_rdata,

    // sweep engine
    input  wire         se_valid,
    output reg          se_ready,
    output reg          se_refused,
    input  wire [1:0]   se_stripe,
    input  wire [2:0]   se_index,
    input  wire [4:0]   se_slot,
    input  wire [5:0]   se_volume,
    input  wire [31:0]  se_lba,
    input  wire [6:0]   se_key_slot,
    input  wire         sv_valid,
    output wire         sv_ready,
    input  wire [5:0]   sv_volume,
    output reg          sv_rsp_valid,
    output wire [7:0]   sv_old_key,
    output wire [7:0]   sv_new_key,
    output wire [31:0]  sv_size,
    output wire [31:0]  sv_watermark,
    input  wire         wm_valid,
    output wire         wm_ready,
    input  wire [5:0]   wm_volume,
    input  wire [31:0]  wm_value,
    input  wire         sweep_running,
    input  wire [5:0]   sweep_volume,

    // lock checks
    output reg          lk_valid,
    input  wire         lk_ready,
    output reg  [4:0]   lk_tag,
    output reg  [5:0]   lk_volume,
    output reg  [28:0]  lk_stripe_first,
    output reg  [28:0]  lk_stripe_last,
    input  wire         lr_valid,
    output wire         lr_ready,
    input  wire         lr_insert,
    input  wire [4:0]   lr_tag,
    input  wire         lr_locked,
    input  wire [1:0]   lr_lock,
    input  wire [5:0]   lr_volume,
    input  wire [28:0]  lr_stripe,
    input  wire [3:0]   held_valid,
    input  wire [23:0]  held_volume,
    input  wire [115:0] held_stripe,
    output wire [3:0]   drain_empty,
    output reg          epoch_request,
    input  wire         epoch_valid,
    input  wire [15:0]  epoch_value,
    input  wire         client_ready,

    // events
    output reg          host_writes_stored,
    output reg          media_error
);

    localparam [3:0] PH_FREE     = 4'd0;
    localparam [3:0] PH_LOOKING  = 4'd1;
    localparam [3:0] PH_LOCKED   = 4'd2;
    localparam [3:0] PH_OVERLAP  = 4'd3;
    localparam [3:0] PH_REQUEST  = 4'd4;
    localparam [3:0] PH_READY    = 4'd5;
    localparam [3:0] PH_RESERVE  = 4'd6;
    localparam [3:0] PH_GRANT    = 4'd7;
    localparam [3:0] PH_ACTIVE   = 4'd8;
    localparam [3:0] PH_SEND     = 4'd9;
    localparam [3:0] PH_SENDING  = 4'd10;
    localparam [3:0] PH_COMPLETE = 4'd11;

    localparam [2:0] ST_OK          = 3'd0;
    localparam [2:0] ST_KEY_ERROR   = 3'd2;
    localparam [2:0] ST_LINK_LOST   = 3'd4;
    localparam [2:0] ST_NONCE       = 3'd5;
    localparam [2:0] ST_MEDIA_ERROR = 3'd6;
    localparam [2:0] ST_INVALID     = 3'd7;

    localparam HOST_SLOTS = 18;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    integer i;
    integer n;

    // ========================================================================
    // Volume registers
    // ========================================================================
    // One read port serves, in this priority: key checks of read frames,
    // register reads, write issue, command checks, the sweep and the binding
    // scan. Read data comes one cycle after the grant.
    reg [7:0]  volume_old  [0:63];
    reg [7:0]  volume_new  [0:63];
    reg [31:0] volume_size [0:63];
    reg [31:0] volume_mark [0:63];

    localparam RD_KC = 0, RD_CTL = 1, RD_ISSUE = 2, RD_CMD = 3, RD_SWEEP = 4, RD_BIND = 5;

    wire [5:0] read_request;
    reg  [5:0] read_grant;
    reg  [5:0] read_done;
    reg  [5:0] read_address;
    reg  [7:0]  read_old;
    reg  [7:0]  read_new;
    reg  [31:0] read_size;
    reg  [31:0] read_mark;

    wire [5:0] ctl_read_volume;
    wire [5:0] issue_read_volume;
    wire [5:0] cmd_read_volume;
    wire [5:0] bind_read_volume;

    always @* begin
        read_grant = 6'd0;
        for (i = 5; i >= 0; i = i - 1)
            if (read_request[i])
                read_grant = 6'd1 << i;
        case (1'b1)
            read_grant[RD_KC]:    read_address = kc_volume;
            read_grant[RD_CTL]:   read_address = ctl_read_volume;
            read_grant[RD_ISSUE]: read_address = issue_read_volume;
            read_grant[RD_CMD]:   read_address = cmd_read_volume;
            read_grant[RD_SWEEP]: read_address = sv_volume;
            default:              read_address = bind_read_volume;
        endcase
    end

    // write port: register writes first, then watermark updates of the sweep
    reg         write_old;
    reg         write_new;
    reg         write_size;
    reg         write_mark;
    reg  [5:0]  write_volume;
    reg  [31:0] write_value;

    always @(posedge clk_core) begin
        read_old  <= volume_old[read_address];
        read_new  <= volume_new[read_address];
        read_size <= volume_size[read_address];
        read_mark <= volume_mark[read_address];
        if (write_old)
            volume_old[write_volume] <= {write_value[31], write_value[6:0]};
        if (write_new)
            volume_new[write_volume] <= {write_value[31], write_value[6:0]};
        if (write_size)
            volume_size[write_volume] <= write_value;
        if (write_mark)
            volume_mark[write_volume] <= write_value;
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            read_done <= 6'd0;
        else
            read_done <= read_grant;
    end

    // A core reset clears the volume registers. The RAM has no reset, so
    // every volume is written once after reset before it is used.
    reg       volume_clearing;
    reg [5:0] clear_volume;

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    reg  [5:0] volume_select;
    reg        ctl_read_pending;
    reg  [2:0] ctl_read_field;

    wire ctl_locked   = sweep_running && (volume_select == sweep_volume);
    wire ctl_to_field = ctl_valid && ctl_write && (ctl_addr[7:5] == 3'd0) && !ctl_locked;

    assign ctl_read_volume = volume_select;

    always @* begin
        write_old    = 1'b0;
        write_new    = 1'b0;
        write_size   = 1'b0;
        write_mark   = 1'b0;
        write_volume = volume_select;
        write_value  = ctl_wdata;
        if (volume_clearing) begin
            write_old    = 1'b1;
            write_new    = 1'b1;
            write_size   = 1'b1;
            write_mark   = 1'b1;
            write_volume = clear_volume;
            write_value  = 32'd0;
        end else if (ctl_to_field) begin
            write_old  = (ctl_addr[4:2] == 3'd1);
            write_new  = (ctl_addr[4:2] == 3'd2);
            write_size = (ctl_addr[4:2] == 3'd3);
            write_mark = (ctl_addr[4:2] == 3'd4);
        end else if (wm_valid) begin
            write_mark   = 1'b1;
            write_volume = wm_volume;
            write_value  = wm_value;
        end
    end

    assign wm_ready = rst_n && !volume_clearing && !ctl_to_field;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            volume_clearing  <= 1'b1;
            clear_volume     <= 6'd0;
            volume_select    <= 6'd0;
            ctl_read_pending <= 1'b0;
            ctl_read_field   <= 3'd0;
            ctl_ack          <= 1'b0;
            ctl_rdata        <= 32'd0;
        end else begin
            if (volume_clearing) begin
                clear_volume <= clear_volume + 6'd1;
                if (clear_volume == 6'd63)
                    volume_clearing <= 1'b0;
            end

            ctl_ack   <= 1'b0;
            ctl_rdata <= 32'd0;
            if (ctl_valid) begin
                if (ctl_write) begin
                    ctl_ack <= 1'b1;
                    if (ctl_addr == 8'h00)
                        volume_select <= ctl_wdata[5:0];
                end else if (ctl_addr == 8'h00) begin
                    ctl_ack   <= 1'b1;
                    ctl_rdata <= {26'd0, volume_select};
                end else if (ctl_addr[7:5] == 3'd0 && ctl_addr[4:2] <= 3'd4) begin
                    ctl_read_pending <= 1'b1;
                    ctl_read_field   <= ctl_addr[4:2];
                end else begin
                    ctl_ack <= 1'b1;
                end
            end
            if (read_done[RD_CTL]) begin
                ctl_read_pending <= 1'b0;
                ctl_ack          <= 1'b1;
                case (ctl_read_field)
                    3'd1:    ctl_rdata <= {read_old[7], 24'd0, read_old[6:0]};
                    3'd2:    ctl_rdata <= {read_new[7], 24'd0, read_new[6:0]};
                    3'd3:    ctl_rdata <= read_size;
                    default: ctl_rdata <= read_mark;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Key checks of read frames and sweep volume queries
    // ------------------------------------------------------------------------
    assign kc_ready      = rst_n && !volume_clearing;
    assign kc_old_key    = read_old;
    assign kc_new_key    = read_new;
    assign kc_generation = gq_generation;
    assign kc_loaded     = gq_loaded;

    wire kc_take = kc_valid && kc_ready;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            kc_rsp_valid <= 1'b0;
            sv_rsp_valid <= 1'b0;
        end else begin
            kc_rsp_valid <= kc_take;
            sv_rsp_valid <= read_grant[RD_SWEEP];
        end
    end

    assign sv_ready     = rst_n && read_grant[RD_SWEEP];
    assign sv_old_key   = read_old;
    assign sv_new_key   = read_new;
    assign sv_size      = read_size;
    assign sv_watermark = read_mark;

    // ========================================================================
    // Command table
    // ========================================================================
    // The phase of each entry is kept twice: in LUT RAM for the one entry
    // that is read, and as one flop vector per class of phases for the tests
    // that look at every entry. A mux over 32 flops costs 31 LUTs here.
    reg  [3:0]  phase_store  [0:31];
    reg         op_write     [0:31];
    reg  [2:0]  count_less   [0:31];
    reg  [31:0] abandoned;
    reg  [31:0] lost;
    reg  [31:0] media_ended;
    reg  [31:0] issue_pending;

    // written once when a command enters
    reg  [5:0]  entry_volume [0:31];
    reg  [31:0] entry_first  [0:31];
    reg  [31:0] entry_last   [0:31];
    reg  [31:0] entry_stamp  [0:31];

    // per-sector state: write {received, issued, framed, ended},
    // read {framed, checked, sent, unused}, then the first failure
    reg  [7:0]  sector_first [0:31];
    reg  [30:0] sector_rest  [0:31];

    localparam CLASSES = 10;
    localparam CL_LIVE = 0, CL_ACTIVE = 1, CL_WAITING = 2, CL_ADMITTED = 3, CL_OVERLAP = 4,
               CL_LOCKED = 5, CL_RESERVE = 6, CL_NOTIFY = 7, CL_REQUEST = 8, CL_SEND = 9;

    function [CLASSES-1:0] classes_of;
        input [3:0] value;
        begin
            classes_of              = {CLASSES{1'b0}};
            classes_of[CL_LIVE]     = (value != PH_FREE);
            classes_of[CL_ACTIVE]   = (value == PH_ACTIVE);
            classes_of[CL_WAITING]  = (value == PH_LOOKING) || (value == PH_LOCKED);
            classes_of[CL_ADMITTED] = (value >= PH_OVERLAP);
            classes_of[CL_OVERLAP]  = (value == PH_OVERLAP);
            classes_of[CL_LOCKED]   = (value == PH_LOCKED);
            classes_of[CL_RESERVE]  = (value == PH_RESERVE);
            classes_of[CL_NOTIFY]   = (value == PH_GRANT) || (value == PH_COMPLETE);
            classes_of[CL_REQUEST]  = (value == PH_REQUEST);
            classes_of[CL_SEND]     = (value == PH_SEND);
        end
    endfunction

    reg  [31:0] in_class [0:CLASSES-1];

    wire [31:0] live          = in_class[CL_LIVE];
    wire [31:0] in_reserve    = in_class[CL_RESERVE];
    wire [31:0] needs_send    = in_class[CL_SEND];
    wire [31:0] needs_message = in_class[CL_NOTIFY] | (session_open ? in_class[CL_REQUEST] : 32'd0);
    wire [31:0] background    = in_class[CL_OVERLAP] | in_class[CL_LOCKED];

    function [3:0] phase_at;
        input [4:0] tag;
        begin
            phase_at = live[tag] ? phase_store[tag] : PH_FREE;
        end
    endfunction

    assign host_abandon = abandoned;

    // ------------------------------------------------------------------------
    // Staging slot owners of the host pool
    // ------------------------------------------------------------------------
    reg  [HOST_SLOTS-1:0] owned;
    reg  [4:0]            owner_tag   [0:HOST_SLOTS-1];
    reg  [2:0]            owner_index [0:HOST_SLOTS-1];

    function [5:0] find_slot;
        input [4:0] tag;
        input [2:0] index;
        integer k;
        begin
            find_slot = 6'd0;
            for (k = HOST_SLOTS - 1; k >= 0; k = k - 1)
                if (owned[k] && owner_tag[k] == tag && owner_index[k] == index)
                    find_slot = {1'b1, k[4:0]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Queries of the transports
    // ------------------------------------------------------------------------
    wire [7:0]  wd_state  = sector_first[wd_query_tag];
    wire [5:0]  wd_found  = find_slot(wd_query_tag, wd_query_index);

    assign wd_query_ok   = in_class[CL_ACTIVE][wd_query_tag] && op_write[wd_query_tag] &&
                           (wd_query_index <= count_less[wd_query_tag]) &&
                           ((wd_state & bit_of(wd_query_index)) == 8'd0) && !abandoned[wd_query_tag] &&
                           wd_found[5];
    assign wd_query_slot = wd_found[4:0];

    wire [4:0]  hq_tag   = rq_id[4:0];
    wire [7:0]  hq_state = sector_first[hq_tag];
    wire [5:0]  hq_found = find_slot(hq_tag, rq_index);

    assign hq_ok     = (rq_id[7:5] == 3'd0) && in_class[CL_ACTIVE][hq_tag] && !op_write[hq_tag] &&
                       (rq_index <= count_less[hq_tag]) && ((hq_state & bit_of(rq_index)) == 8'd0) &&
                       !lost[hq_tag] &&
                       hq_found[5];
    assign hq_slot   = hq_found[4:0];
    assign hq_lba    = entry_first[hq_tag] + {29'd0, rq_index};
    assign hq_volume = entry_volume[hq_tag];

    wire [5:0] rs_found = find_slot(rs_query_tag, rs_query_index);

    assign rs_query_slot = rs_found[4:0];

    // ========================================================================
    // Media session
    // ========================================================================
    localparam [2:0] SESSION_CLOSED  = 3'd0;
    localparam [2:0] SESSION_EPOCH   = 3'd1;
    localparam [2:0] SESSION_SEND    = 3'd2;
    localparam [2:0] SESSION_OPENING = 3'd3;
    localparam [2:0] SESSION_OPEN    = 3'd4;

    reg [2:0] session_state;
    reg       session_sent;

    assign session_open    = (session_state == SESSION_OPEN);
    assign session_opening = (session_state == SESSION_OPENING);

    wire media_loss = media_link_lost;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            session_state <= SESSION_CLOSED;
            session_epoch <= 16'd0;
            epoch_request <= 1'b0;
        end else begin
            epoch_request <= 1'b0;
            if (media_loss) begin
                session_state <= SESSION_CLOSED;
            end else begin
                case (session_state)
                    SESSION_CLOSED: begin
                        if (media_link_up && client_ready) begin
                            session_state <= SESSION_EPOCH;
                            epoch_request <= 1'b1;
                        end
                    end
                    SESSION_EPOCH: begin
                        if (epoch_valid) begin
                            session_epoch <= epoch_value;
                            session_state <= SESSION_SEND;
                        end
                    end
                    SESSION_SEND: begin
                        if (session_sent)
                            session_state <= SESSION_OPENING;
                    end
                    SESSION_OPENING: begin
                        if (session_ready)
                            session_state <= SESSION_OPEN;
                    end
                    default: ;
                endcase
            end
        end
    end

    // Frames of reads in flight at a link loss finish in the transport; once
    // it has been idle after the loss, no result of the old session is left.
    reg rx_drained;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            rx_drained <= 1'b1;
        else if (media_loss)
            rx_drained <= 1'b0;
        else if (rx_idle)
            rx_drained <= 1'b1;
    end

    // ========================================================================
    // Command entry
    // ========================================================================
    localparam [2:0] ENTRY_IDLE   = 3'd0;
    localparam [2:0] ENTRY_READ   = 3'd1;
    localparam [2:0] ENTRY_CHECK  = 3'd2;
    localparam [2:0] ENTRY_ENTER  = 3'd3;
    localparam [2:0] ENTRY_REJECT = 3'd4;
    localparam [2:0] ENTRY_HOLD   = 3'd5;

    reg  [2:0]  entry_state;
    reg         new_write;
    reg  [7:0]  new_tag;
    reg  [7:0]  new_count;
    reg  [31:0] new_lba;
    reg  [15:0] new_volume;
    reg  [31:0] stamp;
    reg         immediate_valid;
    reg  [95:0] immediate_message;

    wire any_abandoned = |(abandoned & live);
    wire entry_take    = cmd_valid && cmd_ready;

    assign cmd_ready       = rst_n && (entry_state == ENTRY_IDLE) && !any_abandoned && !volume_clearing;
    assign cmd_read_volume = new_volume[5:0];

    wire [32:0] new_end     = {1'b0, new_lba} + {30'd0, new_count[2:0]} + 33'd1;
    wire        new_invalid = (new_tag[7:5] != 3'd0) || (new_count[7:3] != 5'd0) ||
                              (new_volume[15:6] != 10'd0) || live[new_tag[4:0]] ||
                              new_end[32] || (new_end[31:0] > read_size);

    reg enter_now;

    // ========================================================================
    // Scanner
    // ========================================================================
    localparam [1:0] SCAN_RESPONSE = 2'd0;
    localparam [1:0] SCAN_DRAIN    = 2'd1;
    localparam [1:0] SCAN_OVERLAP  = 2'd2;
    localparam [1:0] SCAN_RELOOK   = 2'd3;

    reg         scan_busy;
    reg         scan_done;
    reg  [1:0]  scan_purpose;
    reg  [4:0]  scan_subject;
    reg  [5:0]  scan_index;
    reg         scan_loaded;
    reg         subject_write;
    reg  [5:0]  subject_volume;
    reg  [31:0] subject_first;
    reg  [31:0] subject_last;
    reg  [31:0] subject_stamp;
    reg  [28:0] subject_stripe;
    reg  [1:0]  subject_lock;
    reg         found_conflict;
    reg         found_waiter;
    reg  [31:0] found_drain;
    reg  [4:0]  background_next;

    wire [4:0]  scan_read_tag = scan_loaded ? scan_index[4:0] : scan_subject;
    wire [5:0]  peer_volume   = entry_volume[scan_read_tag];
    wire [31:0] peer_first    = entry_first[scan_read_tag];
    wire [31:0] peer_last     = entry_last[scan_read_tag];
    wire [31:0] peer_stamp    = entry_stamp[scan_read_tag];
    wire        peer_write    = op_write[scan_read_tag];
    // arrival stamps compare by the sign of their difference
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] stamp_gap     = peer_stamp - subject_stamp;
    /* verilator lint_on UNUSEDSIGNAL */

    wire peer_older    = live[scan_read_tag] && (scan_read_tag != scan_subject) && stamp_gap[31];
    wire peer_same     = (peer_volume == subject_volume);
    wire peer_overlap  = (peer_first <= subject_last) && (subject_first <= peer_last);
    wire peer_ordered  = peer_older && peer_same && peer_overlap && (peer_write || subject_write);
    wire peer_conflict = peer_ordered && !media_ended[scan_read_tag];
    wire peer_waiter   = peer_ordered && in_class[CL_WAITING][scan_read_tag];
    wire peer_member   = live[scan_read_tag] && in_class[CL_ADMITTED][scan_read_tag] && peer_same &&
                         (peer_first[31:3] <= subject_stripe) && (subject_stripe <= peer_last[31:3]) &&
                         !media_ended[scan_read_tag];

    // a subject that meets a stripe the sweep holds may not look again yet
    reg held_meet;

    always @* begin
        held_meet = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            if (held_valid[i] && held_volume[6*i +: 6] == subject_volume &&
                (held_stripe[29*i +: 29] == subject_first[31:3] ||
                 held_stripe[29*i +: 29] == subject_last[31:3]))
                held_meet = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Drain sets of the sweep locks
    // ------------------------------------------------------------------------
    reg [31:0] drain_mask  [0:3];
    reg [3:0]  drain_valid;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_drain
            assign drain_empty[g] = drain_valid[g] && (drain_mask[g] == 32'd0);
        end
    endgenerate

    // ========================================================================
    // Reservation of host slots, oldest command first
    // ========================================================================
    reg         find_busy;
    reg  [5:0]  find_index;
    reg         find_have;
    reg  [4:0]  find_best;
    reg  [31:0] find_stamp;
    reg         alloc_busy;
    reg  [4:0]  alloc_tag;
    reg  [2:0]  alloc_index;
    reg  [2:0]  alloc_last;
    reg         reserved_valid;

    wire [31:0] find_read_stamp = entry_stamp[find_index[4:0]];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] find_gap        = find_read_stamp - find_stamp;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [4:0] free_count;
    reg [4:0] lowest_free;

    always @* begin
        free_count  = 5'd0;
        lowest_free = 5'd0;
        for (i = HOST_SLOTS - 1; i >= 0; i = i - 1) begin
            free_count = free_count + {4'd0, !owned[i]};
            if (!owned[i])
                lowest_free = i[4:0];
        end
    end

    // ========================================================================
    // Encrypt issue
    // ========================================================================
    localparam [2:0] ISSUE_IDLE   = 3'd0;
    localparam [2:0] ISSUE_VOLUME = 3'd1;
    localparam [2:0] ISSUE_CHOOSE = 3'd2;
    localparam [2:0] ISSUE_KEY    = 3'd3;
    localparam [2:0] ISSUE_JOB    = 3'd4;
    localparam [2:0] ISSUE_DONE   = 3'd5;

    reg  [2:0]  issue_state;
    reg         issue_sweep;
    reg  [4:0]  issue_tag;
    reg  [2:0]  issue_index;
    reg  [1:0]  issue_stripe;
    reg  [4:0]  issue_slot;
    reg  [5:0]  issue_volume;
    reg  [31:0] issue_lba;
    reg  [6:0]  issue_key;
    reg  [2:0]  issue_fail;
    reg  [1:0]  host_run;
    reg  [4:0]  issue_next;
    reg         issue_gq;

    wire [38:0] issue_state_word = {sector_first[issue_tag], sector_rest[issue_tag]};
    wire [7:0]  issue_open       = issue_state_word[38:31] & ~issue_state_word[30:23];

    assign issue_read_volume = entry_volume[issue_tag];

    reg [2:0] issue_first;

    always @* begin
        issue_first = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (issue_open[7 - i])
                issue_first = i[2:0];
    end

    // feeder queue of staging slots in lane order
    wire       feed_full;
    wire       feed_empty;
    wire [4:0] feed_head;
    reg        feed_pop;

    // ========================================================================
    // Message builder
    // ========================================================================
    reg        build_busy;
    reg  [4:0] build_tag;
    reg  [3:0] build_phase;
    reg        message_done;
    reg  [4:0] build_next;

    // ========================================================================
    // Actions
    // ========================================================================
    localparam [3:0] ACT_ENTER    = 4'd1;
    localparam [3:0] ACT_LOCKED   = 4'd2;
    localparam [3:0] ACT_DECIDE   = 4'd3;
    localparam [3:0] ACT_ISSUED   = 4'd4;
    localparam [3:0] ACT_OUTCOME  = 4'd5;
    localparam [3:0] ACT_CONTROL  = 4'd6;
    localparam [3:0] ACT_RESULT   = 4'd7;
    localparam [3:0] ACT_CHECKED  = 4'd8;
    localparam [3:0] ACT_SENT     = 4'd9;
    localparam [3:0] ACT_RESERVED = 4'd10;
    localparam [3:0] ACT_MESSAGE  = 4'd11;
    localparam [3:0] ACT_SEND     = 4'd12;
    localparam [3:0] ACT_DATA     = 4'd13;
    localparam [3:0] ACT_SETTLE   = 4'd14;

    reg  [3:0]  action;
    reg  [4:0]  act_tag;
    reg  [4:0]  settle_next;

    wire        lookup_locked  = lr_valid && !lr_insert && lr_locked;
    wire        decide_ready   = scan_done && (scan_purpose != SCAN_DRAIN);
    wire        lookup_free    = !lk_valid || lk_ready;
    wire        relook_blocked = scan_done && scan_purpose == SCAN_RELOOK && !lookup_free;
    wire [4:0]  vf_tag         = owner_tag[vf_rsp_slot];
    wire [2:0]  vf_index       = owner_index[vf_rsp_slot];
    reg         send_accepted;

    always @* begin
        action  = ACT_SETTLE;
        act_tag = settle_next;
        if (enter_now) begin
            action  = ACT_ENTER;
            act_tag = new_tag[4:0];
        end else if (lookup_locked) begin
            action  = ACT_LOCKED;
            act_tag = lr_tag;
        end else if (decide_ready && !relook_blocked) begin
            action  = ACT_DECIDE;
            act_tag = scan_subject;
        end else if (issue_state == ISSUE_DONE) begin
            action  = ACT_ISSUED;
            act_tag = issue_tag;
        end else if (hf_valid) begin
            action  = ACT_OUTCOME;
            act_tag = wf_id[4:0];
        end else if (hc_valid) begin
            action  = ACT_CONTROL;
            act_tag = ctl_id[4:0];
        end else if (hr_valid) begin
            action  = ACT_RESULT;
            act_tag = rr_id[4:0];
        end else if (vf_rsp_valid) begin
            action  = ACT_CHECKED;
            act_tag = vf_tag;
        end else if (sent_valid) begin
            action  = ACT_SENT;
            act_tag = sent_tag;
        end else if (reserved_valid) begin
            action  = ACT_RESERVED;
            act_tag = alloc_tag;
        end else if (message_done) begin
            action  = ACT_MESSAGE;
            act_tag = build_tag;
        end else if (send_accepted) begin
            action  = ACT_SEND;
            act_tag = rs_tag;
        end else if (wd_done_valid) begin
            action  = ACT_DATA;
            act_tag = wd_done_tag;
        end
    end

    assign hf_ready      = rst_n && (action == ACT_OUTCOME);
    assign hc_ready      = rst_n && (action == ACT_CONTROL);
    assign hr_ready      = rst_n && (action == ACT_RESULT);
    assign vf_rsp_ready  = rst_n && (action == ACT_CHECKED);
    assign sent_ready    = rst_n && (action == ACT_SENT);
    assign wd_done_ready = rst_n && (action == ACT_DATA);
    assign lr_ready      = rst_n && ((action == ACT_LOCKED) ||
                                     (action == ACT_DECIDE && scan_purpose == SCAN_RESPONSE) ||
                                     (scan_done && scan_purpose == SCAN_DRAIN));

    // ------------------------------------------------------------------------
    // State of the acted-on entry
    // ------------------------------------------------------------------------
    wire [38:0] old_state  = {sector_first[act_tag], sector_rest[act_tag]};
    wire [3:0]  old_phase  = phase_at(act_tag);
    wire        act_write  = op_write[act_tag];
    wire [2:0]  act_less   = count_less[act_tag];
    wire        act_gone   = abandoned[act_tag];
    wire        act_lost   = lost[act_tag];
    wire [7:0]  act_mask   = 8'hFF << (3'd7 - act_less);

    reg  [7:0]  vec_a;
    reg  [7:0]  vec_b;
    reg  [7:0]  vec_c;
    reg  [7:0]  vec_d;
    reg         fail_valid;
    reg  [2:0]  fail_index;
    reg  [2:0]  fail_status;
    reg  [3:0]  new_phase;
    reg         free_all;
    reg         free_one;
    reg  [4:0]  free_slot;
    reg         free_pair;
    reg  [2:0]  free_index;
    reg         ended_now;
    reg         lookup_now;
    reg         check_request;
    reg         stored_now;
    reg         unexpected;

    task note_failure;
        input [2:0] index;
        input [2:0] status;
        begin
            if (!fail_valid || index < fail_index) begin
                fail_valid  = 1'b1;
                fail_index  = index;
                fail_status = status;
            end
        end
    endtask

    function [7:0] bit_of;
        input [2:0] index;
        begin
            bit_of = 8'h80 >> index;
        end
    endfunction

    function [2:0] lane_status;
        input [2:0] code;
        begin
            case (code)
                3'd2:    lane_status = ST_KEY_ERROR;
                3'd3:    lane_status = ST_NONCE;
                3'd4:    lane_status = ST_MEDIA_ERROR;
                default: lane_status = ST_MEDIA_ERROR;
            endcase
        end
    endfunction

    always @* begin
        vec_a         = old_state[38:31];
        vec_b         = old_state[30:23];
        vec_c         = old_state[22:15];
        vec_d         = old_state[14:7];
        fail_valid    = old_state[6];
        fail_index    = old_state[5:3];
        fail_status   = old_state[2:0];
        new_phase     = old_phase;
        free_all      = 1'b0;
        free_one      = 1'b0;
        free_slot     = wf_slot;
        free_pair     = 1'b0;
        free_index    = sent_index;
        ended_now     = media_ended[act_tag];
        lookup_now    = 1'b0;
        check_request = 1'b0;
        stored_now    = 1'b0;
        unexpected    = 1'b0;

        case (action)
            ACT_ENTER: begin
                vec_a       = 8'd0;
                vec_b       = 8'd0;
                vec_c       = 8'd0;
                vec_d       = 8'd0;
                fail_valid  = 1'b0;
                fail_index  = 3'd0;
                fail_status = ST_OK;
                new_phase   = PH_LOOKING;
                ended_now   = 1'b0;
                lookup_now  = 1'b1;
            end

            ACT_LOCKED: begin
                if (old_phase == PH_LOOKING)
                    new_phase = PH_LOCKED;
            end

            ACT_DECIDE: begin
                case (scan_purpose)
                    SCAN_RESPONSE: begin
                        if (old_phase == PH_LOOKING)
                            new_phase = found_waiter   ? PH_LOCKED :
                                        found_conflict ? PH_OVERLAP :
                                        act_write      ? PH_RESERVE : PH_REQUEST;
                    end
                    SCAN_OVERLAP: begin
                        if (old_phase == PH_OVERLAP && !found_conflict)
                            new_phase = act_write ? PH_RESERVE : PH_REQUEST;
                    end
                    default: begin
                        if (old_phase == PH_LOCKED && !found_waiter && !held_meet) begin
                            new_phase  = PH_LOOKING;
                            lookup_now = 1'b1;
                        end
                    end
                endcase
            end

            ACT_ISSUED: begin
                vec_b = vec_b | bit_of(issue_index);
                if (issue_fail != ST_OK) begin
                    vec_c    = vec_c | bit_of(issue_index);
                    vec_d    = vec_d | bit_of(issue_index);
                    free_one = 1'b1;
                    free_slot = issue_slot;
                    note_failure(issue_index, issue_fail);
                end
            end

            ACT_OUTCOME: begin
                free_one = 1'b1;
                if (act_write && old_phase == PH_ACTIVE && (vec_b & ~vec_c & bit_of(wf_index)) != 8'd0) begin
                    vec_c = vec_c | bit_of(wf_index);
                    if (wf_outcome == 2'd2)
                        vec_d = vec_d | bit_of(wf_index);
                    else if (wf_outcome == 2'd1)
                        note_failure(wf_index, lane_status(wf_code));
                end
            end

            ACT_CONTROL: begin
                if (!ctl_write_ack) begin
                    if (old_phase == PH_READY && !act_write)
                        new_phase = PH_RESERVE;
                    else
                        unexpected = 1'b1;
                end else if (act_write && old_phase == PH_ACTIVE &&
                             (vec_c & ~vec_d & bit_of(ctl_index) & act_mask) != 8'd0) begin
                    vec_d = vec_d | bit_of(ctl_index);
                    if (ctl_status != 2'd0)
                        note_failure(ctl_index, ST_MEDIA_ERROR);
                    else
                        stored_now = 1'b1;
                end else begin
                    unexpected = 1'b1;
                end
            end

            ACT_RESULT: begin
                if (!act_write && old_phase == PH_ACTIVE && (vec_a & bit_of(rr_index)) == 8'd0) begin
                    vec_a = vec_a | bit_of(rr_index);
                    if (rr_status == ST_OK && !act_lost) begin
                        check_request = 1'b1;
                    end else begin
                        vec_b = vec_b | bit_of(rr_index);
                        if (rr_status != ST_OK)
                            note_failure(rr_index, rr_status);
                    end
                end
            end

            ACT_CHECKED: begin
                if (!act_write && old_phase == PH_ACTIVE && owned[vf_rsp_slot]) begin
                    vec_b = vec_b | bit_of(vf_index);
                    if (vf_rsp_error)
                        note_failure(vf_index, ST_MEDIA_ERROR);
                end
            end

            ACT_SENT: begin
                if (sent_dropped) begin
                    free_all  = 1'b1;
                    new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                    if (!act_gone) begin
                        fail_valid  = 1'b1;
                        fail_index  = 3'd0;
                        fail_status = ST_LINK_LOST;
                    end
                end else begin
                    free_pair = 1'b1;
                    vec_c     = vec_c | bit_of(sent_index);
                    if (sent_last)
                        new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                end
            end

            ACT_RESERVED: begin
                if (old_phase == PH_RESERVE)
                    new_phase = PH_GRANT;
                else
                    free_all = 1'b1;
            end

            ACT_MESSAGE: begin
                if (old_phase == build_phase)
                case (old_phase)
                    PH_REQUEST:  new_phase = PH_READY;
                    PH_GRANT:    new_phase = PH_ACTIVE;
                    PH_COMPLETE: new_phase = PH_FREE;
                    default:     ;
                endcase
            end

            ACT_SEND: new_phase = PH_SENDING;

            ACT_DATA: vec_a = vec_a | bit_of(wd_done_index);

            default: ;
        endcase

        // --------------------------------------------------------------------
        // Settle: completion, lost and abandoned commands
        // --------------------------------------------------------------------
        if (action != ACT_ENTER && new_phase != PH_FREE) begin
            if (act_write) begin
                case (new_phase)
                    PH_LOCKED, PH_OVERLAP, PH_RESERVE: begin
                        if (act_gone)
                            new_phase = PH_FREE;
                        else if (act_lost)
                            new_phase = PH_COMPLETE;
                    end
                    PH_GRANT: begin
                        if (act_gone || act_lost) begin
                            free_all  = 1'b1;
                            new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                        end
                    end
                    PH_ACTIVE: begin
                        if (act_lost) begin
                            if ((act_gone || (vec_a & act_mask) == act_mask) && (vec_b & ~vec_c) == 8'd0) begin
                                free_all  = 1'b1;
                                new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                            end
                        end else if (act_gone) begin
                            if ((vec_b & ~vec_d & act_mask) == 8'd0) begin
                                free_all  = 1'b1;
                                new_phase = PH_FREE;
                            end
                        end else if ((vec_d & act_mask) == act_mask) begin
                            new_phase = PH_COMPLETE;
                        end
                        if ((vec_d & act_mask) == act_mask)
                            ended_now = 1'b1;
                    end
                    default: ;
                endcase
            end else begin
                case (new_phase)
                    PH_LOCKED, PH_OVERLAP, PH_REQUEST: begin
                        if (act_gone)
                            new_phase = PH_FREE;
                        else if (act_lost)
                            new_phase = PH_COMPLETE;
                    end
                    PH_READY, PH_RESERVE: begin
                        if (act_lost)
                            new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                    end
                    PH_GRANT: begin
                        if (act_lost) begin
                            free_all  = 1'b1;
                            new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                        end
                    end
                    PH_ACTIVE: begin
                        if ((vec_a & act_mask) == act_mask)
                            ended_now = 1'b1;
                        if (act_lost) begin
                            if (rx_drained && (vec_a & ~vec_b) == 8'd0) begin
                                free_all  = 1'b1;
                                new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                            end
                        end else if ((vec_b & act_mask) == act_mask) begin
                            if (fail_valid || act_gone) begin
                                free_all  = 1'b1;
                                new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                            end else begin
                                new_phase = PH_SEND;
                            end
                        end
                    end
                    PH_SEND: begin
                        if (act_gone) begin
                            free_all  = 1'b1;
                            new_phase = PH_FREE;
                        end
                    end
                    default: ;
                endcase
            end

            // a lost command completes with LINK_LOST, whatever failed before
            if (act_lost && !act_gone && new_phase == PH_COMPLETE && old_phase != PH_COMPLETE &&
                !(old_phase == PH_SENDING)) begin
                fail_valid  = 1'b1;
                fail_index  = 3'd0;
                fail_status = ST_LINK_LOST;
            end
        end

        if (new_phase == PH_COMPLETE && act_gone)
            new_phase = PH_FREE;
    end

    // ------------------------------------------------------------------------
    // Apply the action
    // ------------------------------------------------------------------------
    wire [31:0]        act_bit     = 32'd1 << act_tag;
    wire [CLASSES-1:0] new_classes = classes_of(new_phase);

    always @(posedge clk_core) begin
        phase_store[act_tag]  <= new_phase;
        if (action == ACT_ENTER) begin
            op_write[act_tag]   <= new_write;
            count_less[act_tag] <= new_count[2:0];
        end
        sector_first[act_tag] <= vec_a;
        sector_rest[act_tag]  <= {vec_b, vec_c, vec_d, fail_valid, fail_index, fail_status};
        if (action == ACT_ENTER) begin
            entry_volume[act_tag] <= new_volume[5:0];
            entry_first[act_tag]  <= new_lba;
            entry_last[act_tag]   <= entry_last_lba;
            entry_stamp[act_tag]  <= stamp;
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n < CLASSES; n = n + 1)
                in_class[n] <= 32'd0;
            abandoned          <= 32'd0;
            lost               <= 32'd0;
            media_ended        <= 32'd0;
            issue_pending      <= 32'd0;
            settle_next        <= 5'd0;
            vf_req_valid       <= 1'b0;
            vf_req_slot        <= 5'd0;
            host_writes_stored <= 1'b0;
            media_error        <= 1'b0;
        end else begin
            vf_req_valid       <= 1'b0;
            host_writes_stored <= 1'b0;
            media_error        <= 1'b0;

            if (action == ACT_SETTLE)
                settle_next <= settle_next + 5'd1;

            for (n = 0; n < CLASSES; n = n + 1)
                in_class[n] <= (in_class[n] & ~act_bit) | (new_classes[n] ? act_bit : 32'd0);
            media_ended <= (media_ended & ~act_bit) | (ended_now ? act_bit : 32'd0);

            if (act_write && new_phase == PH_ACTIVE && !act_gone && !act_lost &&
                (vec_a & ~vec_b) != 8'd0)
                issue_pending <= issue_pending | act_bit;
            else
                issue_pending <= issue_pending & ~act_bit;

            if (check_request) begin
                vf_req_valid <= 1'b1;
                vf_req_slot  <= rr_slot;
            end
            host_writes_stored <= stored_now;
            media_error        <= unexpected;

            // link losses mark every command in the table
            if (action == ACT_ENTER) begin
                abandoned <= abandoned & ~act_bit;
                lost      <= lost & ~act_bit;
            end
            if (host_link_lost)
                abandoned <= abandoned | live | (action == ACT_ENTER ? act_bit : 32'd0);
            if (media_loss)
                lost <= lost | live | (action == ACT_ENTER ? act_bit : 32'd0);
        end
    end

    // ========================================================================
    // Entry sequence
    // ========================================================================
    reg [2:0] entry_status;

    always @* enter_now = (entry_state == ENTRY_ENTER) && lookup_free && !host_link_lost;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            entry_state       <= ENTRY_IDLE;
            new_write         <= 1'b0;
            new_tag           <= 8'd0;
            new_count         <= 8'd0;
            new_lba           <= 32'd0;
            new_volume        <= 16'd0;
            entry_status      <= ST_OK;
            stamp             <= 32'd0;
        end else begin
            case (entry_state)
                ENTRY_IDLE: begin
                    if (entry_take) begin
                        new_write   <= cmd_write;
                        new_tag     <= cmd_tag;
                        new_count   <= cmd_count;
                        new_lba     <= cmd_lba;
                        new_volume  <= cmd_volume;
                        entry_state <= ENTRY_READ;
                    end
                end
                ENTRY_READ: begin
                    if (read_grant[RD_CMD])
                        entry_state <= ENTRY_CHECK;
                end
                ENTRY_CHECK: begin
                    if (read_done[RD_CMD]) begin
                        if (new_invalid) begin
                            entry_status <= ST_INVALID;
                            entry_state  <= ENTRY_REJECT;
                        end else if (!session_open) begin
                            entry_state  <= ENTRY_HOLD;
                        end else begin
                            entry_state <= ENTRY_ENTER;
                        end
                    end
                end
                // A command that arrives while the media session is closed
                // waits for the next session rather than failing, because
                // the media link is usually only retraining.
                ENTRY_HOLD: begin
                    if (host_link_lost)
                        entry_state <= ENTRY_IDLE;
                    else if (session_open)
                        entry_state <= ENTRY_ENTER;
                end
                ENTRY_ENTER: begin
                    if (enter_now) begin
                        entry_state <= ENTRY_IDLE;
                        stamp       <= stamp + 32'd1;
                    end else if (host_link_lost) begin
                        entry_state <= ENTRY_IDLE;
                    end
                end
                default: begin
                    if (!immediate_valid || host_link_lost)
                        entry_state <= ENTRY_IDLE;
                end
            endcase
        end
    end

    wire reject_now = (entry_state == ENTRY_REJECT) && !immediate_valid && !host_link_lost;

    // ========================================================================
    // Lock check requests
    // ========================================================================
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lk_valid        <= 1'b0;
            lk_tag          <= 5'd0;
            lk_volume       <= 6'd0;
            lk_stripe_first <= 29'd0;
            lk_stripe_last  <= 29'd0;
        end else begin
            if (lk_valid && lk_ready)
                lk_valid <= 1'b0;
            if (action == ACT_ENTER) begin
                lk_valid        <= 1'b1;
                lk_tag          <= new_tag[4:0];
                lk_volume       <= new_volume[5:0];
                lk_stripe_first <= new_lba[31:3];
                lk_stripe_last  <= entry_end_stripe;
            end else if (action == ACT_DECIDE && lookup_now) begin
                lk_valid        <= 1'b1;
                lk_tag          <= scan_subject;
                lk_volume       <= subject_volume;
                lk_stripe_first <= subject_first[31:3];
                lk_stripe_last  <= subject_last[31:3];
            end
        end
    end

    // ========================================================================
    // Scanner sequence
    // ========================================================================
    wire response_waits = lr_valid && !lr_insert && !lr_locked;
    wire insert_waits   = lr_valid && lr_insert;
    wire scan_idle      = !scan_busy && !scan_done;
    wire scan_consumed  = (action == ACT_DECIDE) || (scan_done && scan_purpose == SCAN_DRAIN);
    wire [31:0] dropped = media_ended | ~live;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            scan_busy       <= 1'b0;
            scan_done       <= 1'b0;
            scan_purpose    <= SCAN_RESPONSE;
            scan_subject    <= 5'd0;
            scan_index      <= 6'd0;
            scan_loaded     <= 1'b0;
            subject_write   <= 1'b0;
            subject_volume  <= 6'd0;
            subject_first   <= 32'd0;
            subject_last    <= 32'd0;
            subject_stamp   <= 32'd0;
            subject_stripe  <= 29'd0;
            subject_lock    <= 2'd0;
            found_conflict  <= 1'b0;
            found_waiter    <= 1'b0;
            found_drain     <= 32'd0;
            background_next <= 5'd0;
            drain_valid     <= 4'd0;
            for (n = 0; n < 4; n = n + 1)
                drain_mask[n] <= 32'd0;
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                drain_mask[n] <= drain_mask[n] & ~dropped;
                if (!held_valid[n])
                    drain_valid[n] <= 1'b0;
            end

            if (scan_consumed) begin
                scan_done <= 1'b0;
                if (scan_purpose == SCAN_DRAIN) begin
                    drain_mask[subject_lock]  <= found_drain & ~dropped;
                    drain_valid[subject_lock] <= held_valid[subject_lock];
                end
            end

            if (scan_idle) begin
                found_conflict <= 1'b0;
                found_waiter   <= 1'b0;
                found_drain    <= 32'd0;
                scan_index     <= 6'd0;
                if (insert_waits) begin
                    scan_busy      <= 1'b1;
                    scan_purpose   <= SCAN_DRAIN;
                    scan_loaded    <= 1'b1;
                    subject_volume <= lr_volume;
                    subject_stripe <= lr_stripe;
                    subject_lock   <= lr_lock;
                    scan_subject   <= 5'd0;
                end else if (response_waits) begin
                    scan_busy    <= 1'b1;
                    scan_purpose <= SCAN_RESPONSE;
                    scan_loaded  <= 1'b0;
                    scan_subject <= lr_tag;
                end else begin
                    background_next <= background_next + 5'd1;
                    if (background[background_next]) begin
                        scan_busy    <= 1'b1;
                        scan_purpose <= in_class[CL_OVERLAP][background_next] ? SCAN_OVERLAP : SCAN_RELOOK;
                        scan_loaded  <= 1'b0;
                        scan_subject <= background_next;
                    end
                end
            end else if (scan_busy) begin
                if (!scan_loaded) begin
                    scan_loaded    <= 1'b1;
                    subject_write  <= peer_write;
                    subject_volume <= peer_volume;
                    subject_first  <= peer_first;
                    subject_last   <= peer_last;
                    subject_stamp  <= peer_stamp;
                end else begin
                    if (peer_conflict)
                        found_conflict <= 1'b1;
                    if (peer_waiter)
                        found_waiter <= 1'b1;
                    found_drain <= (found_drain | (peer_member ? (32'd1 << scan_index[4:0]) : 32'd0)) & ~dropped;
                    scan_index <= scan_index + 6'd1;
                    if (scan_index == 6'd31) begin
                        scan_busy <= 1'b0;
                        scan_done <= 1'b1;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Reservation sequence and slot owners
    // ========================================================================
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            find_busy      <= 1'b0;
            find_index     <= 6'd0;
            find_have      <= 1'b0;
            find_best      <= 5'd0;
            find_stamp     <= 32'd0;
            alloc_busy     <= 1'b0;
            alloc_tag      <= 5'd0;
            alloc_index    <= 3'd0;
            alloc_last     <= 3'd0;
            reserved_valid <= 1'b0;
        end else begin
            if (action == ACT_RESERVED)
                reserved_valid <= 1'b0;

            if (!find_busy && !alloc_busy && !reserved_valid) begin
                find_busy  <= 1'b1;
                find_index <= 6'd0;
                find_have  <= 1'b0;
            end else if (find_busy) begin
                if (in_reserve[find_index[4:0]] && !lost[find_index[4:0]] && (!find_have || find_gap[31])) begin
                    find_have  <= 1'b1;
                    find_best  <= find_index[4:0];
                    find_stamp <= find_read_stamp;
                end
                find_index <= find_index + 6'd1;
                if (find_index == 6'd31) begin
                    find_busy <= 1'b0;
                    if (find_have && in_reserve[find_best] && free_count > {2'd0, count_less[find_best]}) begin
                        alloc_busy  <= 1'b1;
                        alloc_tag   <= find_best;
                        alloc_index <= 3'd0;
                        alloc_last  <= count_less[find_best];
                    end
                end
            end else if (alloc_busy) begin
                alloc_index <= alloc_index + 3'd1;
                if (alloc_index == alloc_last) begin
                    alloc_busy     <= 1'b0;
                    reserved_valid <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            owned <= {HOST_SLOTS{1'b0}};
            for (n = 0; n < HOST_SLOTS; n = n + 1) begin
                owner_tag[n]   <= 5'd0;
                owner_index[n] <= 3'd0;
            end
        end else begin
            for (n = 0; n < HOST_SLOTS; n = n + 1) begin
                if (owned[n] && owner_tag[n] == act_tag &&
                    (free_all || (free_pair && owner_index[n] == free_index)))
                    owned[n] <= 1'b0;
                if (free_one && free_slot == n[4:0])
                    owned[n] <= 1'b0;
            end
            if (alloc_busy) begin
                owned[lowest_free]       <= 1'b1;
                owner_tag[lowest_free]   <= alloc_tag;
                owner_index[lowest_free] <= alloc_index;
            end
        end
    end

    // ========================================================================
    // Encrypt issue sequence
    // ========================================================================
    wire       issue_ready_now = session_open && !feed_full && wj_ready;
    wire [5:0] issue_found     = find_slot(issue_tag, issue_first);
    wire       job_taken       = enc_job_valid && enc_job_ready;
    wire       sweep_choice    = se_valid && (!issue_pending[issue_next] || host_run >= HOST_ISSUES);
    wire [7:0] chosen_key      = (issue_lba < read_mark) ? read_new : read_old;

    assign gq_slot = kc_valid ? kc_slot : issue_key;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            issue_state        <= ISSUE_IDLE;
            issue_sweep        <= 1'b0;
            issue_tag          <= 5'd0;
            issue_index        <= 3'd0;
            issue_stripe       <= 2'd0;
            issue_slot         <= 5'd0;
            issue_volume       <= 6'd0;
            issue_lba          <= 32'd0;
            issue_key          <= 7'd0;
            issue_fail         <= ST_OK;
            host_run           <= 2'd0;
            issue_next         <= 5'd0;
            issue_gq           <= 1'b0;
            enc_job_valid      <= 1'b0;
            enc_job_slot       <= 7'd0;
            enc_job_generation <= 16'd0;
            enc_job_volume     <= 16'd0;
            enc_job_lba        <= 32'd0;
            enc_job_tag        <= 8'd0;
            se_ready           <= 1'b0;
            se_refused         <= 1'b0;
        end else begin
            se_ready   <= 1'b0;
            se_refused <= 1'b0;
            issue_gq   <= 1'b0;

            case (issue_state)
                ISSUE_IDLE: begin
                    if (issue_ready_now && !se_ready) begin
                        if (sweep_choice) begin
                            issue_sweep  <= 1'b1;
                            issue_stripe <= se_stripe;
                            issue_index  <= se_index;
                            issue_slot   <= se_slot;
                            issue_volume <= se_volume;
                            issue_lba    <= se_lba;
                            issue_key    <= se_key_slot;
                            host_run     <= 2'd0;
                            issue_state  <= ISSUE_KEY;
                        end else if (issue_pending[issue_next]) begin
                            issue_sweep <= 1'b0;
                            issue_tag   <= issue_next;
                            issue_state <= ISSUE_VOLUME;
                            if (se_valid && host_run != 2'd3)
                                host_run <= host_run + 2'd1;
                        end else begin
                            issue_next <= issue_next + 5'd1;
                        end
                    end
                end
                ISSUE_VOLUME: begin
                    if (read_grant[RD_ISSUE]) begin
                        issue_index  <= issue_first;
                        issue_slot   <= issue_found[4:0];
                        issue_volume <= entry_volume[issue_tag];
                        issue_lba    <= entry_first[issue_tag] + {29'd0, issue_first};
                        issue_state  <= ISSUE_CHOOSE;
                    end
                end
                ISSUE_CHOOSE: begin
                    if (read_done[RD_ISSUE]) begin
                        issue_key <= chosen_key[6:0];
                        if (!chosen_key[7]) begin
                            issue_fail  <= ST_KEY_ERROR;
                            issue_state <= ISSUE_DONE;
                        end else begin
                            issue_state <= ISSUE_KEY;
                        end
                    end
                end
                ISSUE_KEY: begin
                    if (issue_gq) begin
                        if (!gq_loaded) begin
                            if (issue_sweep) begin
                                se_ready    <= 1'b1;
                                se_refused  <= 1'b1;
                                issue_state <= ISSUE_IDLE;
                            end else begin
                                issue_fail  <= ST_KEY_ERROR;
                                issue_state <= ISSUE_DONE;
                            end
                        end else begin
                            enc_job_valid      <= 1'b1;
                            enc_job_slot       <= issue_key;
                            enc_job_generation <= gq_generation;
                            enc_job_volume     <= {10'd0, issue_volume};
                            enc_job_lba        <= issue_lba;
                            enc_job_tag        <= {3'd0, issue_slot};
                            issue_state        <= ISSUE_JOB;
                        end
                    end else if (!kc_valid) begin
                        issue_gq <= 1'b1;
                    end
                end
                ISSUE_JOB: begin
                    if (job_taken) begin
                        enc_job_valid <= 1'b0;
                        issue_fail    <= ST_OK;
                        if (issue_sweep) begin
                            se_ready    <= 1'b1;
                            issue_state <= ISSUE_IDLE;
                        end else begin
                            issue_state <= ISSUE_DONE;
                        end
                    end
                end
                default: begin
                    if (action == ACT_ISSUED) begin
                        issue_state <= ISSUE_IDLE;
                        issue_fail  <= ST_OK;
                        issue_next  <= issue_next + 5'd1;
                    end
                end
            endcase
        end
    end

    assign wj_valid      = job_taken;
    assign wj_id         = issue_sweep ? {6'b010000, issue_stripe} : {3'd0, issue_tag};
    assign wj_index      = issue_index;
    assign wj_volume     = issue_volume;
    assign wj_lba        = issue_lba;
    assign wj_key_slot   = issue_key;
    assign wj_generation = enc_job_generation;
    assign wj_epoch      = session_epoch;
    assign wj_slot       = issue_slot;

    // ------------------------------------------------------------------------
    // Lane feed from staging read port a
    // ------------------------------------------------------------------------
    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(5), .ADDR_BITS(2)) u_feed_queue (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (job_taken),
        .push_data (issue_slot),
        .full      (feed_full),
        .pop       (feed_pop),
        .head      (feed_head),
        .empty     (feed_empty),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reg  [7:0]   feed_word;
    reg  [1:0]   feed_in_flight;
    reg  [2:0]   feed_pipe;
    wire [128:0] skid_head;
    wire         skid_empty;
    wire [2:0]   skid_count;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(129), .ADDR_BITS(2)) u_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (ra_rsp_valid && feed_pipe[2]),
        .push_data ({ra_rsp_error, ra_rsp_data}),
        .full      (),
        .pop       (enc_in_ready),
        .head      (skid_head),
        .empty     (skid_empty),
        .count     (skid_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign ra_req_valid = rst_n && !feed_empty && ({1'b0, skid_count} + {2'd0, feed_in_flight} < 4'd4);
    assign ra_req_slot  = feed_head;
    assign ra_req_index = feed_word;
    assign enc_in_valid = rst_n && !skid_empty;
    assign enc_in_data  = skid_head[127:0];
    assign enc_in_error = skid_head[128];

    wire feed_take = ra_req_valid && ra_req_ready;

    always @* feed_pop = feed_take && (feed_word == 8'd255);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            feed_word      <= 8'd0;
            feed_in_flight <= 2'd0;
            feed_pipe      <= 3'd0;
        end else begin
            feed_pipe      <= {feed_pipe[1:0], feed_take};
            feed_in_flight <= feed_in_flight + {1'b0, feed_take} - {1'b0, feed_pipe[2]};
            if (feed_take)
                feed_word <= feed_word + 8'd1;
        end
    end

    // ========================================================================
    // Messages
    // ========================================================================
    wire [4:0]  build_pick  = build_next;
    wire [5:0]  build_state = sector_rest[build_tag][5:0];
    wire [31:0] build_lba   = entry_first[build_tag];
    wire [5:0]  build_vol   = entry_volume[build_tag];
    wire [7:0]  build_id    = {3'd0, build_tag};
    wire [7:0]  build_less  = {5'd0, count_less[build_tag]};
    wire        build_write = op_write[build_tag];
    reg         build_loaded;
    reg         hmsg_from_build;
    reg         mmsg_from_build;

    wire host_kind  = (build_phase == PH_COMPLETE) || (build_phase == PH_GRANT && build_write);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            build_busy        <= 1'b0;
            build_tag         <= 5'd0;
            build_phase       <= PH_FREE;
            build_next        <= 5'd0;
            build_loaded      <= 1'b0;
            message_done      <= 1'b0;
            hmsg_valid        <= 1'b0;
            hmsg_data         <= 96'd0;
            hmsg_from_build   <= 1'b0;
            mmsg_from_build   <= 1'b0;
            mmsg_valid        <= 1'b0;
            mmsg_data         <= 96'd0;
            session_sent      <= 1'b0;
            immediate_valid   <= 1'b0;
            immediate_message <= 96'd0;
        end else begin
            session_sent <= 1'b0;
            if (action == ACT_MESSAGE) begin
                message_done <= 1'b0;
                build_busy   <= 1'b0;
            end

            if (reject_now) begin
                immediate_valid   <= 1'b1;
                immediate_message <= {8'h12, new_tag, 8'd0, 5'd0, entry_status, new_lba, new_volume, 16'd0};
            end

            // search one entry per cycle
            if (!build_busy) begin
                build_next <= build_next + 5'd1;
                if (needs_message[build_pick] && !abandoned[build_pick]) begin
                    build_busy   <= 1'b1;
                    build_tag    <= build_pick;
                    build_phase  <= phase_at(build_pick);
                    build_loaded <= 1'b0;
                end
            end

            // host messages: immediate completions first
            if (hmsg_valid) begin
                if (hmsg_ready || host_link_lost) begin
                    hmsg_valid <= 1'b0;
                    if (hmsg_from_build)
                        message_done <= 1'b1;
                end
            end else if (immediate_valid) begin
                hmsg_valid      <= 1'b1;
                hmsg_data       <= immediate_message;
                hmsg_from_build <= 1'b0;
                immediate_valid <= 1'b0;
            end else if (build_busy && !build_loaded && !message_done && host_kind) begin
                build_loaded    <= 1'b1;
                hmsg_valid      <= 1'b1;
                hmsg_from_build <= 1'b1;
                if (build_phase == PH_GRANT)
                    hmsg_data <= {8'h11, build_id, build_less, 8'd0, build_lba, 10'd0, build_vol, 16'd0};
                else
                    hmsg_data <= {8'h12, build_id, 5'd0, build_state[5:3], 5'd0, build_state[2:0],
                                  build_lba, 10'd0, build_vol, 16'd0};
            end

            // media messages: the session first
            if (mmsg_valid) begin
                if (mmsg_ready) begin
                    mmsg_valid <= 1'b0;
                    if (mmsg_from_build)
                        message_done <= 1'b1;
                    else
                        session_sent <= 1'b1;
                end
            end else if (session_state == SESSION_SEND && !session_sent) begin
                mmsg_valid      <= 1'b1;
                mmsg_from_build <= 1'b0;
                mmsg_data       <= {8'h31, 24'd0, 32'd0, 16'd0, session_epoch};
            end else if (build_busy && !build_loaded && !message_done && !host_kind) begin
                build_loaded    <= 1'b1;
                mmsg_valid      <= 1'b1;
                mmsg_from_build <= 1'b1;
                if (build_phase == PH_REQUEST)
                    mmsg_data <= {8'h32, build_id, build_less, 8'h01, build_lba, 10'd0, build_vol, session_epoch};
                else
                    mmsg_data <= {8'h33, build_id, 8'd0, build_less, build_lba, 10'd0, build_vol, session_epoch};
            end
        end
    end

    // ========================================================================
    // Read data to the host
    // ========================================================================
    reg [4:0] send_next;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            rs_valid      <= 1'b0;
            rs_tag        <= 5'd0;
            rs_count      <= 3'd0;
            rs_lba        <= 32'd0;
            rs_volume     <= 6'd0;
            send_next     <= 5'd0;
            send_accepted <= 1'b0;
        end else begin
            if (action == ACT_SEND)
                send_accepted <= 1'b0;
            if (rs_valid) begin
                if (rs_ready) begin
                    rs_valid      <= 1'b0;
                    send_accepted <= 1'b1;
                end else if (host_link_lost) begin
                    rs_valid <= 1'b0;
                end
            end else if (!send_accepted) begin
                send_next <= send_next + 5'd1;
                if (needs_send[send_next] && !abandoned[send_next] && !host_link_lost) begin
                    rs_valid  <= 1'b1;
                    rs_tag    <= send_next;
                    rs_count  <= count_less[send_next];
                    rs_lba    <= entry_first[send_next];
                    rs_volume <= entry_volume[send_next];
                end
            end
        end
    end

    // ========================================================================
    // Key slots bound to volumes and to sectors in the lanes
    // ========================================================================
    // The named set is rebuilt by a scan of the volume registers and of the
    // key slot in use per staging slot. A new name is added at once to both
    // the exported set and the set being rebuilt, and a name that is gone
    // drops out at the end of the next scan.
    reg  [127:0] bound_now;
    reg  [127:0] bound_next;
    reg          key_use_valid [0:23];
    reg  [6:0]   key_use_slot  [0:23];
    reg  [6:0]   bind_step;
    reg          bind_half;
    reg  [7:0]   bind_old;
    reg  [7:0]   bind_new;
    reg          bind_have;
    reg  [7:0]   bind_ctl;
    reg  [7:0]   bind_issue;
    reg          bind_requested;

    assign slot_bound       = bound_now;
    assign bind_read_volume = bind_step[5:0];

    // immediate names
    wire        name_kc    = kc_take;
    wire        name_issue = bind_issue[7] && !name_kc;
    wire        ctl_names  = ctl_to_field && (ctl_addr[4:2] == 3'd1 || ctl_addr[4:2] == 3'd2) && ctl_wdata[31];
    reg         name_valid;
    reg  [6:0]  name_slot;

    always @* begin
        name_valid = 1'b1;
        name_slot  = kc_slot;
        if (name_kc)
            name_slot = kc_slot;
        else if (name_issue)
            name_slot = bind_issue[6:0];
        else if (bind_ctl[7])
            name_slot = bind_ctl[6:0];
        else
            name_valid = 1'b0;
    end

    // scanned names
    reg        scan_name_valid;
    reg  [6:0] scan_name_slot;
    wire [4:0] use_index = bind_step[4:0];

    always @* begin
        scan_name_valid = 1'b0;
        scan_name_slot  = 7'd0;
        if (bind_step[6] && bind_step[5:0] < 6'd24) begin
            scan_name_valid = key_use_valid[use_index];
            scan_name_slot  = key_use_slot[use_index];
        end else if (!bind_step[6] && bind_have) begin
            scan_name_valid = bind_half ? bind_new[7] : bind_old[7];
            scan_name_slot  = bind_half ? bind_new[6:0] : bind_old[6:0];
        end
    end

    wire        bind_end = bind_step[6] && (bind_step[5:0] == 6'd23);
    wire [7:0]  name_high;
    wire [15:0] name_low;
    wire [7:0]  scan_high;
    wire [15:0] scan_low;

    assign name_high = name_valid ? (8'd1 << name_slot[6:4]) : 8'd0;
    assign name_low  = 16'd1 << name_slot[3:0];
    assign scan_high = scan_name_valid ? (8'd1 << scan_name_slot[6:4]) : 8'd0;
    assign scan_low  = 16'd1 << scan_name_slot[3:0];

    assign read_request[RD_BIND] = !bind_step[6] && !bind_have && !bind_requested;

    wire use_clear_write = hf_valid && hf_ready || sf_valid && sf_ready;
    wire use_clear_read  = hr_valid && hr_ready || sr_valid && sr_ready;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            bound_now  <= 128'd0;
            bound_next <= 128'd0;
            bind_step  <= 7'd0;
            bind_half  <= 1'b0;
            bind_old   <= 8'd0;
            bind_new   <= 8'd0;
            bind_have  <= 1'b0;
            bind_ctl       <= 8'd0;
            bind_issue     <= 8'd0;
            bind_requested <= 1'b0;
            for (n = 0; n < 24; n = n + 1) begin
                key_use_valid[n] <= 1'b0;
                key_use_slot[n]  <= 7'd0;
            end
        end else begin
            if (job_taken)
                bind_issue <= {1'b1, issue_key};
            else if (name_issue)
                bind_issue <= 8'd0;
            if (ctl_names)
                bind_ctl <= {1'b1, ctl_wdata[6:0]};
            else if (!name_kc && !name_issue)
                bind_ctl <= 8'd0;

            if (read_grant[RD_BIND])
                bind_requested <= 1'b1;
            if (read_done[RD_BIND])
                bind_requested <= 1'b0;

            for (n = 0; n < 128; n = n + 1) begin
                if (name_high[n / 16] && name_low[n % 16])
                    bound_now[n] <= 1'b1;
                if (bind_end)
                    bound_now[n] <= bound_next[n] || (name_high[n / 16] && name_low[n % 16]) ||
                                    (scan_high[n / 16] && scan_low[n % 16]);
                if (bind_end)
                    bound_next[n] <= 1'b0;
                else if ((name_high[n / 16] && name_low[n % 16]) || (scan_high[n / 16] && scan_low[n % 16]))
                    bound_next[n] <= 1'b1;
            end

            // volume registers two names each, then the staging slots
            if (!bind_step[6]) begin
                if (read_done[RD_BIND]) begin
                    bind_have <= 1'b1;
                    bind_half <= 1'b0;
                    bind_old  <= read_old;
                    bind_new  <= read_new;
                end else if (bind_have) begin
                    if (bind_half) begin
                        bind_have <= 1'b0;
                        bind_step <= bind_step + 7'd1;
                    end
                    bind_half <= !bind_half;
                end
            end else begin
                bind_step <= bind_end ? 7'd0 : bind_step + 7'd1;
            end

            // key in use per staging slot
            if (use_clear_write)
                key_use_valid[wf_slot] <= 1'b0;
            if (use_clear_read)
                key_use_valid[rr_slot] <= 1'b0;
            if (name_kc) begin
                key_use_valid[kc_stage_slot] <= 1'b1;
                key_use_slot[kc_stage_slot]  <= kc_slot;
            end
            if (job_taken) begin
                key_use_valid[issue_slot] <= 1'b1;
                key_use_slot[issue_slot]  <= issue_key;
            end
        end
    end

    // ========================================================================
    // Volume read requests
    // ========================================================================
    assign read_request[RD_KC]    = kc_valid && !volume_clearing;
    assign read_request[RD_CTL]   = ctl_read_pending && !read_done[RD_CTL];
    assign read_request[RD_ISSUE] = (issue_state == ISSUE_VOLUME);
    assign read_request[RD_CMD]   = (entry_state == ENTRY_READ);
    assign read_request[RD_SWEEP] = sv_valid;

    wire [28:0] entry_end_stripe = entry_last_lba[31:3];
    wire [31:0] entry_last_lba   = new_lba + {29'd0, new_count[2:0]};

    wire unused = &{1'b0, host_link_up, vf_req_ready, rr_kind, issue_state_word[22:0], issue_found[5], held_volume,
                    rs_found[5], wf_id[7:5], rr_id[7:5], ctl_id[7:5]};

endmodule
