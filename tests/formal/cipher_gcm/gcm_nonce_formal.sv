// ============================================================================
// gcm_nonce_formal.sv : write-counter properties of gcm_nonce
// ============================================================================
// The checker is bound into gcm_nonce. Its reference model is updated when
// each answer is seen, and the invariants at the end tie the unit's tables
// and pipeline to that model, so the proof closes by induction. The formal
// build has two slots, and every counter keeps its full 64 bits.

module gcm_nonce_checker #(
    parameter SLOT_BITS = 1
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
    input wire [1:0]           counter_valid,
    input wire [1:0]           limit_valid,
    input wire [63:0]          counter_entry_0,
    input wire [63:0]          counter_entry_1,
    input wire [63:0]          limit_entry_0,
    input wire [63:0]          limit_entry_1,
    input wire [63:0]          counter_read,
    input wire [63:0]          limit_read,
    input wire [63:0]          current,
    input wire [63:0]          limit,
    input wire                 current_valid,
    input wire [1:0]           select_counter_group,
    input wire [1:0]           select_limit_group,
    input wire [1:0]           job_counter_group,
    input wire [1:0]           job_limit_group,
    input wire [63:0]          window_counter,
    input wire [63:0]          window_limit,
    input wire                 window_counter_valid,
    input wire                 window_limit_valid,
    input wire                 job_selected
);

    localparam SLOTS = 1 << SLOT_BITS;

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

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
    reg [3:0]           reg_age;
    reg [3:0]           job_age;

    always @(*) begin
        assume (started || !rst_n);
        assume (!take || (rst_n && !job_open));
        assume (!creg_valid || (rst_n && !reg_open));
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            job_open <= 1'b0;
            reg_open <= 1'b0;
            reg_age  <= 4'd0;
            job_age  <= 4'd0;
        end else begin
            if (take) begin
                job_open  <= 1'b1;
                env_slot  <= take_slot;
                job_age   <= 4'd0;
            end else if (take_done) begin
                job_open <= 1'b0;
            end else if (job_open) begin
                job_age <= job_age + 4'd1;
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
                reg_age   <= 4'd0;
            end else if (creg_ack) begin
                reg_open <= 1'b0;
            end else if (reg_open) begin
                reg_age <= reg_age + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference model, updated when each answer is seen
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0]     ref_valid;
    reg [SLOTS-1:0]     ref_limit_valid;
    reg [63:0]          ref_counter [0:SLOTS-1];
    reg [63:0]          ref_limit   [0:SLOTS-1];
    reg [SLOTS-1:0]     issued;
    reg [63:0]          last_issued [0:SLOTS-1];
    reg [SLOT_BITS-1:0] ref_select;
    reg [31:0]          ref_counter_high;
    reg [31:0]          ref_limit_high;

    wire        env_mapped = (env_addr[7:6] == 2'd0) && (env_addr[5:2] <= 4'd5);
    wire [3:0]  env_index  = env_addr[5:2];
    wire [63:0] job_limit  = ref_limit_valid[env_slot] ? ref_limit[env_slot] : 64'd0;
    wire        job_allow  = ref_valid[env_slot] && (ref_counter[env_slot] < job_limit);

    // A read answered together with a job came after that job, and a window
    // write answered together with a job applies after it.
    wire        job_lands    = take_done && take_ok && (env_slot == ref_select);
    wire [63:0] counter_seen = job_lands ? ref_counter[ref_select] + 64'd1 : ref_counter[ref_select];

    integer s;

    always @(posedge clk) begin
        if (!rst_n) begin
            ref_valid       <= {SLOTS{1'b0}};
            ref_limit_valid <= {SLOTS{1'b0}};
            issued          <= {SLOTS{1'b0}};
            ref_select      <= {SLOT_BITS{1'b0}};
            ref_counter_high <= 32'd0;
            ref_limit_high   <= 32'd0;
        end else begin
            if (take_done && take_ok) begin
                ref_counter[env_slot] <= ref_counter[env_slot] + 64'd1;
                last_issued[env_slot] <= take_counter;
                issued[env_slot]      <= 1'b1;
            end
            if (creg_ack && env_write && env_mapped) begin
                case (env_index)
                    4'd0: ref_select       <= env_wdata[SLOT_BITS-1:0];
                    4'd1: ref_counter_high <= env_wdata;
                    4'd2: begin
                        ref_counter[ref_select] <= {ref_counter_high, env_wdata};
                        ref_valid[ref_select]   <= 1'b1;
                        issued[ref_select]      <= 1'b0;
                    end
                    4'd3: ref_limit_high <= env_wdata;
                    4'd4: begin
                        ref_limit[ref_select]       <= {ref_limit_high, env_wdata};
                        ref_limit_valid[ref_select] <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    reg [31:0] expected_read;

    always @(*) begin
        case (env_index)
            4'd0:    expected_read = {{(32-SLOT_BITS){1'b0}}, ref_select};
            4'd1:    expected_read = ref_valid[ref_select] ? counter_seen[63:32] : 32'd0;
            4'd2:    expected_read = ref_valid[ref_select] ? counter_seen[31:0] : 32'd0;
            4'd3:    expected_read = ref_limit_valid[ref_select] ? ref_limit[ref_select][63:32] : 32'd0;
            4'd4:    expected_read = ref_limit_valid[ref_select] ? ref_limit[ref_select][31:0] : 32'd0;
            default: expected_read = {31'd0, ref_valid[ref_select]};
        endcase
        if (!env_mapped)
            expected_read = 32'd0;
    end

    always @(*) begin
        if (started && rst_n) begin
            // answers only to open requests, in arrival order
            assert (!take_done || job_open);
            assert (!creg_ack || reg_open);
            assert (!(take_done && reg_open && reg_before_job));
            assert (!(creg_ack && job_open && !take_done && !reg_before_job));

            // a job is granted exactly when its counter is valid and below
            // the limit, and it gets the counter itself
            if (take_done) begin
                assert (take_ok == job_allow);
                if (take_ok) begin
                    assert (take_counter == ref_counter[env_slot]);
                    assert (take_counter < job_limit);
                    assert (!issued[env_slot] || take_counter > last_issued[env_slot]);
                end
            end

            // reads show the live counter, so a refused job left it as it was
            if (creg_ack && !env_write)
                assert (creg_rdata == expected_read);

            // the window answers within 4 cycles, a job within 6
            assert (!reg_open || reg_age <= 4'd3);
            assert (!job_open || job_age <= 4'd5);
        end
    end

    // ------------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------------

    always @(*) begin
        if (started && rst_n) begin
            cover (take_done && take_ok && issued[env_slot]);
            cover (take_done && !take_ok && ref_valid[env_slot]);
            cover (creg_ack && job_open && reg_before_job);
            cover (creg_ack && !env_write && env_index == 4'd2 && job_lands);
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

    function automatic ack_of(input [3:0] index);
        ack_of = creg_ack && env_write && env_mapped && (env_index == index);
    endfunction

    wire [63:0] counter_entry [0:1];
    wire [63:0] limit_entry   [0:1];

    assign counter_entry[0] = counter_entry_0;
    assign counter_entry[1] = counter_entry_1;
    assign limit_entry[0]   = limit_entry_0;
    assign limit_entry[1]   = limit_entry_1;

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

            for (int i = 0; i < 2; i++) begin
                if (issued[i])
                    assert (ref_valid[i] && last_issued[i] != {64{1'b1}} && ref_counter[i] == last_issued[i] + 64'd1);
                assert (counter_valid[i] == ref_valid[i]);
                assert (limit_valid[i] == ref_limit_valid[i]);
                if (counter_valid[i])
                    assert (counter_entry[i] == ((take_done && take_ok && env_slot == i) ? ref_counter[i] + 64'd1 :
                                                 ref_counter[i]));
                if (limit_valid[i])
                    assert (limit_entry[i] == ref_limit[i]);
            end

            if (state == JOB_LOAD)
                assert (counter_read == counter_entry[job_slot] && limit_read == limit_entry[job_slot] &&
                        job_counter_group == counter_valid && job_limit_group == limit_valid);
            if (state == JOB_DECIDE) begin
                assert (current_valid == counter_valid[job_slot]);
                if (current_valid)
                    assert (current == counter_entry[job_slot]);
                assert (limit == (limit_valid[job_slot] ? limit_entry[job_slot] : 64'd0));
            end
            if (state == JOB_DECIDE)
                assert (job_selected == (job_slot == slot_select));
            if (state == SLOT_LOAD)
                assert (counter_read == counter_entry[slot_select] && limit_read == limit_entry[slot_select] &&
                        select_counter_group == counter_valid && select_limit_group == limit_valid);

            // the copy of the selected slot matches the tables
            if (state != SLOT_READ && state != SLOT_LOAD) begin
                assert (window_counter_valid == counter_valid[slot_select]);
                assert (window_limit_valid == limit_valid[slot_select]);
                if (window_counter_valid)
                    assert (window_counter == counter_entry[slot_select]);
                if (window_limit_valid)
                    assert (window_limit == limit_entry[slot_select]);
            end
        end
    end
endmodule

bind gcm_nonce gcm_nonce_checker #(.SLOT_BITS(SLOT_BITS)) u_checker (
    .clk (clk), .rst_n (rst_n), .take (take), .take_slot (take_slot), .take_done (take_done),
    .take_ok (take_ok), .take_counter (take_counter), .creg_valid (creg_valid), .creg_write (creg_write),
    .creg_addr (creg_addr), .creg_wdata (creg_wdata), .creg_ack (creg_ack), .creg_rdata (creg_rdata),
    .state (state), .job_pending (job_pending), .job_slot (job_slot), .reg_pending (reg_pending),
    .reg_older (reg_older), .reg_write (reg_write), .reg_index (reg_index), .reg_mapped (reg_mapped),
    .reg_wdata (reg_wdata), .slot_select (slot_select), .counter_high (counter_high), .limit_high (limit_high),
    .counter_valid (counter_valid), .limit_valid (limit_valid),
    .counter_entry_0 (counter_table[0]), .counter_entry_1 (counter_table[1]),
    .limit_entry_0 (limit_table[0]), .limit_entry_1 (limit_table[1]),
    .counter_read (counter_read), .limit_read (limit_read), .current (current), .limit (limit),
    .current_valid (current_valid), .select_counter_group (select_counter_group),
    .select_limit_group (select_limit_group), .job_counter_group (job_counter_group),
    .job_limit_group (job_limit_group), .window_counter (window_counter), .window_limit (window_limit),
    .window_counter_valid (window_counter_valid), .window_limit_valid (window_limit_valid),
    .job_selected (job_selected)
);

module gcm_nonce_formal #(
    parameter SLOT_BITS = 1
) (
    input wire                 clk,
    input wire                 rst_n,
    input wire                 take,
    input wire [SLOT_BITS-1:0] take_slot,
    input wire                 creg_valid,
    input wire                 creg_write,
    input wire [7:0]           creg_addr,
    input wire [31:0]          creg_wdata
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

endmodule
