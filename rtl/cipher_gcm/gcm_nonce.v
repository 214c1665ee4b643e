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
    localparam [2:0] REG_READ    = 3'd1;
    localparam [2:0] JOB_LOAD    = 3'd2;
    localparam [2:0] JOB_DECIDE  = 3'd3;
    localparam [2:0] REG_WRITE   = 3'd4;
    localparam [2:0] REG_SELECT  = 3'd5;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    // Both kinds wait here and are served in arrival order, a job first when
    // both arrive in the same cycle, so a load applies to the jobs after it.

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
    wire serve_reg = idle && reg_pending && (reg_older || !job_pending);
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

    wire [SLOT_BITS-1:0] read_slot = serve_reg ? slot_select : job_slot;
    wire                 increment = (state == JOB_DECIDE) && current_valid && (current < limit);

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
    // Sequencer
    // ------------------------------------------------------------------------

    reg creg_ack_q;

    assign creg_ack = rst_n && creg_ack_q;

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

            case (state)
                IDLE: begin
                    if (serve_reg) begin
                        if (reg_write && reg_mapped) begin
                            case (reg_index)
                                REG_SLOT:         slot_select  <= reg_wdata[SLOT_BITS-1:0];
                                REG_COUNTER_HIGH: counter_high <= reg_wdata;
                                REG_LIMIT_HIGH:   limit_high   <= reg_wdata;
                                default: ;
                            endcase
                        end
                        if (reg_write && reg_mapped && (reg_index == REG_COUNTER_LOW || reg_index == REG_LIMIT_LOW)) begin
                            state <= REG_WRITE;
                        end else if (!reg_write && reg_mapped && (reg_index != REG_SLOT)) begin
                            state <= REG_READ;
                        end else begin
                            creg_ack_q <= 1'b1;
                            creg_rdata <= 32'd0;
                            if (!reg_write && reg_mapped)
                                creg_rdata <= {{(32-SLOT_BITS){1'b0}}, slot_select};
                        end
                    end else if (serve_job) begin
                        state <= JOB_LOAD;
                    end
                end

                REG_READ: begin
                    state <= REG_SELECT;
                end

                REG_SELECT: begin
                    creg_ack_q <= 1'b1;
                    case (reg_index)
                        REG_COUNTER_HIGH: creg_rdata <= current_valid ? current[63:32] : 32'd0;
                        REG_COUNTER_LOW:  creg_rdata <= current_valid ? current[31:0] : 32'd0;
                        REG_LIMIT_HIGH:   creg_rdata <= limit[63:32];
                        REG_LIMIT_LOW:    creg_rdata <= limit[31:0];
                        default:          creg_rdata <= {31'd0, current_valid};
                    endcase
                    state <= IDLE;
                end

                REG_WRITE: begin
                    creg_ack_q <= 1'b1;
                    creg_rdata <= 32'd0;
                    if (reg_index == REG_COUNTER_LOW)
                        counter_valid[slot_select] <= 1'b1;
                    else
                        limit_valid[slot_select] <= 1'b1;
                    state <= IDLE;
                end

                JOB_LOAD: begin
                    state <= JOB_DECIDE;
                end

                JOB_DECIDE: begin
                    take_done <= 1'b1;
                    state     <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The table outputs are registered before any select, for a window read
    // as for a job, because the block RAM outputs are slow.
    always @(posedge clk) begin
        if (state == JOB_LOAD) begin
            current       <= counter_read;
            limit         <= job_limit_valid ? limit_read : 64'd0;
            current_valid <= job_counter_valid;
        end
        if (state == REG_READ) begin
            current       <= counter_read;
            limit         <= select_limit_valid ? limit_read : 64'd0;
            current_valid <= select_counter_valid;
        end
        if (state == JOB_DECIDE) begin
            take_ok      <= increment;
            take_counter <= current;
        end
    end

endmodule
