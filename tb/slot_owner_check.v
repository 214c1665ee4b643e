// ============================================================================
// slot_owner_check.v : staging slot ownership checker
// ============================================================================
`timescale 1ns/1ps

`define SCHEDULER tb_top.u_dut.u_shell.u_scheduler
`define SWEEP     tb_top.u_dut.u_shell.u_sweep

module slot_owner_check;

    localparam HOST_SLOTS  = 18;
    localparam SWEEP_SLOTS = 6;

    // ========================================================================
    // Events of the scheduler and the sweep engine
    // ========================================================================
    wire        clk           = `SCHEDULER.clk_core;
    wire        rst_n         = `SCHEDULER.rst_n;

    wire        alloc_busy    = `SCHEDULER.alloc_busy;
    wire [17:0] first_free    = `SCHEDULER.first_free;
    wire [17:0] owned         = `SCHEDULER.owned;
    wire        applying      = `SCHEDULER.applying;
    wire [4:0]  act_tag       = `SCHEDULER.act_tag;
    wire        free_one      = `SCHEDULER.done_free_one;
    wire [4:0]  free_slot     = `SCHEDULER.done_free_slot;
    wire        job_taken     = `SCHEDULER.job_taken;
    wire        issue_sweep   = `SCHEDULER.issue_sweep;
    wire [4:0]  issue_tag     = `SCHEDULER.issue_tag;
    wire [2:0]  issue_index   = `SCHEDULER.issue_index;
    wire [4:0]  issue_slot    = `SCHEDULER.issue_slot;

    wire        sweep_rst_n   = `SWEEP.rst_n;
    wire        grant_go      = `SWEEP.grant_go;
    wire [2:0]  grant_slot    = `SWEEP.free_slot;
    wire [3:0]  grant_entry   = `SWEEP.grant_plan_entry;
    wire [5:0]  sweep_owned   = `SWEEP.slot_owned;
    wire [5:0]  sweep_done    = `SWEEP.slot_done;
    wire        read_event    = `SWEEP.event_read;
    wire [2:0]  read_slot     = `SWEEP.rr_slot_at;
    wire        read_keeps    = `SWEEP.read_keeps;

    // ========================================================================
    // Shadow owners, built from the events alone
    // ========================================================================
    reg        host_owned  [0:HOST_SLOTS-1];
    reg [4:0]  host_tag    [0:HOST_SLOTS-1];
    reg [2:0]  host_index  [0:HOST_SLOTS-1];
    reg        sweep_held  [0:SWEEP_SLOTS-1];
    reg [3:0]  sweep_entry [0:SWEEP_SLOTS-1];

    integer p;
    integer q;

    task fail(input [8*64-1:0] what, input integer slot);
        begin
            $display("FAIL: %0d ns: slot owner check: %0s, slot %0d", $time, what, slot);
            $fatal(1, "slot owner check failed");
        end
    endtask

    // ------------------------------------------------------------------------
    // Host pool
    // ------------------------------------------------------------------------
    // A reservation shows as a rise of the slot's owned flag and a free as
    // its fall. The owner is taken at the rise and must not change until the
    // fall.
    always @(posedge clk) begin
        if (!rst_n) begin
            for (p = 0; p < HOST_SLOTS; p = p + 1)
                host_owned[p] <= 1'b0;
        end else begin
            for (p = 0; p < HOST_SLOTS; p = p + 1) begin
                if (owned[p] && !host_owned[p]) begin
                    host_owned[p] <= 1'b1;
                    host_tag[p]   <= `SCHEDULER.owner_tag[p];
                    host_index[p] <= `SCHEDULER.owner_index[p];
                    for (q = 0; q < HOST_SLOTS; q = q + 1)
                        if (q != p && owned[q] && `SCHEDULER.owner_tag[q] == `SCHEDULER.owner_tag[p] &&
                            `SCHEDULER.owner_index[q] == `SCHEDULER.owner_index[p])
                            fail("sector owns a second slot", p);
                end else if (owned[p] && (`SCHEDULER.owner_tag[p] != host_tag[p] ||
                                          `SCHEDULER.owner_index[p] != host_index[p])) begin
                    fail("slot reserved again while it has an owner", p);
                end else if (!owned[p]) begin
                    host_owned[p] <= 1'b0;
                end
            end

            if (alloc_busy && first_free == 18'd0)
                fail("reservation with no free slot", 0);

            // a single free names its slot, so it must be the acting command's
            for (p = 0; p < HOST_SLOTS; p = p + 1)
                if (applying && free_one && free_slot == p && owned[p] && `SCHEDULER.owner_tag[p] != act_tag)
                    fail("slot freed by a command that does not own it", p);

            // a sector issued to the lane reads a slot that it owns
            if (job_taken && !issue_sweep &&
                !(issue_slot < HOST_SLOTS && owned[issue_slot] &&
                  `SCHEDULER.owner_tag[issue_slot] == issue_tag && `SCHEDULER.owner_index[issue_slot] == issue_index))
                fail("write job on a slot that its sector does not own", issue_slot);
        end
    end

    // ------------------------------------------------------------------------
    // Sweep pool
    // ------------------------------------------------------------------------
    // A sweep slot's ownership ends only when the engine's own owned flag
    // falls, so a grant whose reservation the engine drops stays owned here
    // and a second grant of that slot is caught.
    always @(posedge clk) begin
        if (!sweep_rst_n) begin
            for (p = 0; p < SWEEP_SLOTS; p = p + 1)
                sweep_held[p] <= 1'b0;
        end else begin
            for (p = 0; p < SWEEP_SLOTS; p = p + 1)
                if (sweep_owned[p] && (sweep_done[p] || read_event && read_slot == p && !read_keeps))
                    sweep_held[p] <= 1'b0;

            if (grant_go) begin
                if (sweep_held[grant_slot] &&
                    !(sweep_owned[grant_slot] && (sweep_done[grant_slot] ||
                      read_event && read_slot == grant_slot && !read_keeps)))
                    fail("sweep slot granted while it has an owner", HOST_SLOTS + grant_slot);
                for (q = 0; q < SWEEP_SLOTS; q = q + 1)
                    if (q != grant_slot && sweep_held[q] && sweep_entry[q] == grant_entry &&
                        !(sweep_owned[q] && (sweep_done[q] || read_event && read_slot == q && !read_keeps)))
                        fail("sweep sector granted a second slot", HOST_SLOTS + grant_slot);
                sweep_held[grant_slot]  <= 1'b1;
                sweep_entry[grant_slot] <= grant_entry;
            end
        end
    end

endmodule

`undef SCHEDULER
`undef SWEEP
