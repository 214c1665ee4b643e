// ============================================================================
// gcm_nonce.v : slot write counters, limits and their registers
// ============================================================================

module gcm_nonce #(
    parameter SLOT_BITS = 7
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 take,
    input  wire [SLOT_BITS-1:0] take_slot,
    output reg                  take_done,
    output reg                  take_ok,
    output reg  [63:0]          take_counter,

    input  wire                 creg_valid,
    input  wire                 creg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]           creg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]          creg_wdata,
    output wire                 creg_ack,
    output reg  [31:0]          creg_rdata
);

    localparam SLOTS = 1 << SLOT_BITS;

    localparam [3:0] REG_SLOT          = 4'd0;
    localparam [3:0] REG_COUNTER_HIGH  = 4'd1;
    localparam [3:0] REG_COUNTER_LOW   = 4'd2;
    localparam [3:0] REG_LIMIT_HIGH    = 4'd3;
    localparam [3:0] REG_LIMIT_LOW     = 4'd4;
    localparam [3:0] REG_SLOT_STATUS   = 4'd5;

    localparam [2:0] IDLE        = 3'd0;
    localparam [2:0] SLOT_READ   = 3'd1;
    localparam [2:0] JOB_LOAD    = 3'd2;
    localparam [2:0] JOB_DECIDE  = 3'd3;
    localparam [2:0] REG_WRITE   = 3'd4;
    localparam [2:0] SLOT_LOAD   = 3'd5;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    // Both kinds wait here and are served in arrival order, a job first when
    // both arrive in the same cycle, so a load applies to the jobs after it.
    // A window access that waits behind a job is served in the job's decide
    // cycle, so it is acknowledged at most two cycles later than alone.

    reg                 job_pending;
    reg [SLOT_BITS-1:0] job_slot;
    reg                 reg_pending;
    reg                 reg_older;
    reg                 reg_write;
    reg [3:0]           reg_index;
    reg                 reg_mapped;
    reg [31:0]          reg_wdata;
    reg [2:0]           state;

    wire idle      = (state == IDLE);
    wire deciding  = (state == JOB_DECIDE);
    wire serve_reg = reg_pending && ((idle && (reg_older || !job_pending)) || deciding);
    wire serve_job = idle && job_pending && !serve_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            job_pending <= 1'b0;
            reg_pending <= 1'b0;
            reg_older   <= 1'b0;
        end else begin
            if (take)
                job_pending <= 1'b1;
            else if (serve_job)
                job_pending <= 1'b0;

            if (creg_valid) begin
                reg_pending <= 1'b1;
                reg_older   <= !job_pending && !take;
            end else if (serve_reg) begin
                reg_pending <= 1'b0;
            end else if (serve_job) begin
                reg_older <= 1'b1;
            end
        end
        if (take)
            job_slot <= take_slot;
        if (creg_valid) begin
            reg_write  <= creg_write;
            reg_index  <= creg_addr[5:2];
            reg_mapped <= (creg_addr[7:6] == 2'd0) && (creg_addr[5:2] <= REG_SLOT_STATUS);
            reg_wdata  <= creg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------
    // The valid flags are flip-flops so that a reset clears every slot at
    // once; a limit that was never written reads as zero.

    (* ram_style = "block" *)
    reg [63:0]          counter_table [0:SLOTS-1];
    (* ram_style = "block" *)
    reg [63:0]          limit_table [0:SLOTS-1];
    reg [SLOTS-1:0]     counter_valid;
    reg [SLOTS-1:0]     limit_valid;
    reg [63:0]          counter_read;
    reg [63:0]          limit_read;

    reg [SLOT_BITS-1:0] slot_select;
    reg [31:0]          counter_high;
    reg [31:0]          limit_high;
    reg [63:0]          current;
    reg [63:0]          limit;
    reg                 current_valid;

    wire [SLOT_BITS-1:0] read_slot    = (state == SLOT_READ) ? slot_select : job_slot;
    wire                 increment    = deciding && current_valid && (current < limit);
    wire [63:0]          next_counter = current + 64'd1;

    // Table loads take a cycle of their own, so the write ports are driven
    // from registers and never from the request choice.
    wire load_counter = (state == REG_WRITE) && (reg_index == REG_COUNTER_LOW);
    wire load_limit   = (state == REG_WRITE) && (reg_index == REG_LIMIT_LOW);

    always @(posedge clk) begin
        counter_read <= counter_table[read_slot];
        limit_read   <= limit_table[read_slot];
    end

    always @(posedge clk) begin
        if (load_counter)
            counter_table[slot_select] <= {counter_high, reg_wdata};
        else if (increment)
            counter_table[job_slot] <= current + 64'd1;
        if (load_limit)
            limit_table[slot_select] <= {limit_high, reg_wdata};
    end

    // ------------------------------------------------------------------------
    // Valid flags of the selected slots
    // ------------------------------------------------------------------------
    // A 128-way select is too deep for one cycle, so groups of eight flags
    // are registered first. Every flag is read at least two cycles after its
    // slot number and its last change, so the group registers are current.

    localparam LOW_BITS = (SLOT_BITS > 3) ? 3 : SLOT_BITS;
    localparam GROUP    = 1 << LOW_BITS;

    reg [GROUP-1:0] select_counter_group;
    reg [GROUP-1:0] select_limit_group;
    reg [GROUP-1:0] job_counter_group;
    reg [GROUP-1:0] job_limit_group;

    wire [SLOT_BITS-1:0] select_base = (slot_select >> LOW_BITS) << LOW_BITS;
    wire [SLOT_BITS-1:0] job_base    = (job_slot >> LOW_BITS) << LOW_BITS;

    always @(posedge clk) begin
        select_counter_group <= counter_valid[select_base +: GROUP];
        select_limit_group   <= limit_valid[select_base +: GROUP];
        job_counter_group    <= counter_valid[job_base +: GROUP];
        job_limit_group      <= limit_valid[job_base +: GROUP];
    end

    wire [LOW_BITS-1:0] select_low = slot_select[LOW_BITS-1:0];
    wire [LOW_BITS-1:0] job_low    = job_slot[LOW_BITS-1:0];

    wire select_counter_valid = select_counter_group[select_low];
    wire select_limit_valid   = select_limit_group[select_low];
    wire job_counter_valid    = job_counter_group[job_low];
    wire job_limit_valid      = job_limit_group[job_low];

    // ------------------------------------------------------------------------
    // Selected slot
    // ------------------------------------------------------------------------
    // The window reads a copy of the selected slot's entries, kept live by
    // every table write to that slot, so a read needs no table access. A job
    // that increments the selected slot in the cycle a read is served is
    // passed to the read directly.

    reg [63:0] window_counter;
    reg [63:0] window_limit;
    reg        window_counter_valid;
    reg        window_limit_valid;
    reg        job_selected;

    wire        bump         = increment && job_selected;
    wire [63:0] counter_live = bump ? next_counter : window_counter;

    always @(posedge clk) begin
        if (!rst_n) begin
            window_counter_valid <= 1'b0;
            window_limit_valid   <= 1'b0;
        end else if (state == SLOT_LOAD) begin
            window_counter_valid <= select_counter_valid;
            window_limit_valid   <= select_limit_valid;
        end else begin
            if (load_counter)
                window_counter_valid <= 1'b1;
            if (load_limit)
                window_limit_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (state == SLOT_LOAD) begin
            window_counter <= counter_read;
            window_limit   <= limit_read;
        end else begin
            if (bump)
                window_counter <= next_counter;
            if (load_counter)
                window_counter <= {counter_high, reg_wdata};
            if (load_limit)
                window_limit <= {limit_high, reg_wdata};
        end
        if (state == JOB_LOAD)
            job_selected <= (job_slot == slot_select);
    end

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (!reg_write && reg_mapped) begin
            case (reg_index)
                REG_SLOT:         read_value = {{(32-SLOT_BITS){1'b0}}, slot_select};
                REG_COUNTER_HIGH: read_value = window_counter_valid ? counter_live[63:32] : 32'd0;
                REG_COUNTER_LOW:  read_value = window_counter_valid ? counter_live[31:0] : 32'd0;
                REG_LIMIT_HIGH:   read_value = window_limit_valid ? window_limit[63:32] : 32'd0;
                REG_LIMIT_LOW:    read_value = window_limit_valid ? window_limit[31:0] : 32'd0;
                default:          read_value = {31'd0, window_counter_valid};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    // Every window access is acknowledged in the cycle after it is served.
    // A table load then takes one more cycle, and a slot change two more to
    // copy the new slot, before the next request is served.

    reg creg_ack_q;

    assign creg_ack = rst_n && creg_ack_q;

    wire       reg_load   = reg_write && reg_mapped && (reg_index == REG_COUNTER_LOW || reg_index == REG_LIMIT_LOW);
    wire       reg_select = reg_write && reg_mapped && (reg_index == REG_SLOT);
    wire [2:0] reg_next   = reg_load ? REG_WRITE : reg_select ? SLOT_READ : IDLE;

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            counter_valid <= {SLOTS{1'b0}};
            limit_valid   <= {SLOTS{1'b0}};
            slot_select   <= {SLOT_BITS{1'b0}};
            counter_high  <= 32'd0;
            limit_high    <= 32'd0;
            take_done     <= 1'b0;
            creg_ack_q    <= 1'b0;
        end else begin
            take_done  <= 1'b0;
            creg_ack_q <= 1'b0;

            if (serve_reg) begin
                creg_ack_q <= 1'b1;
                creg_rdata <= read_value;
                if (reg_write && reg_mapped) begin
                    case (reg_index)
                        REG_SLOT:         slot_select  <= reg_wdata[SLOT_BITS-1:0];
                        REG_COUNTER_HIGH: counter_high <= reg_wdata;
                        REG_LIMIT_HIGH:   limit_high   <= reg_wdata;
                        default: ;
                    endcase
                end
            end

            case (state)
                IDLE: begin
                    if (serve_reg)
                        state <= reg_next;
                    else if (serve_job)
                        state <= JOB_LOAD;
                end

                JOB_LOAD: begin
                    state <= JOB_DECIDE;
                end

                JOB_DECIDE: begin
                    take_done <= 1'b1;
                    state     <= serve_reg ? reg_next : IDLE;
                end

                REG_WRITE: begin
                    if (reg_index == REG_COUNTER_LOW)
                        counter_valid[slot_select] <= 1'b1;
                    else
                        limit_valid[slot_select] <= 1'b1;
                    state <= IDLE;
                end

                SLOT_READ: begin
                    state <= SLOT_LOAD;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // A job's table outputs are registered before the compare because the
    // block RAM outputs are slow.
    always @(posedge clk) begin
        if (state == JOB_LOAD) begin
            current       <= counter_read;
            limit         <= job_limit_valid ? limit_read : 64'd0;
            current_valid <= job_counter_valid;
        end
        if (state == JOB_DECIDE) begin
            take_ok      <= increment;
            take_counter <= current;
        end
    end

endmodule
