// ============================================================================
// gcm_select_formal.sv : 128-slot select properties of gcm_nonce
// ============================================================================
// The top reads the unit through hierarchical references, because a port
// that takes a whole table stops read_slang from inferring its memory, and
// the solver then sees both tables as arrays.

module gcm_select_checker #(
    parameter SLOT_BITS = 7
) (
    input wire                 clk,
    input wire                 rst_n,
    input wire                 take,
    input wire [SLOT_BITS-1:0] take_slot,
    input wire                 take_done,
    input wire                 take_ok,
    input wire [63:0]          take_counter,
    input wire                 creg_valid,
    input wire                 creg_write,
    input wire [7:0]           creg_addr,
    input wire [31:0]          creg_wdata,
    input wire                 creg_ack,
    input wire [31:0]          creg_rdata,

    input wire [2:0]           state,
    input wire                 job_pending,
    input wire [SLOT_BITS-1:0] job_slot,
    input wire                 reg_pending,
    input wire                 reg_older,
    input wire                 reg_write,
    input wire [3:0]           reg_index,
    input wire                 reg_mapped,
    input wire [31:0]          reg_wdata,
    input wire [SLOT_BITS-1:0] slot_select,
    input wire [31:0]          counter_high,
    input wire [31:0]          limit_high,
    input wire [(1<<SLOT_BITS)-1:0] counter_valid,
    input wire [(1<<SLOT_BITS)-1:0] limit_valid,
    input wire [SLOT_BITS-1:0] watch,
    input wire [63:0]          counter_entry,
    input wire [63:0]          limit_entry,
    input wire [63:0]          counter_read,
    input wire [63:0]          limit_read,
    input wire [63:0]          current,
    input wire [63:0]          limit,
    input wire                 current_valid,
    input wire [7:0]           select_counter_group,
    input wire [7:0]           select_limit_group,
    input wire [7:0]           job_counter_group,
    input wire [7:0]           job_limit_group,
    input wire [63:0]          window_counter,
    input wire [63:0]          window_limit,
    input wire                 window_counter_valid,
    input wire                 window_limit_valid,
    input wire                 job_selected
);

    localparam GROUP = 8;

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // ------------------------------------------------------------------------
    // Watched slot
    // ------------------------------------------------------------------------
    // A free input held from the first cycle on stands for a free constant,
    // because read_slang takes neither $anyconst nor the attribute.

    reg [SLOT_BITS-1:0] watch_first;

    always @(posedge clk)
        watch_first <= watch;

    always @(*)
        if (started)
            assume (watch == watch_first);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------
    // The encrypt lane waits for each answer before its next job, and the
    // register bus waits for each acknowledgement. Neither sends in reset.

    reg                 job_open;
    reg [SLOT_BITS-1:0] env_slot;
    reg                 reg_open;
    reg                 env_write;
    reg [7:0]           env_addr;
    reg [31:0]          env_wdata;
    reg                 reg_before_job;

    always @(*) begin
        assume (started || !rst_n);
        assume (!take || (rst_n && !job_open));
        assume (!creg_valid || (rst_n && !reg_open));
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            job_open <= 1'b0;
            reg_open <= 1'b0;
        end else begin
            if (take) begin
                job_open <= 1'b1;
                env_slot <= take_slot;
            end else if (take_done) begin
                job_open <= 1'b0;
            end
            if (take)
                reg_before_job <= reg_open && !creg_ack;
            else if (creg_valid)
                reg_before_job <= 1'b0;
            if (creg_valid) begin
                reg_open  <= 1'b1;
                env_write <= creg_write;
                env_addr  <= creg_addr;
                env_wdata <= creg_wdata;
            end else if (creg_ack) begin
                reg_open <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference model of the watched slot
    // ------------------------------------------------------------------------

    reg                 ref_valid;
    reg                 ref_limit_valid;
    reg [63:0]          ref_counter;
    reg [63:0]          ref_limit;
    reg [SLOT_BITS-1:0] ref_select;
    reg [31:0]          ref_counter_high;
    reg [31:0]          ref_limit_high;

    wire        env_mapped = (env_addr[7:6] == 2'd0) && (env_addr[5:2] <= 4'd5);
    wire [3:0]  env_index  = env_addr[5:2];
    wire [63:0] job_limit  = ref_limit_valid ? ref_limit : 64'd0;
    wire        job_allow  = ref_valid && (ref_counter < job_limit);

    function automatic ack_of(input [3:0] index);
        ack_of = creg_ack && env_write && env_mapped && (env_index == index);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            ref_valid        <= 1'b0;
            ref_limit_valid  <= 1'b0;
            ref_select       <= {SLOT_BITS{1'b0}};
            ref_counter_high <= 32'd0;
            ref_limit_high   <= 32'd0;
        end else begin
            if (take_done && take_ok && env_slot == watch)
                ref_counter <= ref_counter + 64'd1;
            if (ack_of(4'd0))
                ref_select <= env_wdata[SLOT_BITS-1:0];
            if (ack_of(4'd1))
                ref_counter_high <= env_wdata;
            if (ack_of(4'd3))
                ref_limit_high <= env_wdata;
            if (ack_of(4'd2) && ref_select == watch) begin
                ref_counter <= {ref_counter_high, env_wdata};
                ref_valid   <= 1'b1;
            end
            if (ack_of(4'd4) && ref_select == watch) begin
                ref_limit       <= {ref_limit_high, env_wdata};
                ref_limit_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Answers for the watched slot
    // ------------------------------------------------------------------------

    // A read answered together with a job came after that job.
    wire [63:0] counter_seen = (take_done && take_ok && env_slot == watch) ? ref_counter + 64'd1 : ref_counter;

    reg [31:0] expected_read;

    always @(*) begin
        case (env_index)
            4'd1:    expected_read = ref_valid ? counter_seen[63:32] : 32'd0;
            4'd2:    expected_read = ref_valid ? counter_seen[31:0] : 32'd0;
            4'd3:    expected_read = ref_limit_valid ? ref_limit[63:32] : 32'd0;
            4'd4:    expected_read = ref_limit_valid ? ref_limit[31:0] : 32'd0;
            default: expected_read = {31'd0, ref_valid};
        endcase
    end

    always @(*) begin
        if (started && rst_n) begin
            if (take_done && env_slot == watch) begin
                assert (take_ok == job_allow);
                if (take_ok)
                    assert (take_counter == ref_counter);
            end
            if (creg_ack && !env_write && env_mapped && env_index != 4'd0 && ref_select == watch)
                assert (creg_rdata == expected_read);
        end
    end

    // ------------------------------------------------------------------------
    // Writes under other slots
    // ------------------------------------------------------------------------
    // A counter load, a limit load or an increment under another slot, and
    // any cycle without one, must leave the watched slot's entries and flags.

    wire load_counter = (state == 3'd4) && (reg_index == 4'd2);
    wire load_limit   = (state == 3'd4) && (reg_index == 4'd4);
    wire increment    = (state == 3'd3) && current_valid && (current < limit);

    reg        checked = 1'b0;
    reg        counter_written;
    reg        limit_written;
    reg [63:0] counter_before;
    reg [63:0] limit_before;
    reg        valid_before;
    reg        limit_valid_before;

    always @(posedge clk) begin
        checked            <= started && rst_n;
        counter_written    <= (load_counter && slot_select == watch) || (increment && job_slot == watch);
        limit_written      <= load_limit && slot_select == watch;
        counter_before     <= counter_entry;
        limit_before       <= limit_entry;
        valid_before       <= counter_valid[watch];
        limit_valid_before <= limit_valid[watch];
    end

    always @(*) begin
        if (checked && rst_n) begin
            if (!counter_written)
                assert (counter_entry == counter_before && counter_valid[watch] == valid_before);
            if (!limit_written)
                assert (limit_entry == limit_before && limit_valid[watch] == limit_valid_before);
        end
    end

    // ------------------------------------------------------------------------
    // Invariants for the induction
    // ------------------------------------------------------------------------

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] SLOT_READ  = 3'd1;
    localparam [2:0] JOB_LOAD   = 3'd2;
    localparam [2:0] JOB_DECIDE = 3'd3;
    localparam [2:0] REG_WRITE  = 3'd4;
    localparam [2:0] SLOT_LOAD  = 3'd5;

    wire [SLOT_BITS-1:0] select_base = (slot_select >> 3) << 3;
    wire [SLOT_BITS-1:0] job_base    = (job_slot >> 3) << 3;

    always @(*) begin
        if (started && rst_n) begin
            assert ((job_open && !take_done) == (job_pending || state == JOB_LOAD || state == JOB_DECIDE));
            assert ((reg_open && !creg_ack) == reg_pending);
            assert (state <= SLOT_LOAD);
            if (state == REG_WRITE)
                assert (creg_ack && env_write && env_mapped && (env_index == 4'd2 || env_index == 4'd4));
            if (state == SLOT_READ)
                assert (creg_ack && env_write && env_mapped && env_index == 4'd0);
            if (state == SLOT_LOAD)
                assert (!reg_open && !reg_pending);
            if (take_done)
                assert (!job_pending && (state == IDLE || creg_ack) &&
                        (state == IDLE || state == REG_WRITE || state == SLOT_READ));
            if (creg_ack)
                assert (!reg_pending && (state == IDLE || state == REG_WRITE || state == SLOT_READ));
            assert (!((state == JOB_LOAD || state == JOB_DECIDE) && job_pending));
            if (job_open)
                assert (job_slot == env_slot);
            if (reg_open)
                assert (reg_write == env_write && reg_index == env_index && reg_mapped == env_mapped &&
                        reg_wdata == env_wdata);
            if (reg_pending && job_pending)
                assert (reg_older == reg_before_job);

            assert (slot_select  == (ack_of(4'd0) ? env_wdata[SLOT_BITS-1:0] : ref_select));
            assert (counter_high == (ack_of(4'd1) ? env_wdata : ref_counter_high));
            assert (limit_high   == (ack_of(4'd3) ? env_wdata : ref_limit_high));

            // watched entries and flags against the model
            assert (counter_valid[watch] == ref_valid);
            assert (limit_valid[watch] == ref_limit_valid);
            if (counter_valid[watch])
                assert (counter_entry == ((take_done && take_ok && env_slot == watch) ? ref_counter + 64'd1 :
                                          ref_counter));
            if (limit_valid[watch])
                assert (limit_entry == ref_limit);

            // the group registers hold the group of the slot in service
            if (state == JOB_LOAD)
                assert (job_counter_group == counter_valid[job_base +: GROUP] &&
                        job_limit_group == limit_valid[job_base +: GROUP]);
            if (state == SLOT_LOAD)
                assert (select_counter_group == counter_valid[select_base +: GROUP] &&
                        select_limit_group == limit_valid[select_base +: GROUP]);

            // the pipeline of a request for the watched slot
            if (state == JOB_LOAD && job_slot == watch)
                assert (counter_read == counter_entry && limit_read == limit_entry);
            if (state == SLOT_LOAD && slot_select == watch)
                assert (counter_read == counter_entry && limit_read == limit_entry);
            if (state == JOB_DECIDE && job_slot == watch) begin
                assert (current_valid == counter_valid[watch]);
                if (current_valid)
                    assert (current == counter_entry);
                assert (limit == (limit_valid[watch] ? limit_entry : 64'd0));
            end
            if (state == JOB_DECIDE)
                assert (job_selected == (job_slot == slot_select));

            // the copy of the selected slot, when that is the watched one
            if (state != SLOT_READ && state != SLOT_LOAD && slot_select == watch) begin
                assert (window_counter_valid == counter_valid[watch]);
                assert (window_limit_valid == limit_valid[watch]);
                if (window_counter_valid)
                    assert (window_counter == counter_entry);
                if (window_limit_valid)
                    assert (window_limit == limit_entry);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------------

    always @(*) begin
        if (started && rst_n) begin
            cover (take_done && take_ok && env_slot == watch && watch[SLOT_BITS-1]);
            cover (creg_ack && !env_write && env_index == 4'd2 && ref_select == watch && ref_valid &&
                   watch[SLOT_BITS-1]);
        end
    end
endmodule

module gcm_select_formal #(
    parameter SLOT_BITS = 7
) (
    input wire                 clk,
    input wire                 rst_n,
    input wire                 take,
    input wire [SLOT_BITS-1:0] take_slot,
    input wire                 creg_valid,
    input wire                 creg_write,
    input wire [7:0]           creg_addr,
    input wire [31:0]          creg_wdata,
    input wire [SLOT_BITS-1:0] watch
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire        take_done;
    wire        take_ok;
    wire [63:0] take_counter;
    wire        creg_ack;
    wire [31:0] creg_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    gcm_nonce #(.SLOT_BITS(SLOT_BITS)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .take         (take),
        .take_slot    (take_slot),
        .take_done    (take_done),
        .take_ok      (take_ok),
        .take_counter (take_counter),
        .creg_valid   (creg_valid),
        .creg_write   (creg_write),
        .creg_addr    (creg_addr),
        .creg_wdata   (creg_wdata),
        .creg_ack     (creg_ack),
        .creg_rdata   (creg_rdata)
    );

    wire [63:0] watched_counter = dut.counter_table[watch];
    wire [63:0] watched_limit   = dut.limit_table[watch];

    gcm_select_checker #(.SLOT_BITS(SLOT_BITS)) u_checker (
        .clk (clk), .rst_n (rst_n), .take (take), .take_slot (take_slot), .take_done (take_done),
        .take_ok (take_ok), .take_counter (take_counter), .creg_valid (creg_valid), .creg_write (creg_write),
        .creg_addr (creg_addr), .creg_wdata (creg_wdata), .creg_ack (creg_ack), .creg_rdata (creg_rdata),
        .state (dut.state), .job_pending (dut.job_pending), .job_slot (dut.job_slot),
        .reg_pending (dut.reg_pending), .reg_older (dut.reg_older), .reg_write (dut.reg_write),
        .reg_index (dut.reg_index), .reg_mapped (dut.reg_mapped), .reg_wdata (dut.reg_wdata),
        .slot_select (dut.slot_select), .counter_high (dut.counter_high), .limit_high (dut.limit_high),
        .counter_valid (dut.counter_valid), .limit_valid (dut.limit_valid), .watch (watch),
        .counter_entry (watched_counter), .limit_entry (watched_limit),
        .counter_read (dut.counter_read), .limit_read (dut.limit_read), .current (dut.current),
        .limit (dut.limit), .current_valid (dut.current_valid),
        .select_counter_group (dut.select_counter_group), .select_limit_group (dut.select_limit_group),
        .job_counter_group (dut.job_counter_group), .job_limit_group (dut.job_limit_group),
        .window_counter (dut.window_counter), .window_limit (dut.window_limit),
        .window_counter_valid (dut.window_counter_valid), .window_limit_valid (dut.window_limit_valid),
        .job_selected (dut.job_selected)
    );

endmodule
