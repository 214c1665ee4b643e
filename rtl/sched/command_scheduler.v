// ============================================================================
// command_scheduler.v : in-flight table, ordering, slots and lane feed
// ============================================================================
// The table holds 32 host commands by tag. One action at a time changes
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
    output reg          cmd_ready,
    input  wire         cmd_write,
    input  wire [7:0]   cmd_tag,
    input  wire [7:0]   cmd_count,
    input  wire [31:0]  cmd_lba,
    input  wire [15:0]  cmd_volume,
    input  wire [4:0]   wd_query_tag,
    input  wire [2:0]   wd_query_index,
    output reg          wd_query_ok,
    output reg  [4:0]   wd_query_slot,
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
    output reg  [4:0]   rs_query_slot,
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
    output reg          session_open,
    output reg          session_opening,
    output reg  [15:0]  session_epoch,
    input  wire         session_ready,
    output wire         sweep_restarted,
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
    output reg          wj_valid,
    input  wire         wj_ready,
    output reg  [7:0]   wj_id,
    output reg  [2:0]   wj_index,
    output reg  [5:0]   wj_volume,
    output reg  [31:0]  wj_lba,
    output reg  [6:0]   wj_key_slot,
    output reg  [15:0]  wj_generation,
    output reg  [15:0]  wj_epoch,
    output reg  [4:0]   wj_slot,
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
    output reg          hq_ok,
    output reg  [4:0]   hq_slot,
    output reg  [31:0]  hq_lba,
    output reg  [5:0]   hq_volume,
    input  wire         kc_valid,
    output reg          kc_ready,
    input  wire [5:0]   kc_volume,
    input  wire [6:0]   kc_slot,
    input  wire [4:0]   kc_stage_slot,
    output reg          kc_rsp_valid,
    output reg  [7:0]   kc_old_key,
    output reg  [7:0]   kc_new_key,
    output reg  [15:0]  kc_generation,
    output reg          kc_loaded,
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
    output reg          enc_in_valid,
    input  wire         enc_in_ready,
    output reg  [127:0] enc_in_data,
    output reg          enc_in_error,
    output reg          ra_req_valid,
    input  wire         ra_req_ready,
    output reg  [4:0]   ra_req_slot,
    output reg  [7:0]   ra_req_index,
    input  wire         ra_rsp_valid,
    input  wire [127:0] ra_rsp_data,
    input  wire         ra_rsp_error,

    // key store
    output reg  [6:0]   gq_slot,
    input  wire [15:0]  gq_generation,
    input  wire         gq_loaded,
    input  wire [6:0]   bq_slot,
    output reg          bq_bound,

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
    output reg          sv_ready,
    input  wire [5:0]   sv_volume,
    output reg          sv_rsp_valid,
    output reg  [7:0]   sv_old_key,
    output reg  [7:0]   sv_new_key,
    output reg  [31:0]  sv_size,
    output reg  [31:0]  sv_watermark,
    input  wire         wm_valid,
    output wire         wm_ready,
    input  wire [5:0]   wm_volume,
    input  wire [31:0]  wm_value,
    input  wire [1:0]   sweep_running,
    input  wire [11:0]  sweep_volume,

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
    output reg  [3:0]   drain_empty,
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

    localparam [3:0] ST_OK          = 4'd0;
    localparam [3:0] ST_KEY_ERROR   = 4'd2;
    localparam [3:0] ST_LINK_LOST   = 4'd4;
    localparam [3:0] ST_NONCE       = 4'd5;
    localparam [3:0] ST_MEDIA_ERROR = 4'd6;
    localparam [3:0] ST_INVALID     = 4'd7;
    localparam [3:0] ST_TIMEOUT     = 4'd8;

    // The host pool is slots 0 to 17. Slots 18 to 23 are the sweep pool,
    // which host commands borrow while the sweep is idle.
    localparam HOST_SLOTS = 18;
    localparam POOL_SLOTS = 24;

    wire rst_n;

    reset_sync u_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_n));

    integer i;
    integer j;
    integer r;
    integer m;
    integer p;
    integer q;
    integer n;
    integer t;
    integer v;

    // ========================================================================
    // Input streams
    // ========================================================================
    // Every stream into the table passes a two-entry skid buffer, so its
    // ready comes from a flop and its head stays put until the action that
    // takes it has been applied.
    wire        data_head_valid;
    wire [4:0]  data_head_tag;
    wire [2:0]  data_head_index;
    wire        sent_head_valid;
    wire [4:0]  sent_head_tag;
    wire [2:0]  sent_head_index;
    wire        sent_head_last;
    wire        sent_head_dropped;
    wire        check_head_valid;
    wire [4:0]  check_head_slot;
    wire        check_head_error;
    wire        outcome_head_valid;
    wire [4:0]  outcome_head_tag;
    wire [2:0]  outcome_head_index;
    wire [4:0]  outcome_head_slot;
    wire [1:0]  outcome_head_kind;
    wire [2:0]  outcome_head_code;
    wire        control_head_valid;
    wire        control_head_ack;
    wire [4:0]  control_head_tag;
    wire [2:0]  control_head_index;
    wire [1:0]  control_head_status;
    wire        control_head_relay;
    wire        result_head_valid;
    wire [4:0]  result_head_tag;
    wire [2:0]  result_head_index;
    wire [4:0]  result_head_slot;
    wire [2:0]  result_head_status;
    wire        lock_head_valid;
    wire        lock_head_insert;
    wire [4:0]  lock_head_tag;
    wire        lock_head_locked;
    wire [1:0]  lock_head_lock;
    wire [5:0]  lock_head_volume;
    wire [28:0] lock_head_stripe;
    wire        mark_head_valid;
    wire [5:0]  mark_head_volume;
    wire [31:0] mark_head_value;

    reg data_head_pop;
    reg sent_head_pop;
    reg check_head_pop;
    reg outcome_head_pop;
    reg control_head_pop;
    reg result_head_pop;
    reg lock_head_pop;
    reg mark_head_pop;

    // A data event enters its skid only while the head is free, so an event
    // not yet applied is either at the head or still held by the transport.
    wire data_in_ready;

    assign wd_done_ready = data_in_ready && !data_head_valid;

    scheduler_skid #(.WIDTH(8)) u_data_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (wd_done_valid && !data_head_valid),
        .in_ready  (data_in_ready),
        .in_data   ({wd_done_tag, wd_done_index}),
        .out_valid (data_head_valid),
        .out_pop   (data_head_pop),
        .out_data  ({data_head_tag, data_head_index})
    );

    scheduler_skid #(.WIDTH(10)) u_sent_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (sent_valid),
        .in_ready  (sent_ready),
        .in_data   ({sent_tag, sent_index, sent_last, sent_dropped}),
        .out_valid (sent_head_valid),
        .out_pop   (sent_head_pop),
        .out_data  ({sent_head_tag, sent_head_index, sent_head_last, sent_head_dropped})
    );

    scheduler_skid #(.WIDTH(6)) u_check_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (vf_rsp_valid),
        .in_ready  (vf_rsp_ready),
        .in_data   ({vf_rsp_slot, vf_rsp_error}),
        .out_valid (check_head_valid),
        .out_pop   (check_head_pop),
        .out_data  ({check_head_slot, check_head_error})
    );

    scheduler_skid #(.WIDTH(18)) u_outcome_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (hf_valid),
        .in_ready  (hf_ready),
        .in_data   ({wf_id[4:0], wf_index, wf_slot, wf_outcome, wf_code}),
        .out_valid (outcome_head_valid),
        .out_pop   (outcome_head_pop),
        .out_data  ({outcome_head_tag, outcome_head_index, outcome_head_slot, outcome_head_kind,
                     outcome_head_code})
    );

    // The media transport passes the sweep's restart request as id 8'h7F,
    // which no bridge message can carry on this port.
    scheduler_skid #(.WIDTH(12)) u_control_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (hc_valid),
        .in_ready  (hc_ready),
        .in_data   ({ctl_id == 8'h7F, ctl_write_ack, ctl_id[4:0], ctl_index, ctl_status}),
        .out_valid (control_head_valid),
        .out_pop   (control_head_pop),
        .out_data  ({control_head_relay, control_head_ack, control_head_tag, control_head_index,
                     control_head_status})
    );

    wire sweep_restart = control_head_valid && control_head_relay;

    scheduler_skid #(.WIDTH(16)) u_result_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (hr_valid),
        .in_ready  (hr_ready),
        .in_data   ({rr_id[4:0], rr_index, rr_slot, rr_status}),
        .out_valid (result_head_valid),
        .out_pop   (result_head_pop),
        .out_data  ({result_head_tag, result_head_index, result_head_slot, result_head_status})
    );

    scheduler_skid #(.WIDTH(44)) u_lock_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (lr_valid),
        .in_ready  (lr_ready),
        .in_data   ({lr_insert, lr_tag, lr_locked, lr_lock, lr_volume, lr_stripe}),
        .out_valid (lock_head_valid),
        .out_pop   (lock_head_pop),
        .out_data  ({lock_head_insert, lock_head_tag, lock_head_locked, lock_head_lock, lock_head_volume,
                     lock_head_stripe})
    );

    scheduler_skid #(.WIDTH(38)) u_mark_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (wm_valid),
        .in_ready  (wm_ready),
        .in_data   ({wm_volume, wm_value}),
        .out_valid (mark_head_valid),
        .out_pop   (mark_head_pop),
        .out_data  ({mark_head_volume, mark_head_value})
    );

    // ========================================================================
    // Volume registers
    // ========================================================================
    // One read port serves, in this priority: key checks of read frames,
    // register reads, write issue, command checks and the sweep. Read data
    // comes two cycles after the grant. The second register keeps the slow
    // block RAM output off the paths that use the data.
    reg [31:0] volume_size [0:63];
    reg [31:0] volume_mark [0:63];

    localparam RD_KC = 0, RD_CTL = 1, RD_ISSUE = 2, RD_CMD = 3, RD_SWEEP = 4;

    wire [4:0]  read_request;
    reg  [4:0]  read_grant;
    reg  [4:0]  read_flight;
    reg  [4:0]  read_done;
    reg  [5:0]  read_address;
    reg  [1:0]  raw_bank;
    reg  [5:0]  volume_select;
    reg  [31:0] raw_size;
    reg  [31:0] raw_mark;
    reg  [7:0]  read_old;
    reg  [7:0]  read_new;
    reg  [31:0] read_size;
    reg  [31:0] read_mark;

    wire [5:0] ctl_read_volume;
    wire [5:0] issue_read_volume;
    wire [5:0] cmd_read_volume;

    always @* begin
        read_grant = 5'd0;
        for (i = 4; i >= 0; i = i - 1)
            if (read_request[i])
                read_grant = 5'd1 << i;
        case (1'b1)
            read_grant[RD_KC]:    read_address = kc_volume;
            read_grant[RD_CTL]:   read_address = ctl_read_volume;
            read_grant[RD_ISSUE]: read_address = issue_read_volume;
            read_grant[RD_CMD]:   read_address = cmd_read_volume;
            default:              read_address = sv_volume;
        endcase
    end

    // write port: register writes first, then the clear after reset, then
    // watermark updates of the sweep
    reg         write_old;
    reg         write_new;
    reg         write_size;
    reg         write_mark;
    reg  [5:0]  write_volume;
    reg  [31:0] write_value;
    reg  [3:0]  write_field;

    // fields written with write_value, the others with zero
    wire [7:0]  old_value  = write_field[3] ? {write_value[31], write_value[6:0]} : 8'd0;
    wire [7:0]  new_value  = write_field[2] ? {write_value[31], write_value[6:0]} : 8'd0;
    wire [31:0] size_value = write_field[1] ? write_value : 32'd0;
    wire [31:0] mark_value = write_field[0] ? write_value : 32'd0;

    // The key fields are kept in four banks of 16 volumes, each read into
    // its own register, and the bank is chosen after that register. This
    // keeps the bank select off the read address path, which is the
    // slowest path of the unit.
    wire [31:0] raw_old;
    wire [31:0] raw_new;
    wire [31:0] named_old;
    wire [31:0] named_new;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_key_bank
            reg  [7:0] old_store [0:15];
            reg  [7:0] new_store [0:15];
            reg  [7:0] old_word;
            reg  [7:0] new_word;
            wire       here = (write_volume[5:4] == b);

            always @(posedge clk_core) begin
                old_word <= old_store[read_address[3:0]];
                new_word <= new_store[read_address[3:0]];
                if (write_old && here)
                    old_store[write_volume[3:0]] <= old_value;
                if (write_new && here)
                    new_store[write_volume[3:0]] <= new_value;
            end

            assign raw_old[8*b +: 8]   = old_word;
            assign raw_new[8*b +: 8]   = new_word;
            assign named_old[8*b +: 8] = old_store[volume_select[3:0]];
            assign named_new[8*b +: 8] = new_store[volume_select[3:0]];
        end
    endgenerate

    always @(posedge clk_core) begin
        raw_bank  <= read_address[5:4];
        raw_size  <= volume_size[read_address];
        raw_mark  <= volume_mark[read_address];
        read_old  <= raw_old[8*raw_bank +: 8];
        read_new  <= raw_new[8*raw_bank +: 8];
        read_size <= raw_size;
        read_mark <= raw_mark;
        if (write_size)
            volume_size[write_volume] <= size_value;
        if (write_mark)
            volume_mark[write_volume] <= mark_value;
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_flight <= 5'd0;
            read_done   <= 5'd0;
        end else begin
            read_flight <= read_grant;
            read_done   <= read_flight;
        end
    end

    // A core reset clears the volume registers. The RAM has no reset, so
    // every volume is written once after reset before it is used, by the
    // clear or by a register write, which then writes all four fields. A
    // volume not yet written reads as zero on the register bus, so register
    // accesses are served during the clear.
    reg        volume_clearing;
    reg [5:0]  clear_volume;
    reg [63:0] volume_stale;
    reg        select_stale;
    reg        clear_stale;
    wire       clear_step;
    reg        count_update;

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    reg        ctl_read_pending;
    reg  [2:0] ctl_read_field;
    reg        ctl_read_stale;

    // wait limits in microseconds and their counts
    reg  [15:0] host_write_limit;
    reg  [15:0] host_read_limit;
    reg  [15:0] media_read_limit;
    reg  [15:0] media_write_limit;
    reg  [15:0] write_timeouts;
    reg  [15:0] read_timeouts;
    reg  [15:0] request_restarts;
    reg  [15:0] write_restarts;
    reg         limit_notice;
    reg         count_write_timeout;
    reg  [1:0]  count_read_timeout;
    reg         restart_now;
    reg         restart_write;
    reg         restart_sweep;

    wire ctl_limits         = (ctl_addr[7:5] == 3'd2);
    wire read_limit_written = ctl_valid && ctl_write && ctl_limits && (ctl_addr[4:2] == 3'd1);
    reg  [31:0] limit_rdata;

    always @* begin
        case (ctl_addr[4:2])
            3'd0:    limit_rdata = {16'd0, host_write_limit};
            3'd1:    limit_rdata = {16'd0, host_read_limit};
            3'd2:    limit_rdata = {16'd0, media_read_limit};
            3'd3:    limit_rdata = {16'd0, media_write_limit};
            3'd4:    limit_rdata = {read_timeouts, write_timeouts};
            3'd5:    limit_rdata = {write_restarts, request_restarts};
            default: limit_rdata = 32'd0;
        endcase
    end

    // volumes of both sweep contexts
    wire ctl_locked   = sweep_running[0] && (volume_select == sweep_volume[5:0]) ||
                        sweep_running[1] && (volume_select == sweep_volume[11:6]);
    wire ctl_to_bank  = ctl_valid && ctl_write && (ctl_addr[7:5] == 3'd0);
    wire ctl_to_field = ctl_to_bank && !ctl_locked;
    wire [3:0] ctl_field = {ctl_addr[4:2] == 3'd1, ctl_addr[4:2] == 3'd2, ctl_addr[4:2] == 3'd3,
                            ctl_addr[4:2] == 3'd4};
    wire ctl_fill     = (|ctl_field) && select_stale;

    assign ctl_read_volume = volume_select;

    always @* begin
        write_old     = 1'b0;
        write_new     = 1'b0;
        write_size    = 1'b0;
        write_mark    = 1'b0;
        write_volume  = volume_select;
        write_value   = ctl_wdata;
        write_field   = ctl_field;
        mark_head_pop = 1'b0;
        if (ctl_to_bank) begin
            write_old  = !ctl_locked && (ctl_field[3] || ctl_fill);
            write_new  = !ctl_locked && (ctl_field[2] || ctl_fill);
            write_size = !ctl_locked && (ctl_field[1] || ctl_fill);
            write_mark = !ctl_locked && (ctl_field[0] || ctl_fill);
        end else if (volume_clearing) begin
            write_old    = clear_step && clear_stale;
            write_new    = clear_step && clear_stale;
            write_size   = clear_step && clear_stale;
            write_mark   = clear_step && clear_stale;
            write_volume = clear_volume;
            write_field  = 4'd0;
        end else if (mark_head_valid) begin
            write_mark    = 1'b1;
            write_volume  = mark_head_volume;
            write_value   = mark_head_value;
            write_field   = 4'b0001;
            mark_head_pop = 1'b1;
        end
    end

    // A register write holds the write port even when the volume is locked,
    // so the sweep lock compare reaches only the write enables.
    assign clear_step = volume_clearing && !ctl_to_bank && !count_update;

    // The stale flags are cleared by the clear and by a register write,
    // which writes a stale volume whole, from their sources rather than
    // through the slower volume select of the write port. The flags of the
    // selected volume and of the volume that the clear writes next are
    // registered, so no 64-way select feeds the write enables.
    wire       ctl_fills    = ctl_to_field && (|ctl_field);
    wire       select_write = ctl_valid && ctl_write && ctl_addr == 8'h00;
    wire [5:0] clear_after  = clear_volume + 6'd1;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            volume_stale <= {64{1'b1}};
            select_stale <= 1'b1;
            clear_stale  <= 1'b1;
        end else begin
            for (v = 0; v < 64; v = v + 1)
                if (ctl_fills && volume_select == v[5:0] || clear_step && clear_volume == v[5:0])
                    volume_stale[v] <= 1'b0;
            if (select_write)
                select_stale <= volume_stale[ctl_wdata[5:0]] && !(clear_step && clear_volume == ctl_wdata[5:0]);
            else
                select_stale <= select_stale && !ctl_fills && !(clear_step && clear_volume == volume_select);
            if (clear_step)
                clear_stale <= volume_stale[clear_after];
            else
                clear_stale <= clear_stale && !(ctl_fills && volume_select == clear_volume);
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            volume_clearing  <= 1'b1;
            clear_volume     <= 6'd0;
            volume_select    <= 6'd0;
            ctl_read_pending <= 1'b0;
            ctl_read_field   <= 3'd0;
            ctl_read_stale   <= 1'b0;
            ctl_ack          <= 1'b0;
            ctl_rdata        <= 32'd0;
            host_write_limit  <= 16'd1000;
            host_read_limit   <= 16'd1000;
            media_read_limit  <= 16'd10000;
            media_write_limit <= 16'd10000;
            write_timeouts    <= 16'd0;
            read_timeouts     <= 16'd0;
            request_restarts  <= 16'd0;
            write_restarts    <= 16'd0;
        end else begin
            if (clear_step) begin
                clear_volume <= clear_volume + 6'd1;
                if (clear_volume == 6'd63)
                    volume_clearing <= 1'b0;
            end

            ctl_ack   <= 1'b0;
            ctl_rdata <= 32'd0;
            if (count_write_timeout)
                write_timeouts <= write_timeouts + 16'd1;
            read_timeouts <= read_timeouts + {14'd0, count_read_timeout};
            if (restart_now && !restart_sweep && !restart_write)
                request_restarts <= request_restarts + 16'd1;
            if (restart_now && !restart_sweep && restart_write)
                write_restarts <= write_restarts + 16'd1;

            if (ctl_valid) begin
                if (ctl_write) begin
                    ctl_ack <= 1'b1;
                    if (ctl_addr == 8'h00)
                        volume_select <= ctl_wdata[5:0];
                    if (ctl_limits) begin
                        case (ctl_addr[4:2])
                            3'd0: host_write_limit  <= ctl_wdata[15:0];
                            3'd1: host_read_limit   <= ctl_wdata[15:0];
                            3'd2: media_read_limit  <= ctl_wdata[15:0];
                            3'd3: media_write_limit <= ctl_wdata[15:0];
                            default: ;
                        endcase
                    end
                end else if (ctl_addr == 8'h00) begin
                    ctl_ack   <= 1'b1;
                    ctl_rdata <= {26'd0, volume_select};
                end else if (ctl_limits) begin
                    ctl_ack   <= 1'b1;
                    ctl_rdata <= limit_rdata;
                end else if (ctl_addr[7:5] == 3'd0 && ctl_addr[4:2] <= 3'd4) begin
                    ctl_read_pending <= 1'b1;
                    ctl_read_field   <= ctl_addr[4:2];
                    ctl_read_stale   <= select_stale;
                end else begin
                    ctl_ack <= 1'b1;
                end
            end
            if (read_done[RD_CTL]) begin
                ctl_read_pending <= 1'b0;
                ctl_ack          <= 1'b1;
                if (!ctl_read_stale) begin
                    case (ctl_read_field)
                        3'd1:    ctl_rdata <= {read_old[7], 24'd0, read_old[6:0]};
                        3'd2:    ctl_rdata <= {read_new[7], 24'd0, read_new[6:0]};
                        3'd3:    ctl_rdata <= read_size;
                        default: ctl_rdata <= read_mark;
                    endcase
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Key checks of read frames and sweep volume queries
    // ------------------------------------------------------------------------
    // A key check is answered three cycles after it is taken, once both the
    // volume read and the key store answer to the registered slot are in.
    wire      kc_take = kc_valid && kc_ready;
    reg [1:0] kc_pipe;
    reg       sv_taken;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            kc_ready      <= 1'b0;
            kc_pipe       <= 2'd0;
            kc_rsp_valid  <= 1'b0;
            kc_old_key    <= 8'd0;
            kc_new_key    <= 8'd0;
            kc_generation <= 16'd0;
            kc_loaded     <= 1'b0;
            sv_ready      <= 1'b0;
            sv_taken      <= 1'b0;
            sv_rsp_valid  <= 1'b0;
            sv_old_key    <= 8'd0;
            sv_new_key    <= 8'd0;
            sv_size       <= 32'd0;
            sv_watermark  <= 32'd0;
        end else begin
            kc_ready     <= !volume_clearing;
            kc_pipe      <= {kc_pipe[0], kc_take};
            kc_rsp_valid <= kc_pipe[1];
            if (kc_pipe[1]) begin
                kc_old_key    <= read_old;
                kc_new_key    <= read_new;
                kc_generation <= gq_generation;
                kc_loaded     <= gq_loaded;
            end

            sv_ready     <= read_grant[RD_SWEEP];
            sv_taken     <= sv_ready;
            sv_rsp_valid <= sv_taken;
            if (sv_taken) begin
                sv_old_key   <= read_old;
                sv_new_key   <= read_new;
                sv_size      <= read_size;
                sv_watermark <= read_mark;
            end
        end
    end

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
    reg  [31:0] sector_rest  [0:31];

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

    function [7:0] bit_of;
        input [2:0] index;
        begin
            bit_of = 8'h80 >> index;
        end
    endfunction

    reg  [31:0] in_class [0:CLASSES-1];

    wire [31:0] live          = in_class[CL_LIVE];
    wire [31:0] in_reserve    = in_class[CL_RESERVE];
    wire [31:0] needs_send    = in_class[CL_SEND];
    wire [31:0] needs_message = in_class[CL_NOTIFY] | (session_open ? in_class[CL_REQUEST] : 32'd0);

    function [3:0] phase_at;
        input [4:0] tag;
        begin
            phase_at = live[tag] ? phase_store[tag] : PH_FREE;
        end
    endfunction

    assign host_abandon = abandoned;

    // ------------------------------------------------------------------------
    // Staging slot owners of the host pool and of borrowed sweep slots
    // ------------------------------------------------------------------------
    reg  [POOL_SLOTS-1:0] owned;
    reg  [4:0]            owner_tag   [0:POOL_SLOTS-1];
    reg  [2:0]            owner_index [0:POOL_SLOTS-1];

    // A slot is owned by one sector, so at most one owner matches and the
    // slot number is the OR of the matching numbers rather than a priority
    // chain.
    function [5:0] find_slot;
        input [4:0] tag;
        input [2:0] index;
        integer k;
        begin
            find_slot = 6'd0;
            for (k = 0; k < POOL_SLOTS; k = k + 1)
                find_slot = find_slot | ({6{owned[k] && owner_tag[k] == tag && owner_index[k] == index}} &
                                         {1'b1, k[4:0]});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Queries of the transports
    // ------------------------------------------------------------------------
    // The open bits of an entry mark the sectors that may still take write
    // data or a read frame, so a query reads one bit instead of comparing
    // the count and the received bits.
    reg  [7:0]  open_bits [0:31];
    reg  [31:0] write_entries;

    // Requests are registered before the lookup, because the transports sit
    // across the device from the table and the lookup is eight levels deep.
    reg  [4:0]  wd_tag_q;
    reg  [2:0]  wd_index_q;
    reg  [7:0]  rq_id_q;
    reg  [2:0]  rq_index_q;
    reg  [4:0]  rs_tag_q;
    reg  [2:0]  rs_index_q;

    always @(posedge clk_core) begin
        wd_tag_q   <= wd_query_tag;
        wd_index_q <= wd_query_index;
        rq_id_q    <= rq_id;
        rq_index_q <= rq_index;
        rs_tag_q   <= rs_query_tag;
        rs_index_q <= rs_query_index;
    end

    wire [31:0] write_open = in_class[CL_ACTIVE] & write_entries & ~abandoned;
    wire [31:0] read_open  = in_class[CL_ACTIVE] & ~write_entries & ~lost;
    wire [7:0]  wd_open    = open_bits[wd_tag_q];

    // A stored frame closes its sector only when its data action is
    // applied, so a header also finds the sector closed while the frame's
    // event waits at the head of the data skid or in the transport. The
    // copy of a held event is a cycle late, which is safe because a header
    // is queried two cycles after the frame before it ends.
    reg         done_held;
    reg  [7:0]  done_held_id;
    wire        wd_closing = data_head_valid && data_head_tag == wd_tag_q && data_head_index == wd_index_q ||
                             done_held && done_held_id == {wd_tag_q, wd_index_q};

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            done_held    <= 1'b0;
            done_held_id <= 8'd0;
        end else begin
            done_held    <= wd_done_valid && !wd_done_ready;
            done_held_id <= {wd_done_tag, wd_done_index};
        end
    end

    // the data query's owner match is kept per slot for the held slots
    reg  [POOL_SLOTS-1:0] wd_match;
    reg  [POOL_SLOTS-1:0] wd_matched;
    reg  [5:0]            wd_found;
    integer               w;

    always @* begin
        wd_found = 6'd0;
        for (w = 0; w < POOL_SLOTS; w = w + 1) begin
            wd_match[w] = owned[w] && owner_tag[w] == wd_tag_q && owner_index[w] == wd_index_q;
            wd_found    = wd_found | ({6{wd_match[w]}} & {1'b1, w[4:0]});
        end
    end
    wire [4:0]  hq_tag     = rq_id_q[4:0];
    wire [7:0]  hq_open    = open_bits[hq_tag];
    wire [5:0]  hq_found   = find_slot(hq_tag, rq_index_q);
    wire [5:0]  rs_found   = find_slot(rs_tag_q, rs_index_q);

    // Each answer is registered, so it belongs to the request of two cycles
    // before. The transports hold a request for three cycles.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            wd_query_ok   <= 1'b0;
            wd_query_slot <= 5'd0;
            wd_matched    <= {POOL_SLOTS{1'b0}};
            hq_ok         <= 1'b0;
            hq_slot       <= 5'd0;
            hq_lba        <= 32'd0;
            hq_volume     <= 6'd0;
            rs_query_slot <= 5'd0;
        end else begin
            wd_query_ok   <= write_open[wd_tag_q] && wd_open[3'd7 - wd_index_q] && wd_found[5] && !wd_closing;
            wd_query_slot <= wd_found[4:0];
            wd_matched    <= wd_match;
            hq_ok         <= (rq_id_q[7:5] == 3'd0) && read_open[hq_tag] && hq_open[3'd7 - rq_index_q] && hq_found[5];
            hq_slot       <= hq_found[4:0];
            hq_lba        <= entry_first[hq_tag] + {29'd0, rq_index_q};
            hq_volume     <= entry_volume[hq_tag];
            rs_query_slot <= rs_found[4:0];
        end
    end

    // ========================================================================
    // Media session
    // ========================================================================
    localparam [2:0] SESSION_CLOSED  = 3'd0;
    localparam [2:0] SESSION_EPOCH   = 3'd1;
    localparam [2:0] SESSION_SEND    = 3'd2;
    localparam [2:0] SESSION_OPENING = 3'd3;
    localparam [2:0] SESSION_OPEN    = 3'd4;

    reg [2:0] session_state;
    reg [2:0] session_next;
    reg       session_sent;
    reg       lost_remain;
    reg       rx_drained;

    // A restart acts as a loss of the media link while the link stays up.
    wire media_loss = media_link_lost || restart_now;

    always @* begin
        session_next = session_state;
        if (media_loss) begin
            session_next = SESSION_CLOSED;
        end else begin
            case (session_state)
                SESSION_CLOSED:  if (media_link_up && client_ready && !lost_remain && rx_drained)
                                     session_next = SESSION_EPOCH;
                SESSION_EPOCH:   if (epoch_valid) session_next = SESSION_SEND;
                SESSION_SEND:    if (session_sent) session_next = SESSION_OPENING;
                SESSION_OPENING: if (session_ready) session_next = SESSION_OPEN;
                default:         ;
            endcase
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            session_state   <= SESSION_CLOSED;
            session_open    <= 1'b0;
            session_opening <= 1'b0;
            session_epoch   <= 16'd0;
            epoch_request   <= 1'b0;
        end else begin
            session_state   <= session_next;
            session_open    <= (session_next == SESSION_OPEN);
            session_opening <= (session_next == SESSION_OPENING);
            epoch_request   <= (session_state == SESSION_CLOSED) && (session_next == SESSION_EPOCH);
            if (session_state == SESSION_EPOCH && session_next == SESSION_SEND)
                session_epoch <= epoch_value;
        end
    end

    // Frames of reads in flight at a link loss finish in the transport; once
    // it has been idle after the loss, no result of the old session is left.
    // After a restart the link still brings frames of the old session, so
    // the next session also waits for the idle transport.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            rx_drained <= 1'b1;
        else if (media_loss)
            rx_drained <= 1'b0;
        else if (rx_idle)
            rx_drained <= 1'b1;
    end

    // ========================================================================
    // Wait timers
    // ========================================================================
    // Each entry keeps two start stamps in LUT RAM, one for a wait on the
    // host (a write's data, or a read's send being taken) and one for the
    // bridge. A walk reads one entry a cycle, so every wait is tested once
    // in 32 cycles. The bridge clock runs only while the session is open.
    reg  [6:0]  tick_count;
    reg         tick;
    reg  [16:0] host_now;
    reg  [16:0] media_now;

    reg  [16:0] host_stamp  [0:31];
    reg  [16:0] media_stamp [0:31];
    reg  [2:0]  wait_flags  [0:31];
    reg  [31:0] credit_late;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 7'd0;
            tick       <= 1'b0;
            host_now   <= 17'd0;
            media_now  <= 17'd0;
        end else begin
            tick       <= (tick_count == 7'd88);
            tick_count <= (tick_count == 7'd89) ? 7'd0 : tick_count + 7'd1;
            if (tick)
                host_now <= host_now + 17'd1;
            if (tick && session_open)
                media_now <= media_now + 17'd1;
        end
    end

    // walk: read, subtract, compare, act
    reg  [4:0]  walk_index;
    reg  [16:0] walk_host_stamp;
    reg  [16:0] walk_media_stamp;
    reg  [2:0]  walk_flags;
    reg  [4:0]  walk_tag;
    wire        walk_data  = walk_flags[2];
    wire        walk_media = walk_flags[1];
    wire        walk_write = walk_flags[0];
    reg  [16:0] host_elapsed;
    reg  [16:0] media_elapsed;
    reg  [15:0] media_limit;
    reg  [15:0] host_limit;
    reg  [4:0]  elapsed_tag;
    reg         elapsed_data;
    reg         elapsed_media;
    reg         elapsed_write;
    reg         host_over;
    reg         media_over;
    reg  [4:0]  over_tag;
    reg         over_write;
    reg         expire_pending;
    reg  [4:0]  expire_tag;

    always @(posedge clk_core) begin
        walk_host_stamp  <= host_stamp[walk_index];
        walk_media_stamp <= media_stamp[walk_index];
        walk_flags       <= wait_flags[walk_index];
        host_elapsed     <= host_now - walk_host_stamp;
        media_elapsed    <= media_now - walk_media_stamp;
        media_limit      <= walk_write ? media_write_limit : media_read_limit;
        host_limit       <= walk_write ? host_write_limit : host_read_limit;
    end

    // A wait is past its limit once more whole microseconds than the limit
    // have been counted, so it never ends early by the part of a
    // microsecond before its stamp.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            walk_index     <= 5'd0;
            walk_tag       <= 5'd0;
            elapsed_tag    <= 5'd0;
            elapsed_data   <= 1'b0;
            elapsed_media  <= 1'b0;
            elapsed_write  <= 1'b0;
            host_over      <= 1'b0;
            media_over     <= 1'b0;
            over_tag       <= 5'd0;
            over_write     <= 1'b0;
            restart_now    <= 1'b0;
            restart_write  <= 1'b0;
            restart_sweep  <= 1'b0;
        end else begin
            walk_index    <= walk_index + 5'd1;
            walk_tag      <= walk_index;
            elapsed_tag   <= walk_tag;
            elapsed_data  <= walk_data;
            elapsed_media <= walk_media;
            elapsed_write <= walk_write;
            host_over     <= elapsed_data && !volume_clearing && (host_limit != 16'd0) &&
                             (host_elapsed > {1'b0, host_limit});
            media_over    <= elapsed_media && (media_limit != 16'd0) && (media_elapsed > {1'b0, media_limit});
            over_tag      <= elapsed_tag;
            over_write    <= elapsed_write;

            // one restart at a time, and only of an open session
            restart_now <= (media_over || sweep_restart) && (session_state == SESSION_OPEN) && !media_link_lost &&
                           !restart_now;
            if (media_over || sweep_restart) begin
                restart_write <= over_write;
                restart_sweep <= !media_over;
            end
        end
    end

    // The sweep engine counts a restart only when its own request started
    // it, because a request that meets a host wait's restart starts none.
    assign sweep_restarted = restart_now && restart_sweep;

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
    reg  [2:0]  entry_next;
    reg         new_write;
    reg  [7:0]  new_tag;
    reg  [7:0]  new_count;
    reg  [31:0] new_lba;
    reg  [15:0] new_volume;
    reg  [32:0] new_end;
    reg  [31:0] new_last;
    reg         new_malformed;
    reg  [31:0] stamp;
    reg         immediate_valid;
    reg  [95:0] immediate_message;

    wire any_abandoned = |(abandoned & live);
    wire entry_take    = cmd_valid && cmd_ready;

    assign cmd_read_volume = new_volume[5:0];

    wire new_invalid = new_malformed || live[new_tag[4:0]] || new_end[32] || (new_end[31:0] > read_size);

    // ========================================================================
    // Scanner
    // ========================================================================
    // The scan reads one entry per cycle, compares it with the subject in
    // the next cycle and collects the result in the cycle after that.
    localparam [1:0] SCAN_RESPONSE = 2'd0;
    localparam [1:0] SCAN_DRAIN    = 2'd1;
    localparam [1:0] SCAN_OVERLAP  = 2'd2;
    localparam [1:0] SCAN_RELOOK   = 2'd3;

    reg         scan_busy;
    reg         scan_walk;
    reg         scan_done;
    reg  [1:0]  scan_purpose;
    reg  [4:0]  scan_subject;
    reg  [4:0]  scan_index;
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
    reg  [31:0] background_point;
    wire        background_hit;
    wire        background_overlap;
    wire        background_step;

    // table read
    wire [4:0]  scan_read_tag = scan_loaded ? scan_index : scan_subject;
    reg         peer_valid;
    reg         peer_subject;
    reg         peer_final;
    reg  [4:0]  peer_tag;
    reg  [5:0]  peer_volume;
    reg  [31:0] peer_first;
    reg  [31:0] peer_last;
    reg  [31:0] peer_stamp;
    reg         peer_write;
    reg         peer_live;
    reg         peer_waiting;
    reg         peer_admitted;
    reg         peer_ended;

    always @(posedge clk_core) begin
        peer_tag      <= scan_read_tag;
        peer_volume   <= entry_volume[scan_read_tag];
        peer_first    <= entry_first[scan_read_tag];
        peer_last     <= entry_last[scan_read_tag];
        peer_stamp    <= entry_stamp[scan_read_tag];
        peer_write    <= op_write[scan_read_tag];
        peer_live     <= live[scan_read_tag];
        peer_waiting  <= in_class[CL_WAITING][scan_read_tag];
        peer_admitted <= in_class[CL_ADMITTED][scan_read_tag];
        peer_ended    <= media_ended[scan_read_tag];
    end

    // compare
    // arrival stamps compare by the sign of their difference
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] stamp_gap = peer_stamp - subject_stamp;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         compare_valid;
    reg         compare_final;
    reg  [4:0]  compare_tag;
    reg         compare_older;
    reg         compare_same;
    reg         compare_overlap;
    reg         compare_write;
    reg         compare_span;
    reg         compare_admitted;
    reg         compare_waiting;
    reg         compare_ended;

    always @(posedge clk_core) begin
        compare_tag      <= peer_tag;
        compare_older    <= peer_live && (peer_tag != scan_subject) && stamp_gap[31];
        compare_same     <= (peer_volume == subject_volume);
        compare_overlap  <= (peer_first <= subject_last) && (subject_first <= peer_last);
        compare_write    <= peer_write || subject_write;
        compare_span     <= (peer_first[31:3] <= subject_stripe) && (subject_stripe <= peer_last[31:3]);
        compare_admitted <= peer_live && peer_admitted;
        compare_waiting  <= peer_waiting;
        compare_ended    <= peer_ended;
    end

    wire peer_ordered  = compare_older && compare_same && compare_overlap && compare_write;
    wire peer_conflict = peer_ordered && !compare_ended;
    wire peer_waiter   = peer_ordered && compare_waiting;
    wire peer_member   = compare_admitted && compare_same && compare_span && !compare_ended;

    // A subject that meets a stripe the sweep holds may not look again yet.
    // The flag is registered, as if the decision were taken a cycle earlier.
    reg held_meet;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            held_meet <= 1'b0;
        end else begin
            held_meet <= 1'b0;
            for (j = 0; j < 4; j = j + 1)
                if (held_valid[j] && held_volume[6*j +: 6] == subject_volume &&
                    (held_stripe[29*j +: 29] == subject_first[31:3] ||
                     held_stripe[29*j +: 29] == subject_last[31:3]))
                    held_meet <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Drain sets of the sweep locks
    // ------------------------------------------------------------------------
    wire [31:0] dropped     = media_ended | ~live;
    wire        drain_taken = scan_done && (scan_purpose == SCAN_DRAIN);

    reg  [31:0] drain_mask  [0:3];
    reg  [3:0]  drain_valid;
    reg         pool_returned;
    wire [31:0] drain_next  [0:3];
    wire [3:0]  drain_valid_next;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_drain
            wire taken = drain_taken && (subject_lock == g);

            assign drain_next[g]       = (taken ? found_drain : drain_mask[g]) & ~dropped;
            assign drain_valid_next[g] = held_valid[g] && (taken || drain_valid[g]);
        end
    endgenerate

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= 4'd0;
            drain_empty <= 4'd0;
            for (r = 0; r < 4; r = r + 1)
                drain_mask[r] <= 32'd0;
        end else begin
            drain_valid <= drain_valid_next;
            for (r = 0; r < 4; r = r + 1) begin
                drain_mask[r]  <= drain_next[r];
                drain_empty[r] <= drain_valid_next[r] && (drain_next[r] == 32'd0) && pool_returned;
            end
        end
    end

    // ========================================================================
    // Reservation of host slots, oldest command first
    // ========================================================================
    localparam [2:0] FIND_IDLE   = 3'd0;
    localparam [2:0] FIND_WALK   = 3'd1;
    localparam [2:0] FIND_TAIL   = 3'd2;
    localparam [2:0] FIND_CHECK  = 3'd3;
    localparam [2:0] FIND_DECIDE = 3'd4;

    reg  [2:0]  find_state;
    reg  [4:0]  find_index;
    reg         find_have;
    reg  [4:0]  find_best;
    reg  [31:0] find_stamp;
    reg         candidate_valid;
    reg  [4:0]  candidate_tag;
    reg  [31:0] candidate_stamp;
    reg         best_ready;
    reg  [2:0]  best_less;
    reg         alloc_busy;
    reg  [4:0]  alloc_tag;
    reg  [2:0]  alloc_index;
    reg  [2:0]  alloc_last;
    reg         reserved_valid;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] find_gap = candidate_stamp - find_stamp;
    /* verilator lint_on UNUSEDSIGNAL */

    // Sweep slots are lent only while lend_open is set. It changes only
    // between two reservation decisions, so a decision and its allocation
    // see one pool.
    reg                   lend_open;
    reg  [POOL_SLOTS-1:0] held;
    wire [POOL_SLOTS-1:0] usable = {{POOL_SLOTS-HOST_SLOTS{lend_open}}, {HOST_SLOTS{1'b1}}};
    wire [POOL_SLOTS-1:0] vacant = ~owned & ~held & usable;

    // free slots counted in four groups of six, then summed a cycle later
    reg  [2:0]            free_group [0:3];
    reg  [4:0]            free_count;
    reg  [POOL_SLOTS-1:0] first_free;

    // Lane backlog of the pool. A read is ready to reserve only while its
    // sectors and those of granted host reads that have not left the
    // decrypt lane are at most READ_AHEAD, and a write only while its
    // sectors and the slots that host writes hold are at most WRITE_AHEAD.
    // A command granted earlier would wait in its lane behind the others
    // and hold slots that the other direction needs.
    localparam READ_AHEAD  = 10;
    localparam WRITE_AHEAD = 11;

    reg  [POOL_SLOTS-1:0] read_slot;
    reg  [POOL_SLOTS-1:0] decrypted;
    wire [POOL_SLOTS-1:0] read_waiting  = owned & read_slot & ~decrypted;
    wire [POOL_SLOTS-1:0] write_waiting = owned & ~read_slot;
    reg  [2:0]            read_group  [0:3];
    reg  [2:0]            write_group [0:3];
    reg  [4:0]            read_backlog;
    reg  [4:0]            write_backlog;
    reg                   best_write;
    reg                   alloc_write;

    // bit c is set while a command of c+1 sectors fits
    reg  [7:0]            read_room;
    reg  [7:0]            write_room;

    always @* begin
        for (i = 0; i < POOL_SLOTS; i = i + 1) begin
            first_free[i] = vacant[i];
            for (n = 0; n < i; n = n + 1)
                first_free[i] = first_free[i] && !vacant[n];
        end
    end

    // ========================================================================
    // Encrypt issue
    // ========================================================================
    localparam [2:0] ISSUE_IDLE   = 3'd0;
    localparam [2:0] ISSUE_FIRST  = 3'd1;
    localparam [2:0] ISSUE_VOLUME = 3'd2;
    localparam [2:0] ISSUE_CHOOSE = 3'd3;
    localparam [2:0] ISSUE_PICK   = 3'd4;
    localparam [2:0] ISSUE_KEY    = 3'd5;
    localparam [2:0] ISSUE_JOB    = 3'd6;
    localparam [2:0] ISSUE_DONE   = 3'd7;

    reg  [2:0]  issue_state;
    reg         issue_sweep;
    reg  [4:0]  issue_tag;
    reg  [2:0]  issue_index;
    reg  [1:0]  issue_stripe;
    reg  [4:0]  issue_slot;
    reg  [5:0]  issue_volume;
    reg  [31:0] issue_lba;
    reg  [6:0]  issue_key;
    reg  [3:0]  issue_fail;
    reg  [1:0]  host_run;
    reg  [4:0]  issue_next;
    reg  [31:0] issue_point;
    reg  [1:0]  issue_gq;
    reg         issue_below;
    reg  [7:0]  issue_old;
    reg  [7:0]  issue_new;

    wire [39:0] issue_state_word = {sector_first[issue_tag], sector_rest[issue_tag]};
    wire [7:0]  issue_open       = issue_state_word[39:32] & ~issue_state_word[31:24];

    assign issue_read_volume = issue_volume;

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
    wire       feed_pop;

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
    // An action takes six cycles: select, read the entry, decode the event,
    // merge it into the sector bits, settle the phase, apply. The next
    // action is selected only after the apply, so an entry is never read
    // while a write to it is pending, and every source keeps its request up
    // until its action is applied.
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
    localparam [3:0] ACT_EXPIRE   = 4'd15;

    localparam [2:0] STEP_SELECT = 3'd0;
    localparam [2:0] STEP_READ   = 3'd1;
    localparam [2:0] STEP_DECODE = 3'd2;
    localparam [2:0] STEP_MERGE  = 3'd3;
    localparam [2:0] STEP_SETTLE = 3'd4;
    localparam [2:0] STEP_APPLY  = 3'd5;

    reg  [2:0]  act_step;
    reg  [3:0]  action;
    reg  [4:0]  act_tag;
    reg  [3:0]  pick;
    reg  [4:0]  pick_tag;
    reg  [4:0]  settle_next;
    reg         send_accepted;

    wire selecting = (act_step == STEP_SELECT);
    wire reading   = (act_step == STEP_READ);
    wire decoding  = (act_step == STEP_DECODE);
    wire merging   = (act_step == STEP_MERGE);
    wire settling  = (act_step == STEP_SETTLE);
    wire applying  = (act_step == STEP_APPLY);

    wire        lookup_free    = !lk_valid;
    wire        enter_now      = (entry_state == ENTRY_ENTER) && lookup_free && !host_link_lost;
    wire        lookup_locked  = lock_head_valid && !lock_head_insert && lock_head_locked;
    wire        decide_ready   = scan_done && (scan_purpose != SCAN_DRAIN);
    wire        relook_blocked = scan_done && scan_purpose == SCAN_RELOOK && !lookup_free;

    // The owner of a checked slot is looked up a cycle ahead, so a check
    // result competes only once its head has been in place for a cycle.
    reg [4:0] check_tag;
    reg       check_stable;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            check_tag    <= 5'd0;
            check_stable <= 1'b0;
        end else begin
            check_tag    <= owner_tag[check_head_slot];
            check_stable <= check_head_valid && !check_head_pop;
        end
    end

    // The select is built as one-hot winners and an AND-OR tree rather than
    // a chain of muxes, to keep its path short. The first source wins.
    localparam SOURCES = 14;

    wire [SOURCES-1:0] want = {
        data_head_valid,
        expire_pending,
        send_accepted,
        message_done,
        reserved_valid,
        sent_head_valid,
        check_head_valid && check_stable,
        result_head_valid,
        control_head_valid && !control_head_relay,
        outcome_head_valid,
        issue_state == ISSUE_DONE,
        decide_ready && !relook_blocked,
        lookup_locked,
        enter_now
    };

    wire [4*SOURCES-1:0] want_action = {
        ACT_DATA, ACT_EXPIRE, ACT_SEND, ACT_MESSAGE, ACT_RESERVED, ACT_SENT, ACT_CHECKED, ACT_RESULT,
        ACT_CONTROL, ACT_OUTCOME, ACT_ISSUED, ACT_DECIDE, ACT_LOCKED, ACT_ENTER
    };

    wire [5*SOURCES-1:0] want_tag = {
        data_head_tag, expire_tag, rs_tag, build_tag, alloc_tag, sent_head_tag, check_tag, result_head_tag,
        control_head_tag, outcome_head_tag, issue_tag, scan_subject, lock_head_tag, new_tag[4:0]
    };

    reg [SOURCES-1:0] winner;

    always @* begin
        pick     = (want == {SOURCES{1'b0}}) ? ACT_SETTLE : 4'd0;
        pick_tag = (want == {SOURCES{1'b0}}) ? settle_next : 5'd0;
        for (i = 0; i < SOURCES; i = i + 1) begin
            winner[i] = want[i];
            for (n = 0; n < i; n = n + 1)
                winner[i] = winner[i] && !want[n];
            pick     = pick | ({4{winner[i]}} & want_action[4*i +: 4]);
            pick_tag = pick_tag | ({5{winner[i]}} & want_tag[5*i +: 5]);
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            act_step <= STEP_SELECT;
            action   <= ACT_SETTLE;
            act_tag  <= 5'd0;
        end else begin
            case (act_step)
                STEP_SELECT: begin
                    action   <= pick;
                    act_tag  <= pick_tag;
                    act_step <= STEP_READ;
                end
                STEP_READ:   act_step <= STEP_DECODE;
                STEP_DECODE: act_step <= STEP_MERGE;
                STEP_MERGE:  act_step <= STEP_SETTLE;
                STEP_SETTLE: act_step <= STEP_APPLY;
                default:     act_step <= STEP_SELECT;
            endcase
        end
    end

    wire act_apply_enter = applying && (action == ACT_ENTER);
    wire expire_applied  = applying && (action == ACT_EXPIRE);

    // A write past its data limit waits here for its action. Another one
    // found meanwhile is taken on the next walk.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            expire_pending <= 1'b0;
            expire_tag     <= 5'd0;
        end else begin
            if (expire_applied)
                expire_pending <= 1'b0;
            if (host_over && over_write && !expire_pending) begin
                expire_pending <= 1'b1;
                expire_tag     <= over_tag;
            end
        end
    end

    always @* begin
        outcome_head_pop = applying && (action == ACT_OUTCOME);
        control_head_pop = (applying && (action == ACT_CONTROL)) || (control_head_valid && control_head_relay);
        result_head_pop  = applying && (action == ACT_RESULT);
        check_head_pop   = applying && (action == ACT_CHECKED);
        sent_head_pop    = applying && (action == ACT_SENT);
        data_head_pop    = applying && (action == ACT_DATA);
        lock_head_pop    = (applying && ((action == ACT_LOCKED) ||
                                         (action == ACT_DECIDE && scan_purpose == SCAN_RESPONSE))) ||
                           drain_taken;
    end

    // ------------------------------------------------------------------------
    // State of the acted-on entry
    // ------------------------------------------------------------------------
    reg  [39:0] old_state;
    reg  [3:0]  old_phase;
    reg         act_write;
    reg  [7:0]  act_mask;
    reg         act_gone;
    reg         act_lost;
    reg         act_ended;
    reg         act_late;
    reg  [31:0] act_bit;
    reg         check_owned;
    reg  [2:0]  act_index;
    reg         act_building;
    reg         act_issuing;
    reg         act_sending;
    reg         enter_abandon;
    reg         enter_lost;

    always @(posedge clk_core) begin
        if (reading) begin
            old_state   <= {sector_first[act_tag], sector_rest[act_tag]};
            old_phase   <= phase_at(act_tag);
            act_write   <= op_write[act_tag];
            act_mask    <= 8'hFF << (3'd7 - count_less[act_tag]);
            act_gone    <= abandoned[act_tag];
            act_lost    <= lost[act_tag];
            act_ended   <= media_ended[act_tag];
            act_late    <= credit_late[act_tag];
            act_bit     <= 32'd1 << act_tag;
            check_owned <= owned[check_head_slot];

            // work that another sequence still holds on the entry
            act_building <= build_busy && build_tag == act_tag;
            act_issuing  <= issue_state != ISSUE_IDLE && !issue_sweep && issue_tag == act_tag;
            act_sending  <= send_accepted && rs_tag == act_tag;
            case (action)
                ACT_ISSUED:  act_index <= issue_index;
                ACT_OUTCOME: act_index <= outcome_head_index;
                ACT_CONTROL: act_index <= control_head_index;
                ACT_RESULT:  act_index <= result_head_index;
                ACT_CHECKED: act_index <= owner_index[check_head_slot];
                ACT_SENT:    act_index <= sent_head_index;
                default:     act_index <= data_head_index;
            endcase
        end
    end

    // A link lost while an entering command is in flight marks it as the
    // loss would have marked it once entered.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            enter_abandon <= 1'b0;
            enter_lost    <= 1'b0;
        end else if (selecting) begin
            enter_abandon <= 1'b0;
            enter_lost    <= media_loss && (pick == ACT_ENTER);
        end else if (!applying) begin
            enter_abandon <= enter_abandon || host_link_lost;
            enter_lost    <= enter_lost || media_loss;
        end
    end


    // event of the action, as the bits and failure it sets
    wire [7:0] act_sel = bit_of(act_index);

    reg        set_a;
    reg        set_b;
    reg        set_c;
    reg        set_d;
    reg        note;
    reg  [3:0] note_status;
    reg        link_fail;
    reg  [3:0] new_phase;
    reg        free_all;
    reg        free_one;
    reg  [4:0] free_slot;
    reg        free_pair;
    reg  [2:0] free_index;
    reg        lookup_now;
    reg        check_request;
    reg        stored_now;
    reg        unexpected;
    reg  [3:0] link_status;
    reg  [7:0] expire_bits;
    reg  [2:0] expire_index;
    reg        stamp_host;
    reg        stamp_media;
    reg        credit_now;
    reg        count_read;
    integer    e;

    reg        intent_clear;
    reg        intent_a;
    reg        intent_b;
    reg        intent_c;
    reg        intent_d;
    reg        intent_note;
    reg  [3:0] intent_status;
    reg        intent_link;
    reg  [3:0] intent_phase;
    reg        intent_free_all;
    reg        intent_ended;
    reg  [3:0] intent_link_status;
    reg  [7:0] intent_expire;
    reg  [2:0] intent_index;
    reg        intent_stamp_host;
    reg        intent_stamp_media;
    reg        intent_credit;
    reg        intent_count_read;

    reg  [7:0]  event_a;
    reg  [7:0]  event_b;
    reg  [7:0]  event_c;
    reg  [7:0]  event_d;
    reg         event_fail;
    reg  [2:0]  event_index;
    reg  [3:0]  event_status;
    reg  [3:0]  event_phase;
    reg         event_free_all;
    reg         event_ended;
    reg         event_all_a;
    reg         event_all_b;
    reg         event_all_d;
    reg         event_a_open;
    reg         event_b_open;
    reg         event_b_unacked;
    reg         event_c_unacked;

    // settled result
    reg  [7:0]  settle_a;
    reg  [7:0]  settle_b;
    reg  [7:0]  settle_c;
    reg  [7:0]  settle_d;
    reg         settle_fail;
    reg  [2:0]  settle_index;
    reg  [3:0]  settle_status;
    reg  [3:0]  settle_phase;
    reg         settle_free_all;
    reg         settle_ended;

    reg  [7:0]  done_a;
    reg  [7:0]  done_b;
    reg  [7:0]  done_c;
    reg  [7:0]  done_d;
    reg         done_fail;
    reg  [2:0]  done_index;
    reg  [3:0]  done_status;
    reg  [3:0]  done_phase;
    reg         done_free_all;
    reg         done_free_one;
    reg  [4:0]  done_free_slot;
    reg         done_free_pair;
    reg  [2:0]  done_free_index;
    reg         done_ended;
    reg         done_issue;
    reg         done_lookup;
    reg         done_check;
    reg         done_stored;
    reg         done_unexpected;
    reg         done_data_wait;
    reg         done_media_wait;

    function [3:0] lane_status;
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

    wire [7:0] old_a      = old_state[39:32];
    wire [7:0] old_b      = old_state[31:24];
    wire [7:0] old_c      = old_state[23:16];
    wire [7:0] old_d      = old_state[15:8];
    wire       old_fail   = old_state[7];
    wire [2:0] old_index  = old_state[6:4];
    wire [3:0] old_status = old_state[3:0];

    always @* begin
        set_a         = 1'b0;
        set_b         = 1'b0;
        set_c         = 1'b0;
        set_d         = 1'b0;
        note          = 1'b0;
        note_status   = ST_OK;
        link_fail     = 1'b0;
        new_phase     = old_phase;
        free_all      = 1'b0;
        free_one      = 1'b0;
        free_slot     = outcome_head_slot;
        free_pair     = 1'b0;
        free_index    = sent_head_index;
        lookup_now    = 1'b0;
        check_request = 1'b0;
        stored_now    = 1'b0;
        unexpected    = 1'b0;
        link_status   = ST_LINK_LOST;
        expire_bits   = 8'd0;
        stamp_host    = !act_write && old_phase != PH_SEND;
        stamp_media   = 1'b0;
        credit_now    = 1'b0;
        count_read    = 1'b0;

        case (action)
            ACT_ENTER: begin
                new_phase  = PH_LOOKING;
                lookup_now = 1'b1;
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
                set_b = 1'b1;
                if (issue_fail != ST_OK) begin
                    set_c       = 1'b1;
                    set_d       = 1'b1;
                    free_one    = 1'b1;
                    free_slot   = issue_slot;
                    note        = 1'b1;
                    note_status = issue_fail;
                end
            end

            ACT_OUTCOME: begin
                free_one = 1'b1;
                if (act_write && old_phase == PH_ACTIVE && (old_b & ~old_c & act_sel) != 8'd0) begin
                    set_c       = 1'b1;
                    stamp_media = 1'b1;
                    if (outcome_head_kind == 2'd2) begin
                        set_d = 1'b1;
                    end else if (outcome_head_kind == 2'd1) begin
                        note        = 1'b1;
                        note_status = lane_status(outcome_head_code);
                    end
                end
            end

            // A message for a lost command was taken before the loss, so it
            // is dropped without counting it as a protocol error. The lost
            // bit of a tag stays set until the tag enters again.
            ACT_CONTROL: begin
                if (!control_head_ack) begin
                    if (old_phase == PH_READY && !act_write)
                        new_phase = PH_RESERVE;
                    else
                        unexpected = !act_lost;
                end else if (act_write && old_phase == PH_ACTIVE &&
                             (old_c & ~old_d & act_sel & act_mask) != 8'd0) begin
                    set_d = 1'b1;
                    if (control_head_status != 2'd0) begin
                        note        = 1'b1;
                        note_status = ST_MEDIA_ERROR;
                    end else begin
                        stored_now = 1'b1;
                    end
                end else begin
                    unexpected = !act_lost;
                end
            end

            ACT_RESULT: begin
                if (!act_write && old_phase == PH_ACTIVE && (old_a & act_sel) == 8'd0) begin
                    set_a = 1'b1;
                    if ({1'b0, result_head_status} == ST_OK && !act_lost) begin
                        check_request = 1'b1;
                    end else begin
                        set_b = 1'b1;
                        if ({1'b0, result_head_status} != ST_OK) begin
                            note        = 1'b1;
                            note_status = {1'b0, result_head_status};
                        end
                    end
                end
            end

            ACT_CHECKED: begin
                if (!act_write && old_phase == PH_ACTIVE && check_owned) begin
                    set_b = 1'b1;
                    if (check_head_error) begin
                        note        = 1'b1;
                        note_status = ST_MEDIA_ERROR;
                    end
                end
            end

            // Index 1 of a dropped send is a read whose credit did not come
            // before its first block, and index 2 one whose credit stopped
            // after it. The second keeps its slots and goes on sending.
            ACT_SENT: begin
                count_read = sent_head_dropped && sent_head_last && !act_late &&
                             (sent_head_index == 3'd1 || sent_head_index == 3'd2);
                if (sent_head_dropped && sent_head_last && sent_head_index == 3'd2) begin
                    credit_now = 1'b1;
                end else if (sent_head_dropped) begin
                    free_all  = 1'b1;
                    new_phase = act_gone ? PH_FREE : PH_COMPLETE;
                    link_fail = !act_gone;
                    if (sent_head_index == 3'd1 && !act_lost)
                        link_status = ST_TIMEOUT;
                end else begin
                    free_pair = 1'b1;
                    set_c     = 1'b1;
                    if (sent_head_last)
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
                if (act_write)
                    stamp_host = old_phase == build_phase && old_phase == PH_GRANT;
                stamp_media = old_phase == build_phase && old_phase == PH_REQUEST;
                if (old_phase == build_phase)
                case (old_phase)
                    PH_REQUEST:  new_phase = PH_READY;
                    PH_GRANT:    new_phase = PH_ACTIVE;
                    PH_COMPLETE: new_phase = PH_FREE;
                    default:     ;
                endcase
            end

            // The dropped sent event of an abandoned read can free the
            // entry first, so the send changes only a read still in SEND.
            ACT_SEND: begin
                if (old_phase == PH_SEND)
                    new_phase = PH_SENDING;
            end

            // data for a tag without an open grant is ignored
            ACT_DATA: set_a = act_write && old_phase == PH_ACTIVE;

            // Sectors without data at the limit are marked received, issued,
            // framed and ended at once, so they are never issued and the
            // command completes after the WRITE_ACKs of the others.
            ACT_EXPIRE: begin
                if (act_write && old_phase == PH_ACTIVE && !act_gone && (old_a & act_mask) != act_mask) begin
                    expire_bits = act_mask & ~old_a;
                    note        = 1'b1;
                    note_status = ST_TIMEOUT;
                end
            end

            default: ;
        endcase
    end

    // lowest sector index without data
    always @* begin
        expire_index = 3'd0;
        for (e = 0; e < 8; e = e + 1)
            if (expire_bits[e])
                expire_index = 3'd7 - e[2:0];
    end

    always @(posedge clk_core) begin
        if (decoding) begin
            intent_link_status <= link_status;
            intent_expire      <= expire_bits;
            intent_index       <= (action == ACT_EXPIRE) ? expire_index : act_index;
            intent_stamp_host  <= stamp_host;
            intent_stamp_media <= stamp_media;
            intent_credit      <= credit_now;
            intent_count_read  <= count_read;
            intent_clear    <= (action == ACT_ENTER);
            intent_a        <= set_a;
            intent_b        <= set_b;
            intent_c        <= set_c;
            intent_d        <= set_d;
            intent_note     <= note;
            intent_status   <= note_status;
            intent_link     <= link_fail;
            intent_phase    <= new_phase;
            intent_free_all <= free_all;
            intent_ended    <= (action != ACT_ENTER) && act_ended;

            done_free_one   <= free_one;
            done_free_slot  <= free_slot;
            done_free_pair  <= free_pair;
            done_free_index <= free_index;
            done_lookup     <= lookup_now;
            done_check      <= check_request;
            done_stored     <= stored_now;
            done_unexpected <= unexpected;
        end
    end

    // the event applied to the sector bits, keeping the lowest failure, and
    // the tests of the settle step taken on the new bits
    wire [7:0] merge_a = intent_clear ? 8'd0 : old_a | (intent_a ? act_sel : 8'd0) | intent_expire;
    wire [7:0] merge_b = intent_clear ? 8'd0 : old_b | (intent_b ? act_sel : 8'd0) | intent_expire;
    wire [7:0] merge_c = intent_clear ? 8'd0 : old_c | (intent_c ? act_sel : 8'd0) | intent_expire;
    wire [7:0] merge_d = intent_clear ? 8'd0 : old_d | (intent_d ? act_sel : 8'd0) | intent_expire;

    always @(posedge clk_core) begin
        if (merging) begin
            event_a         <= merge_a;
            event_b         <= merge_b;
            event_c         <= merge_c;
            event_d         <= merge_d;
            event_all_a     <= (merge_a & act_mask) == act_mask;
            event_all_b     <= (merge_b & act_mask) == act_mask;
            event_all_d     <= (merge_d & act_mask) == act_mask;
            event_a_open    <= (merge_a & ~merge_b) != 8'd0;
            event_b_open    <= (merge_b & ~merge_c) != 8'd0;
            event_b_unacked <= (merge_b & ~merge_d & act_mask) != 8'd0;
            event_c_unacked <= (merge_c & ~merge_d & act_mask) != 8'd0;
            event_phase     <= intent_phase;
            event_free_all  <= intent_free_all;
            event_ended     <= intent_ended;
            if (intent_clear) begin
                event_fail   <= 1'b0;
                event_index  <= 3'd0;
                event_status <= ST_OK;
            end else if (intent_link) begin
                event_fail   <= 1'b1;
                event_index  <= 3'd0;
                event_status <= intent_link_status;
            end else if (intent_note && (!old_fail || intent_index < old_index)) begin
                event_fail   <= 1'b1;
                event_index  <= intent_index;
                event_status <= intent_status;
            end else begin
                event_fail   <= old_fail;
                event_index  <= old_index;
                event_status <= old_status;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Settle: completion, lost and abandoned commands
    // ------------------------------------------------------------------------
    always @* begin
        settle_a        = event_a;
        settle_b        = event_b;
        settle_c        = event_c;
        settle_d        = event_d;
        settle_fail     = event_fail;
        settle_index    = event_index;
        settle_status   = event_status;
        settle_phase    = event_phase;
        settle_free_all = event_free_all;
        settle_ended    = event_ended;

        if (action != ACT_ENTER && settle_phase != PH_FREE) begin
            if (act_write) begin
                case (settle_phase)
                    PH_LOCKED, PH_OVERLAP, PH_RESERVE: begin
                        if (act_gone)
                            settle_phase = PH_FREE;
                        else if (act_lost)
                            settle_phase = PH_COMPLETE;
                    end
                    // A lost write whose WRITE_GRANT is being built goes on to
                    // ACTIVE and completes once its data has arrived.
                    PH_GRANT: begin
                        if (act_gone || (act_lost && !act_building)) begin
                            settle_free_all = 1'b1;
                            settle_phase    = act_gone ? PH_FREE : PH_COMPLETE;
                        end
                    end
                    // A sector that the issue sequence holds keeps its slot
                    // until its issue action, so its frame outcome frees it.
                    PH_ACTIVE: begin
                        if (act_lost) begin
                            if ((act_gone || event_all_a) && !event_b_open && !act_issuing) begin
                                settle_free_all = 1'b1;
                                settle_phase    = act_gone ? PH_FREE : PH_COMPLETE;
                            end
                        end else if (act_gone) begin
                            if (!event_b_unacked && !act_issuing) begin
                                settle_free_all = 1'b1;
                                settle_phase    = PH_FREE;
                            end
                        end else if (event_all_d) begin
                            settle_phase = PH_COMPLETE;
                        end
                        if (event_all_d)
                            settle_ended = 1'b1;
                    end
                    default: ;
                endcase
            end else begin
                case (settle_phase)
                    PH_LOCKED, PH_OVERLAP: begin
                        if (act_gone)
                            settle_phase = PH_FREE;
                        else if (act_lost)
                            settle_phase = PH_COMPLETE;
                    end
                    // An abandoned read whose READ_REQ is being built stays
                    // until the message action, because the bridge will
                    // answer it with READ_READY.
                    PH_REQUEST: begin
                        if (act_gone && (act_lost || !act_building))
                            settle_phase = PH_FREE;
                        else if (act_lost)
                            settle_phase = PH_COMPLETE;
                    end
                    PH_READY, PH_RESERVE: begin
                        if (act_lost)
                            settle_phase = act_gone ? PH_FREE : PH_COMPLETE;
                    end
                    PH_GRANT: begin
                        if (act_lost) begin
                            settle_free_all = 1'b1;
                            settle_phase    = act_gone ? PH_FREE : PH_COMPLETE;
                        end
                    end
                    PH_ACTIVE: begin
                        if (event_all_a)
                            settle_ended = 1'b1;
                        if (act_lost) begin
                            if (rx_drained && !event_a_open) begin
                                settle_free_all = 1'b1;
                                settle_phase    = act_gone ? PH_FREE : PH_COMPLETE;
                            end
                        end else if (event_all_b) begin
                            if (settle_fail || act_gone) begin
                                settle_free_all = 1'b1;
                                settle_phase    = act_gone ? PH_FREE : PH_COMPLETE;
                            end else begin
                                settle_phase = PH_SEND;
                            end
                        end
                    end
                    PH_SEND: begin
                        if (act_gone && !act_sending) begin
                            settle_free_all = 1'b1;
                            settle_phase    = PH_FREE;
                        end
                    end
                    default: ;
                endcase
            end

            // a lost command completes with LINK_LOST, whatever failed before
            if (act_lost && !act_gone && settle_phase == PH_COMPLETE && old_phase != PH_COMPLETE &&
                !(old_phase == PH_SENDING)) begin
                settle_fail   = 1'b1;
                settle_index  = 3'd0;
                settle_status = ST_LINK_LOST;
            end
        end

        if (settle_phase == PH_COMPLETE && act_gone)
            settle_phase = PH_FREE;
    end

    always @(posedge clk_core) begin
        if (settling) begin
            done_a        <= settle_a;
            done_b        <= settle_b;
            done_c        <= settle_c;
            done_d        <= settle_d;
            done_fail     <= settle_fail;
            done_index    <= settle_index;
            done_status   <= settle_status;
            done_phase    <= settle_phase;
            done_free_all <= settle_free_all;
            done_ended    <= settle_ended;
            done_issue    <= act_write && settle_phase == PH_ACTIVE && !act_gone && !act_lost && event_a_open;

            // A lost command no longer times out at the bridge, because its
            // session has closed.
            done_data_wait  <= act_write ? settle_phase == PH_ACTIVE && !act_gone && !event_all_a :
                                           settle_phase == PH_SEND;
            done_media_wait <= !act_lost && (act_write ? settle_phase == PH_ACTIVE && event_c_unacked :
                                                         settle_phase == PH_READY);
        end
    end

    // ------------------------------------------------------------------------
    // Apply the action
    // ------------------------------------------------------------------------
    wire [CLASSES-1:0] new_classes = classes_of(done_phase);

    // The background scan looks up its entry a cycle ahead in the same way
    // as the issue sequence, from the next state of the two classes.
    wire [31:0] overlap_next     = applying ? (in_class[CL_OVERLAP] & ~act_bit) |
                                              (new_classes[CL_OVERLAP] ? act_bit : 32'd0) : in_class[CL_OVERLAP];
    wire [31:0] locked_next      = applying ? (in_class[CL_LOCKED] & ~act_bit) |
                                              (new_classes[CL_LOCKED] ? act_bit : 32'd0) : in_class[CL_LOCKED];
    wire [31:0] background_after = {background_point[30:0], background_point[31]};
    reg         here_background;
    reg         here_overlap;
    reg         after_background;
    reg         after_overlap;
    reg         background_moved;

    assign background_hit     = background_moved ? after_background : here_background;
    assign background_overlap = background_moved ? after_overlap : here_overlap;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            here_background  <= 1'b0;
            here_overlap     <= 1'b0;
            after_background <= 1'b0;
            after_overlap    <= 1'b0;
            background_moved <= 1'b0;
        end else begin
            here_background  <= |((overlap_next | locked_next) & background_point);
            here_overlap     <= |(overlap_next & background_point);
            after_background <= |((overlap_next | locked_next) & background_after);
            after_overlap    <= |(overlap_next & background_after);
            background_moved <= background_step;
        end
    end

    // next state of the issue and abandon vectors
    wire [31:0] pending_next   = applying ? (issue_pending & ~act_bit) | (done_issue ? act_bit : 32'd0) :
                                            issue_pending;
    wire [31:0] abandoned_next = host_link_lost  ? abandoned | live | (act_apply_enter ? act_bit : 32'd0) :
                                 act_apply_enter ? (abandoned & ~act_bit) | (enter_abandon ? act_bit : 32'd0) :
                                                   abandoned;

    always @(posedge clk_core) begin
        if (applying) begin
            phase_store[act_tag]  <= done_phase;
            sector_first[act_tag] <= done_a;
            sector_rest[act_tag]  <= {done_b, done_c, done_d, done_fail, done_index, done_status};
            open_bits[act_tag]    <= (action == ACT_ENTER) ? 8'hFF << (3'd7 - new_count[2:0]) : act_mask & ~done_a;
            if (intent_stamp_host)
                host_stamp[act_tag] <= host_now;
            if (intent_stamp_media)
                media_stamp[act_tag] <= media_now;
        end

        // The flags are cleared with the volume registers after reset,
        // because a random flag of a free entry could restart the session.
        if (volume_clearing)
            wait_flags[clear_volume[4:0]] <= 3'd0;
        else if (applying)
            wait_flags[act_tag] <= {done_data_wait, done_media_wait, act_write};
        if (act_apply_enter) begin
            op_write[act_tag]     <= new_write;
            count_less[act_tag]   <= new_count[2:0];
            entry_volume[act_tag] <= new_volume[5:0];
            entry_first[act_tag]  <= new_lba;
            entry_last[act_tag]   <= new_last;
            entry_stamp[act_tag]  <= stamp;
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            for (m = 0; m < CLASSES; m = m + 1)
                in_class[m] <= 32'd0;
            abandoned          <= 32'd0;
            lost               <= 32'd0;
            write_entries      <= 32'd0;
            media_ended        <= 32'd0;
            issue_pending      <= 32'd0;
            settle_next        <= 5'd0;
            vf_req_valid       <= 1'b0;
            vf_req_slot        <= 5'd0;
            host_writes_stored <= 1'b0;
            media_error        <= 1'b0;
            count_write_timeout <= 1'b0;
        end else begin
            vf_req_valid       <= 1'b0;
            host_writes_stored <= 1'b0;
            media_error        <= 1'b0;
            count_write_timeout <= expire_applied && (intent_expire != 8'd0);

            if (applying) begin
                if (action == ACT_SETTLE)
                    settle_next <= settle_next + 5'd1;

                for (m = 0; m < CLASSES; m = m + 1)
                    in_class[m] <= (in_class[m] & ~act_bit) | (new_classes[m] ? act_bit : 32'd0);
                media_ended   <= (media_ended & ~act_bit) | (done_ended ? act_bit : 32'd0);
                issue_pending <= pending_next;

                if (done_check) begin
                    vf_req_valid <= 1'b1;
                    vf_req_slot  <= result_head_slot;
                end
                host_writes_stored <= done_stored;
                media_error        <= done_unexpected;
            end

            if (act_apply_enter)
                write_entries <= (write_entries & ~act_bit) | (new_write ? act_bit : 32'd0);

            // link losses mark every command in the table
            abandoned <= abandoned_next;
            if (act_apply_enter)
                lost <= (lost & ~act_bit) | (enter_lost ? act_bit : 32'd0);
            if (media_loss)
                lost <= lost | live | (act_apply_enter ? act_bit : 32'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Reads past the host read limit
    // ------------------------------------------------------------------------
    // A read whose credit stopped after its first block, or whose send has
    // not been taken within the limit, no longer holds the session closed.
    // The second case covers reads queued behind a stalled send, which the
    // host transport does not time. Each read is counted once.
    wire        send_over   = host_over && !over_write;
    wire [31:0] late_clear  = act_apply_enter ? act_bit : 32'd0;
    wire [31:0] late_set    = (applying && intent_credit ? act_bit : 32'd0) |
                              (send_over ? 32'd1 << over_tag : 32'd0);
    wire        sent_count  = applying && action == ACT_SENT && intent_count_read;
    wire        walk_count  = send_over && !credit_late[over_tag];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            credit_late        <= 32'd0;
            count_read_timeout <= 2'd0;
        end else begin
            credit_late        <= (credit_late & ~late_clear) | late_set;
            count_read_timeout <= {1'b0, sent_count} + {1'b0, walk_count};
        end
    end

    // The session stays closed while a lost command is in the table, so the
    // issue sequence never stamps a lost write's sector with the new epoch
    // and a late WRITE_DATA frame cannot meet a new command with its tag.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            lost_remain <= 1'b0;
        else
            lost_remain <= media_loss || enter_lost || (lost & live & ~credit_late) != 32'd0;
    end

    // ========================================================================
    // Entry sequence
    // ========================================================================
    reg [3:0] entry_status;

    wire enter_in_flight = !selecting && (action == ACT_ENTER);

    always @* begin
        entry_next = entry_state;
        case (entry_state)
            ENTRY_IDLE: begin
                if (entry_take)
                    entry_next = ENTRY_READ;
            end
            ENTRY_READ: begin
                if (read_grant[RD_CMD])
                    entry_next = ENTRY_CHECK;
            end
            ENTRY_CHECK: begin
                if (read_done[RD_CMD])
                    entry_next = new_invalid ? ENTRY_REJECT : !session_open ? ENTRY_HOLD : ENTRY_ENTER;
            end
            // A command that arrives while the media session is closed
            // waits for the next session rather than failing, because
            // the media link is usually only retraining.
            ENTRY_HOLD: begin
                if (host_link_lost)
                    entry_next = ENTRY_IDLE;
                else if (session_open)
                    entry_next = ENTRY_ENTER;
            end
            ENTRY_ENTER: begin
                if (act_apply_enter || (host_link_lost && !enter_in_flight))
                    entry_next = ENTRY_IDLE;
            end
            default: begin
                if (!immediate_valid || host_link_lost)
                    entry_next = ENTRY_IDLE;
            end
        endcase
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            entry_state   <= ENTRY_IDLE;
            cmd_ready     <= 1'b0;
            new_write     <= 1'b0;
            new_tag       <= 8'd0;
            new_count     <= 8'd0;
            new_lba       <= 32'd0;
            new_volume    <= 16'd0;
            new_end       <= 33'd0;
            new_last      <= 32'd0;
            new_malformed <= 1'b0;
            entry_status  <= ST_OK;
            stamp         <= 32'd0;
        end else begin
            entry_state <= entry_next;
            cmd_ready   <= (entry_next == ENTRY_IDLE) && !any_abandoned && !host_link_lost && !volume_clearing;

            if (entry_take) begin
                new_write  <= cmd_write;
                new_tag    <= cmd_tag;
                new_count  <= cmd_count;
                new_lba    <= cmd_lba;
                new_volume <= cmd_volume;
            end
            new_end       <= {1'b0, new_lba} + {30'd0, new_count[2:0]} + 33'd1;
            new_last      <= new_lba + {29'd0, new_count[2:0]};
            new_malformed <= (new_tag[7:5] != 3'd0) || (new_count[7:3] != 5'd0) || (new_volume[15:6] != 10'd0);

            if (entry_state == ENTRY_CHECK && entry_next == ENTRY_REJECT)
                entry_status <= ST_INVALID;
            if (act_apply_enter)
                stamp <= stamp + 32'd1;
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
            if (act_apply_enter) begin
                lk_valid        <= 1'b1;
                lk_tag          <= new_tag[4:0];
                lk_volume       <= new_volume[5:0];
                lk_stripe_first <= new_lba[31:3];
                lk_stripe_last  <= new_last[31:3];
            end else if (applying && action == ACT_DECIDE && done_lookup) begin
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
    wire response_waits = lock_head_valid && !lock_head_insert && !lock_head_locked;
    wire insert_waits   = lock_head_valid && lock_head_insert;
    wire scan_idle      = !scan_busy && !scan_done;
    assign background_step = scan_idle && !insert_waits && !response_waits;

    wire scan_consumed  = (applying && action == ACT_DECIDE) || drain_taken;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            scan_busy       <= 1'b0;
            scan_walk       <= 1'b0;
            scan_done       <= 1'b0;
            scan_purpose    <= SCAN_RESPONSE;
            scan_subject    <= 5'd0;
            scan_index      <= 5'd0;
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
            background_point <= 32'd1;
            peer_valid      <= 1'b0;
            peer_subject    <= 1'b0;
            peer_final      <= 1'b0;
            compare_valid   <= 1'b0;
            compare_final   <= 1'b0;
        end else begin
            peer_valid    <= scan_walk;
            peer_subject  <= !scan_loaded;
            peer_final    <= scan_loaded && (scan_index == 5'd31);
            compare_valid <= peer_valid && !peer_subject;
            compare_final <= peer_valid && peer_final;

            if (scan_consumed)
                scan_done <= 1'b0;

            if (scan_idle) begin
                found_conflict <= 1'b0;
                found_waiter   <= 1'b0;
                found_drain    <= 32'd0;
                scan_index     <= 5'd0;
                if (insert_waits) begin
                    scan_busy      <= 1'b1;
                    scan_walk      <= 1'b1;
                    scan_purpose   <= SCAN_DRAIN;
                    scan_loaded    <= 1'b1;
                    subject_volume <= lock_head_volume;
                    subject_stripe <= lock_head_stripe;
                    subject_lock   <= lock_head_lock;
                    scan_subject   <= 5'd0;
                end else if (response_waits) begin
                    scan_busy    <= 1'b1;
                    scan_walk    <= 1'b1;
                    scan_purpose <= SCAN_RESPONSE;
                    scan_loaded  <= 1'b0;
                    scan_subject <= lock_head_tag;
                end else begin
                    background_next  <= background_next + 5'd1;
                    background_point <= {background_point[30:0], background_point[31]};
                    if (background_hit) begin
                        scan_busy    <= 1'b1;
                        scan_walk    <= 1'b1;
                        scan_purpose <= background_overlap ? SCAN_OVERLAP : SCAN_RELOOK;
                        scan_loaded  <= 1'b0;
                        scan_subject <= background_next;
                    end
                end
            end else if (scan_busy) begin
                if (scan_walk) begin
                    if (!scan_loaded) begin
                        scan_loaded <= 1'b1;
                    end else begin
                        scan_index <= scan_index + 5'd1;
                        if (scan_index == 5'd31)
                            scan_walk <= 1'b0;
                    end
                end

                if (peer_valid && peer_subject) begin
                    subject_write  <= peer_write;
                    subject_volume <= peer_volume;
                    subject_first  <= peer_first;
                    subject_last   <= peer_last;
                    subject_stamp  <= peer_stamp;
                end

                if (compare_valid) begin
                    if (peer_conflict)
                        found_conflict <= 1'b1;
                    if (peer_waiter)
                        found_waiter <= 1'b1;
                    found_drain <= (found_drain | (peer_member ? (32'd1 << compare_tag) : 32'd0)) & ~dropped;
                    if (compare_final) begin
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
    always @(posedge clk_core) begin
        candidate_tag   <= find_index;
        candidate_stamp <= entry_stamp[find_index];
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            find_state      <= FIND_IDLE;
            find_index      <= 5'd0;
            find_have       <= 1'b0;
            find_best       <= 5'd0;
            find_stamp      <= 32'd0;
            candidate_valid <= 1'b0;
            best_ready      <= 1'b0;
            best_less       <= 3'd0;
            free_count      <= 5'd0;
            for (t = 0; t < 4; t = t + 1) begin
                free_group[t]  <= 3'd0;
                read_group[t]  <= 3'd0;
                write_group[t] <= 3'd0;
            end
            read_backlog    <= 5'd0;
            write_backlog   <= 5'd0;
            read_room       <= 8'd0;
            write_room      <= 8'd0;
            best_write      <= 1'b0;
            alloc_write     <= 1'b0;
            alloc_busy      <= 1'b0;
            alloc_tag       <= 5'd0;
            alloc_index     <= 3'd0;
            alloc_last      <= 3'd0;
            reserved_valid  <= 1'b0;
        end else begin
            for (t = 0; t < 4; t = t + 1)
                free_group[t] <= {2'd0, vacant[6*t]} + {2'd0, vacant[6*t+1]} + {2'd0, vacant[6*t+2]} +
                                 {2'd0, vacant[6*t+3]} + {2'd0, vacant[6*t+4]} + {2'd0, vacant[6*t+5]};
            free_count      <= {2'd0, free_group[0]} + {2'd0, free_group[1]} + {2'd0, free_group[2]} +
                               {2'd0, free_group[3]};
            for (t = 0; t < 4; t = t + 1) begin
                read_group[t]  <= {2'd0, read_waiting[6*t]} + {2'd0, read_waiting[6*t+1]} +
                                  {2'd0, read_waiting[6*t+2]} + {2'd0, read_waiting[6*t+3]} +
                                  {2'd0, read_waiting[6*t+4]} + {2'd0, read_waiting[6*t+5]};
                write_group[t] <= {2'd0, write_waiting[6*t]} + {2'd0, write_waiting[6*t+1]} +
                                  {2'd0, write_waiting[6*t+2]} + {2'd0, write_waiting[6*t+3]} +
                                  {2'd0, write_waiting[6*t+4]} + {2'd0, write_waiting[6*t+5]};
            end
            read_backlog    <= {2'd0, read_group[0]} + {2'd0, read_group[1]} + {2'd0, read_group[2]} +
                               {2'd0, read_group[3]};
            write_backlog   <= {2'd0, write_group[0]} + {2'd0, write_group[1]} + {2'd0, write_group[2]} +
                               {2'd0, write_group[3]};
            for (t = 0; t < 8; t = t + 1) begin
                read_room[t]  <= {1'b0, read_backlog} + t[5:0] < READ_AHEAD;
                write_room[t] <= {1'b0, write_backlog} + t[5:0] < WRITE_AHEAD;
            end
            candidate_valid <= (find_state == FIND_WALK) && in_reserve[find_index] && !lost[find_index] &&
                               (write_entries[find_index] ? write_room[count_less[find_index]] :
                                                            read_room[count_less[find_index]]);

            if (applying && action == ACT_RESERVED)
                reserved_valid <= 1'b0;

            if (candidate_valid && (!find_have || find_gap[31])) begin
                find_have  <= 1'b1;
                find_best  <= candidate_tag;
                find_stamp <= candidate_stamp;
            end

            case (find_state)
                FIND_IDLE: begin
                    if (!alloc_busy && !reserved_valid) begin
                        find_state <= FIND_WALK;
                        find_index <= 5'd0;
                        find_have  <= 1'b0;
                    end
                end
                FIND_WALK: begin
                    find_index <= find_index + 5'd1;
                    if (find_index == 5'd31)
                        find_state <= FIND_TAIL;
                end
                FIND_TAIL: find_state <= FIND_CHECK;
                FIND_CHECK: begin
                    best_ready <= find_have && in_reserve[find_best];
                    best_less  <= count_less[find_best];
                    best_write <= write_entries[find_best];
                    find_state <= FIND_DECIDE;
                end
                default: begin
                    find_state <= FIND_IDLE;
                    if (best_ready && free_count > {2'd0, best_less}) begin
                        alloc_busy  <= 1'b1;
                        alloc_tag   <= find_best;
                        alloc_write <= best_write;
                        alloc_index <= 3'd0;
                        alloc_last  <= best_less;
                    end
                end
            endcase

            if (alloc_busy) begin
                alloc_index <= alloc_index + 3'd1;
                if (alloc_index == alloc_last) begin
                    alloc_busy     <= 1'b0;
                    reserved_valid <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lending of the sweep pool
    // ------------------------------------------------------------------------
    // Lending shuts once either sweep context runs. A sweep takes its
    // first slot only after the drain set of one of its locks has been
    // reported empty, and no drain set is reported empty before every lent
    // slot is back. The pool test is registered, which is safe because no
    // slot is lent while lend_open stays low.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lend_open     <= 1'b0;
            pool_returned <= 1'b0;
        end else begin
            pool_returned <= !lend_open && !(|(owned[POOL_SLOTS-1:HOST_SLOTS] | held[POOL_SLOTS-1:HOST_SLOTS]));
            if (find_state == FIND_IDLE && !alloc_busy && !reserved_valid)
                lend_open <= !(|sweep_running);
        end
    end

    // ------------------------------------------------------------------------
    // Slots of a write past its data limit
    // ------------------------------------------------------------------------
    // The scheduler does not see which WRITE_DATA header the host transport
    // took, so every slot that a query has found since the last stored frame
    // counts as written. A slot freed at the limit stays held while so
    // marked, until a later frame is stored or the host link drops, because
    // class 1 frames arrive one after another. Answers already on their way
    // at the limit are waited for two cycles.
    reg [POOL_SLOTS-1:0] queried;
    reg [1:0]            expire_recent;

    wire frame_boundary = (wd_done_valid && wd_done_ready) || host_link_lost;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            queried       <= {POOL_SLOTS{1'b0}};
            expire_recent <= 2'd0;
        end else begin
            expire_recent <= {expire_recent[0], expire_applied};
            for (p = 0; p < POOL_SLOTS; p = p + 1)
                queried[p] <= (queried[p] && !frame_boundary) || (wd_query_ok && wd_matched[p]);
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            owned     <= {POOL_SLOTS{1'b0}};
            held      <= {POOL_SLOTS{1'b0}};
            read_slot <= {POOL_SLOTS{1'b0}};
            decrypted <= {POOL_SLOTS{1'b0}};
            for (p = 0; p < POOL_SLOTS; p = p + 1) begin
                owner_tag[p]   <= 5'd0;
                owner_index[p] <= 3'd0;
            end
        end else begin
            for (p = 0; p < POOL_SLOTS; p = p + 1) begin
                if (applying && owned[p] && owner_tag[p] == act_tag &&
                    (done_free_all || (done_free_pair && owner_index[p] == done_free_index)))
                    owned[p] <= 1'b0;
                if (applying && done_free_one && done_free_slot == p[4:0])
                    owned[p] <= 1'b0;
                if (held[p] && !queried[p] && expire_recent == 2'd0)
                    held[p] <= 1'b0;
                if (expire_applied && owned[p] && owner_tag[p] == act_tag && intent_expire[3'd7 - owner_index[p]]) begin
                    owned[p] <= 1'b0;
                    held[p]  <= 1'b1;
                end
                if (applying && action == ACT_RESULT && result_head_slot == p[4:0])
                    decrypted[p] <= 1'b1;
            end
            for (p = 0; p < POOL_SLOTS; p = p + 1) begin
                if (alloc_busy && first_free[p]) begin
                    owned[p]       <= 1'b1;
                    owner_tag[p]   <= alloc_tag;
                    owner_index[p] <= alloc_index;
                    read_slot[p]   <= !alloc_write;
                    decrypted[p]   <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Encrypt issue sequence
    // ========================================================================
    // The key store answers the slot on gq_slot one cycle after it was
    // registered, so a key lookup waits two cycles for its answer.
    wire       issue_ready_now = session_open && !feed_full && wj_ready;
    wire [5:0] issue_found     = find_slot(issue_tag, issue_index);
    wire       job_taken       = enc_job_valid && enc_job_ready;
    // The entry at the issue pointer is looked up a cycle ahead, from the
    // next state of the vectors, at both the pointer and the entry after
    // it. The decision then starts from flops, which it must, because the
    // vectors sit beside the action sequence and the issue sequence far
    // from it.
    reg        here_pending;
    reg        here_abandoned;
    reg        after_pending;
    reg        after_abandoned;
    reg        issue_moved;
    reg        host_waiting;
    wire       issue_step;

    wire [31:0] point_after    = {issue_point[30:0], issue_point[31]};
    wire        next_pending   = issue_moved ? after_pending : here_pending;
    wire        next_abandoned = issue_moved ? after_abandoned : here_abandoned;
    // The sweep waits while any host entry has a sector to issue, until
    // HOST_ISSUES host sectors have gone since its last one, and the pointer
    // moves on to that entry meanwhile. host_waiting lags the vectors by a
    // cycle, which costs at most one cycle of the choice and keeps the
    // action apply off its path.
    wire        sweep_choice   = se_valid && (!host_waiting || host_run >= HOST_ISSUES);

    // The pointer is the one-hot form of issue_next, so the acted-on entry
    // lies under it exactly when the tags match. The vectors are reduced
    // from flops and the late action terms join after the reduce.
    wire [4:0]  next_after     = issue_next + 5'd1;
    wire        act_here       = (act_tag == issue_next);
    wire        act_after      = (act_tag == next_after);
    wire        entered_here   = act_apply_enter && act_here;
    wire        entered_after  = act_apply_enter && act_after;
    wire        pending_here   = |(issue_pending & issue_point);
    wire        pending_after  = |(issue_pending & point_after);
    wire        gone_here      = |(abandoned & issue_point);
    wire        gone_after     = |(abandoned & point_after);
    wire        live_here      = |(live & issue_point);
    wire        live_after     = |(live & point_after);

    assign issue_step = (issue_state == ISSUE_IDLE) && issue_ready_now && !se_ready && !sweep_choice &&
                        !(next_pending && !next_abandoned) ||
                        (issue_state == ISSUE_DONE) && applying && (action == ACT_ISSUED);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            here_pending    <= 1'b0;
            here_abandoned  <= 1'b0;
            after_pending   <= 1'b0;
            after_abandoned <= 1'b0;
            issue_moved     <= 1'b0;
            host_waiting    <= 1'b0;
        end else begin
            here_pending    <= (applying && act_here) ? done_issue : pending_here;
            after_pending   <= (applying && act_after) ? done_issue : pending_after;
            if (host_link_lost) begin
                here_abandoned  <= gone_here || live_here || entered_here;
                after_abandoned <= gone_after || live_after || entered_after;
            end else begin
                here_abandoned  <= entered_here ? enter_abandon : gone_here;
                after_abandoned <= entered_after ? enter_abandon : gone_after;
            end
            issue_moved     <= issue_step;
            host_waiting    <= |(issue_pending & ~abandoned);
        end
    end
    wire [7:0] chosen_key      = issue_below ? issue_new : issue_old;
    wire       issue_ask       = (issue_state == ISSUE_KEY) && (issue_gq == 2'd0) && !kc_take;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            gq_slot <= 7'd0;
        else
            gq_slot <= kc_take ? kc_slot : issue_key;
    end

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
            issue_point        <= 32'd1;
            issue_gq           <= 2'd0;
            issue_below        <= 1'b0;
            issue_old          <= 8'd0;
            issue_new          <= 8'd0;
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
            issue_gq   <= {issue_gq[0], issue_ask};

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
                        end else if (next_pending && !next_abandoned) begin
                            issue_sweep <= 1'b0;
                            issue_tag   <= issue_next;
                            issue_state <= ISSUE_FIRST;
                            if (se_valid && host_run != 2'd3)
                                host_run <= host_run + 2'd1;
                        end else begin
                            issue_next  <= issue_next + 5'd1;
                            issue_point <= point_after;
                        end
                    end
                end
                ISSUE_FIRST: begin
                    issue_index  <= issue_first;
                    issue_volume <= entry_volume[issue_tag];
                    issue_state  <= ISSUE_VOLUME;
                end
                ISSUE_VOLUME: begin
                    if (read_grant[RD_ISSUE]) begin
                        issue_slot  <= issue_found[4:0];
                        issue_lba   <= entry_first[issue_tag] + {29'd0, issue_index};
                        issue_state <= ISSUE_CHOOSE;
                    end
                end
                ISSUE_CHOOSE: begin
                    if (read_done[RD_ISSUE]) begin
                        issue_below <= (issue_lba < read_mark);
                        issue_old   <= read_old;
                        issue_new   <= read_new;
                        issue_state <= ISSUE_PICK;
                    end
                end
                ISSUE_PICK: begin
                    issue_key <= chosen_key[6:0];
                    if (!chosen_key[7]) begin
                        issue_fail  <= ST_KEY_ERROR;
                        issue_state <= ISSUE_DONE;
                    end else begin
                        issue_state <= ISSUE_KEY;
                    end
                end
                ISSUE_KEY: begin
                    if (issue_gq[1]) begin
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
                    if (applying && action == ACT_ISSUED) begin
                        issue_state <= ISSUE_IDLE;
                        issue_fail  <= ST_OK;
                        issue_next  <= issue_next + 5'd1;
                        issue_point <= point_after;
                    end
                end
            endcase
        end
    end

    // write job notice, one cycle after the lane took the job
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            wj_valid      <= 1'b0;
            wj_id         <= 8'd0;
            wj_index      <= 3'd0;
            wj_volume     <= 6'd0;
            wj_lba        <= 32'd0;
            wj_key_slot   <= 7'd0;
            wj_generation <= 16'd0;
            wj_epoch      <= 16'd0;
            wj_slot       <= 5'd0;
        end else begin
            wj_valid <= job_taken;
            if (job_taken) begin
                wj_id         <= issue_sweep ? {6'b010000, issue_stripe} : {3'd0, issue_tag};
                wj_index      <= issue_index;
                wj_volume     <= issue_volume;
                wj_lba        <= issue_lba;
                wj_key_slot   <= issue_key;
                wj_generation <= enc_job_generation;
                wj_epoch      <= session_epoch;
                wj_slot       <= issue_slot;
            end
        end
    end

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

    reg          feed_busy;
    reg  [4:0]   feed_slot;
    reg  [7:0]   feed_word;
    reg  [2:0]   feed_in_flight;
    reg  [2:0]   feed_pipe;
    wire [128:0] skid_head;
    wire         skid_empty;
    wire [2:0]   skid_count;

    // A word is requested only when the skid FIFO has room for it and for
    // every word already requested, counting the one taken this cycle.
    wire       feed_take = ra_req_valid && ra_req_ready;
    wire [3:0] feed_load = {1'b0, skid_count} + {1'b0, feed_in_flight} + {3'd0, feed_take};
    wire       feed_room = (feed_load < 4'd4);
    wire       enc_load  = !skid_empty && (!enc_in_valid || enc_in_ready);

    assign feed_pop = !feed_busy && !feed_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(129), .ADDR_BITS(2)) u_skid (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (ra_rsp_valid && feed_pipe[2]),
        .push_data ({ra_rsp_error, ra_rsp_data}),
        .full      (),
        .pop       (enc_load),
        .head      (skid_head),
        .empty     (skid_empty),
        .count     (skid_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            feed_busy      <= 1'b0;
            feed_slot      <= 5'd0;
            feed_word      <= 8'd0;
            feed_in_flight <= 3'd0;
            feed_pipe      <= 3'd0;
            ra_req_valid   <= 1'b0;
            ra_req_slot    <= 5'd0;
            ra_req_index   <= 8'd0;
            enc_in_valid   <= 1'b0;
            enc_in_data    <= 128'd0;
            enc_in_error   <= 1'b0;
        end else begin
            feed_pipe      <= {feed_pipe[1:0], feed_take};
            feed_in_flight <= feed_in_flight + {2'd0, feed_take} - {2'd0, feed_pipe[2]};

            if (feed_pop) begin
                feed_busy <= 1'b1;
                feed_slot <= feed_head;
                feed_word <= 8'd0;
            end

            if (!ra_req_valid || feed_take) begin
                if (feed_busy && feed_room) begin
                    ra_req_valid <= 1'b1;
                    ra_req_slot  <= feed_slot;
                    ra_req_index <= feed_word;
                    feed_word    <= feed_word + 8'd1;
                    if (feed_word == 8'd255)
                        feed_busy <= 1'b0;
                end else begin
                    ra_req_valid <= 1'b0;
                end
            end

            if (enc_load) begin
                enc_in_valid <= 1'b1;
                enc_in_data  <= skid_head[127:0];
                enc_in_error <= skid_head[128];
            end else if (enc_in_ready) begin
                enc_in_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Messages
    // ========================================================================
    wire [4:0]  build_pick  = build_next;
    wire [6:0]  build_state = sector_rest[build_tag][6:0];
    wire [31:0] build_lba   = entry_first[build_tag];
    wire [5:0]  build_vol   = entry_volume[build_tag];
    wire [7:0]  build_id    = {3'd0, build_tag};
    wire [7:0]  build_less  = {5'd0, count_less[build_tag]};
    wire        build_write = op_write[build_tag];
    wire [3:0]  pick_phase  = phase_at(build_pick);
    wire        pick_grant  = (pick_phase == PH_GRANT);
    reg         build_loaded;

    // An abandoned read still gets its READ_GRANT, because the bridge holds
    // the read until it is granted and the entry leaves only after its data.
    // A lost write gets no WRITE_GRANT that has not been started, because
    // the settle step completes it at once.
    wire build_skip = abandoned[build_pick] ? !(pick_grant && !write_entries[build_pick]) :
                      lost[build_pick] && pick_grant && write_entries[build_pick];
    reg         mmsg_from_build;
    reg         hmsg_held;
    reg         mmsg_held;
    reg         hmsg_notice;

    // The read limit goes to the host transport as a message of its own,
    // which the transport takes and never sends. A notice cut by a host
    // link loss is sent again.
    wire notice_load = !hmsg_valid && !(immediate_valid && !hmsg_held) && limit_notice && !hmsg_held;
    wire notice_drop = hmsg_valid && hmsg_notice && !hmsg_ready && host_link_lost;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            limit_notice <= 1'b1;
        end else begin
            if (notice_load)
                limit_notice <= 1'b0;
            if (notice_drop || read_limit_written)
                limit_notice <= 1'b1;
        end
    end

    wire host_kind = (build_phase == PH_COMPLETE) || (build_phase == PH_GRANT && build_write);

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
            mmsg_from_build   <= 1'b0;
            hmsg_held         <= 1'b0;
            hmsg_notice       <= 1'b0;
            mmsg_held         <= 1'b0;
            mmsg_valid        <= 1'b0;
            mmsg_data         <= 96'd0;
            session_sent      <= 1'b0;
            immediate_valid   <= 1'b0;
            immediate_message <= 96'd0;
        end else begin
            session_sent <= 1'b0;

            // A built message is held until its action has been applied, so
            // a partner's answer always finds the entry in its next phase. A
            // held host message of an abandoned command is dropped.
            if (applying && action == ACT_MESSAGE) begin
                message_done <= 1'b0;
                build_busy   <= 1'b0;
                hmsg_held    <= 1'b0;
                mmsg_held    <= 1'b0;
                if (hmsg_held)
                    hmsg_valid <= !abandoned[act_tag] && !host_link_lost;
                if (mmsg_held)
                    mmsg_valid <= 1'b1;
            end

            if (reject_now) begin
                immediate_valid   <= 1'b1;
                immediate_message <= {8'h12, new_tag, 8'd0, 4'd0, entry_status, new_lba, new_volume, 16'd0};
            end

            // search one entry per cycle
            if (!build_busy) begin
                build_next <= build_next + 5'd1;
                if (needs_message[build_pick] && !build_skip) begin
                    build_busy   <= 1'b1;
                    build_tag    <= build_pick;
                    build_phase  <= pick_phase;
                    build_loaded <= 1'b0;
                end
            end

            // host messages: immediate completions first
            if (hmsg_valid) begin
                if (hmsg_ready || host_link_lost)
                    hmsg_valid <= 1'b0;
            end else if (immediate_valid && !hmsg_held) begin
                hmsg_valid      <= 1'b1;
                hmsg_notice     <= 1'b0;
                hmsg_data       <= immediate_message;
                immediate_valid <= 1'b0;
            end else if (notice_load) begin
                hmsg_valid  <= 1'b1;
                hmsg_notice <= 1'b1;
                hmsg_data   <= {8'h7E, 24'd0, 16'd0, host_read_limit, 32'd0};
            end else if (build_busy && !build_loaded && !message_done && host_kind) begin
                build_loaded    <= 1'b1;
                hmsg_held       <= 1'b1;
                hmsg_notice     <= 1'b0;
                message_done    <= 1'b1;
                if (build_phase == PH_GRANT)
                    hmsg_data <= {8'h11, build_id, build_less, 8'd0, build_lba, 10'd0, build_vol, 16'd0};
                else
                    hmsg_data <= {8'h12, build_id, 5'd0, build_state[6:4], 4'd0, build_state[3:0],
                                  build_lba, 10'd0, build_vol, 16'd0};
            end

            // media messages: the session first
            if (mmsg_valid) begin
                if (mmsg_ready) begin
                    mmsg_valid <= 1'b0;
                    if (!mmsg_from_build)
                        session_sent <= 1'b1;
                end
            end else if (session_state == SESSION_SEND && !session_sent && !mmsg_held) begin
                mmsg_valid      <= 1'b1;
                mmsg_from_build <= 1'b0;
                mmsg_data       <= {8'h31, 24'd0, 32'd0, 16'd0, session_epoch};
            end else if (build_busy && !build_loaded && !message_done && !host_kind) begin
                build_loaded    <= 1'b1;
                mmsg_held       <= 1'b1;
                message_done    <= 1'b1;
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
    // The search tests one entry a cycle and loads the hit a cycle later.
    // A host link loss in either cycle cancels the hit.
    reg  [4:0]  send_next;
    reg         send_hit;
    reg  [4:0]  send_hit_tag;

    wire [31:0] send_wanted = needs_send & ~abandoned;
    wire        searching  = !rs_valid && !send_accepted;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            rs_valid      <= 1'b0;
            rs_tag        <= 5'd0;
            rs_count      <= 3'd0;
            rs_lba        <= 32'd0;
            rs_volume     <= 6'd0;
            send_next     <= 5'd0;
            send_hit      <= 1'b0;
            send_hit_tag  <= 5'd0;
            send_accepted <= 1'b0;
        end else begin
            send_hit     <= searching && send_wanted[send_next] && !host_link_lost;
            send_hit_tag <= send_next;
            if (searching)
                send_next <= send_next + 5'd1;

            if (applying && action == ACT_SEND)
                send_accepted <= 1'b0;
            if (rs_valid) begin
                if (rs_ready) begin
                    rs_valid      <= 1'b0;
                    send_accepted <= 1'b1;
                end else if (host_link_lost) begin
                    rs_valid <= 1'b0;
                end
            end else if (searching && send_hit && !host_link_lost) begin
                rs_valid  <= 1'b1;
                rs_tag    <= send_hit_tag;
                rs_count  <= count_less[send_hit_tag];
                rs_lba    <= entry_first[send_hit_tag];
                rs_volume <= entry_volume[send_hit_tag];
            end
        end
    end

    // ========================================================================
    // Key slots bound to volumes and to sectors in the lanes
    // ========================================================================
    // A slot is bound while a volume register names it or a sector uses it.
    // The names of each slot are counted in LUT RAM, and a named flag per
    // slot is kept beside the count for the key store's query. A register
    // write that renames a key field adds the new name a cycle after the
    // write and drops the old one a cycle later, so a count never sees two
    // updates in one cycle while register writes are two or more cycles
    // apart, as the register bus's acknowledge makes them.
    reg  [7:0] name_count_even [0:63];
    reg  [7:0] name_count_odd  [0:63];
    reg        named_even      [0:63];
    reg        named_odd       [0:63];
    reg        key_use_valid   [0:23];
    reg  [6:0] key_use_slot    [0:23];

    reg        name_drop;
    reg  [6:0] name_drop_slot;
    reg        count_up;
    reg  [6:0] count_slot;
    reg        update_stale;
    reg        clear_count_stale;
    reg  [63:0] count_stale;
    wire [5:0] count_address;
    wire       count_even;
    wire       count_odd;

    // Renames, one count update a cycle. A write of the name a field
    // already holds adds it and drops it again, and the slot stays named.
    // A stale volume names no slot. The stale flag of the pair of counts
    // that the next update reads is registered with its slot, less a write
    // to that pair in the same cycle.
    wire       renaming    = ctl_to_field && (ctl_field[3] || ctl_field[2]);
    wire       name_add    = renaming && ctl_wdata[31];
    wire [7:0] name_before = ctl_field[3] ? named_old[8*volume_select[5:4] +: 8] : named_new[8*volume_select[5:4] +: 8];

    // The next pair is chosen by name_drop, a flop, rather than by the
    // rename decision behind the sweep lock compare. A drop comes only in
    // the cycle after a rename, and register writes are two or more cycles
    // apart, so no rename meets it. The flag is read only with an update.
    wire       clear_count = clear_step && clear_count_stale;
    wire [5:0] pair_next   = name_drop ? name_drop_slot[6:1] : ctl_wdata[6:1];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            name_drop      <= 1'b0;
            name_drop_slot <= 7'd0;
            count_update   <= 1'b0;
            count_up       <= 1'b0;
            count_slot     <= 7'd0;
            update_stale   <= 1'b0;
        end else begin
            name_drop      <= renaming && name_before[7] && !select_stale;
            name_drop_slot <= name_before[6:0];
            count_update   <= name_add || name_drop;
            if (name_add) begin
                count_up   <= 1'b1;
                count_slot <= ctl_wdata[6:0];
            end else begin
                count_up   <= 1'b0;
                count_slot <= name_drop_slot;
            end
            update_stale <= count_stale[pair_next] && !(count_update && count_slot[6:1] == pair_next) &&
                            !(clear_count && clear_volume == pair_next);
        end
    end

    // Each half has its own adder, so the count read feeds the adder
    // without a select. The counts are cleared with the volume registers,
    // and in the same way a pair of counts not yet cleared reads as zero
    // and is written whole by its first update.
    wire [7:0] step_value    = {{7{!count_up}}, 1'b1};
    wire [7:0] even_now      = update_stale ? 8'd0 : name_count_even[count_slot[6:1]];
    wire [7:0] odd_now       = update_stale ? 8'd0 : name_count_odd[count_slot[6:1]];
    wire [7:0] even_next     = even_now + step_value;
    wire [7:0] odd_next      = odd_now + step_value;
    assign     count_address = count_update ? count_slot[6:1] : clear_volume;
    wire       even_update   = count_update && !count_slot[0];
    wire       odd_update    = count_update && count_slot[0];
    assign     count_even    = clear_count || even_update || count_update && update_stale;
    assign     count_odd     = clear_count || odd_update || count_update && update_stale;

    always @(posedge clk_core) begin
        if (count_even) begin
            name_count_even[count_address] <= even_update ? even_next : 8'd0;
            named_even[count_address]      <= even_update && (count_up || even_now != 8'd1);
        end
        if (count_odd) begin
            name_count_odd[count_address] <= odd_update ? odd_next : 8'd0;
            named_odd[count_address]      <= odd_update && (count_up || odd_now != 8'd1);
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            count_stale <= {64{1'b1}};
        else if (count_even || count_odd)
            count_stale[count_address] <= 1'b0;
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            clear_count_stale <= 1'b1;
        else
            clear_count_stale <= clear_step ? count_stale[clear_after] :
                                              clear_count_stale && !(count_update && count_slot[6:1] == clear_volume);
    end

    // key in use per staging slot
    wire use_clear_write = hf_valid && hf_ready || sf_valid && sf_ready;
    wire use_clear_read  = hr_valid && hr_ready || sr_valid && sr_ready;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            for (q = 0; q < 24; q = q + 1) begin
                key_use_valid[q] <= 1'b0;
                key_use_slot[q]  <= 7'd0;
            end
        end else begin
            if (use_clear_write)
                key_use_valid[wf_slot] <= 1'b0;
            if (use_clear_read)
                key_use_valid[rr_slot] <= 1'b0;
            if (kc_take) begin
                key_use_valid[kc_stage_slot] <= 1'b1;
                key_use_slot[kc_stage_slot]  <= kc_slot;
            end
            if (job_taken) begin
                key_use_valid[issue_slot] <= 1'b1;
                key_use_slot[issue_slot]  <= issue_key;
            end
        end
    end

    // Query of the key store. The issue sequence holds its key from the key
    // lookup until the lane takes the job, because an expansion accepted
    // after the lookup would change the key under the job.
    wire       issue_holds = (issue_state == ISSUE_KEY) || (issue_state == ISSUE_JOB);
    wire       query_named = bq_slot[0] ? named_odd[bq_slot[6:1]] : named_even[bq_slot[6:1]];
    reg        query_used;
    integer    u;

    always @* begin
        query_used = issue_holds && (issue_key == bq_slot);
        for (u = 0; u < 24; u = u + 1)
            query_used = query_used || key_use_valid[u] && (key_use_slot[u] == bq_slot);
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            bq_bound <= 1'b0;
        else
            bq_bound <= query_named && !count_stale[bq_slot[6:1]] || query_used;
    end

    // ========================================================================
    // Volume read requests
    // ========================================================================
    assign read_request[RD_KC]    = kc_take;
    assign read_request[RD_CTL]   = ctl_read_pending && !read_flight[RD_CTL] && !read_done[RD_CTL];
    assign read_request[RD_ISSUE] = (issue_state == ISSUE_VOLUME);
    assign read_request[RD_CMD]   = (entry_state == ENTRY_READ);
    assign read_request[RD_SWEEP] = sv_valid && !sv_ready && !volume_clearing;

    wire unused = &{1'b0, host_link_up, vf_req_ready, rr_kind, issue_state_word[23:0], issue_found[5], held_volume,
                    rs_found[5], wf_id[7:5], rr_id[7:5], ctl_id[7:5]};

endmodule

// ============================================================================
// scheduler_skid : two-entry skid buffer with a registered ready
// ============================================================================
module scheduler_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_pop,
    output reg  [WIDTH-1:0] out_data
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire push = in_valid && in_ready;
    wire pop  = out_pop && out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready    <= 1'b0;
            out_valid   <= 1'b0;
            out_data    <= {WIDTH{1'b0}};
            spare_valid <= 1'b0;
            spare_data  <= {WIDTH{1'b0}};
        end else begin
            if (pop) begin
                if (spare_valid) begin
                    out_data <= spare_data;
                    if (push)
                        spare_data <= in_data;
                    else
                        spare_valid <= 1'b0;
                end else if (push) begin
                    out_data <= in_data;
                end else begin
                    out_valid <= 1'b0;
                end
            end else if (push) begin
                if (out_valid) begin
                    spare_valid <= 1'b1;
                    spare_data  <= in_data;
                end else begin
                    out_valid <= 1'b1;
                    out_data  <= in_data;
                end
            end

            // ready one cycle ahead: low once the spare entry fills
            in_ready <= !(spare_valid ? !(pop && !push) : (push && out_valid && !pop));
        end
    end

endmodule
