// ============================================================================
// slot_owner_check.v : staging slot ownership checker
// ============================================================================
`timescale 1ns/1ps

`define SHELL     tb_top.u_dut.u_shell
`define SCHEDULER tb_top.u_dut.u_shell.u_scheduler
`define SWEEP     tb_top.u_dut.u_shell.u_sweep
`define MEDIA     tb_top.u_dut.u_shell.u_media_transport
`define HOST      tb_top.u_dut.u_shell.u_host_transport

module slot_owner_check;

    localparam HOST_SLOTS  = 18;
    localparam SWEEP_SLOTS = 6;
    localparam POOL_SLOTS  = HOST_SLOTS + SWEEP_SLOTS;
    localparam LAST_WORD   = 255;

    // ========================================================================
    // Staging ports
    // ========================================================================
    wire        clk           = `SCHEDULER.clk_core;
    wire        rst_n         = `SCHEDULER.rst_n;
    wire        sweep_rst_n   = `SWEEP.rst_n;
    wire        host_up       = `SHELL.host_link_up;
    wire        media_up      = `SHELL.media_link_up;

    wire        write_a       = `SHELL.wa_valid && `SHELL.wa_ready;
    wire [4:0]  write_a_slot  = `SHELL.wa_slot;
    wire        write_b       = `SHELL.wb_valid && `SHELL.wb_ready;
    wire [4:0]  write_b_slot  = `SHELL.wb_slot;
    wire        read_a        = `SHELL.ra_req_valid && `SHELL.ra_req_ready;
    wire [4:0]  read_a_slot   = `SHELL.ra_req_slot;
    wire [7:0]  read_a_word   = `SHELL.ra_req_index;
    wire        read_b        = `SHELL.rb_req_valid && `SHELL.rb_req_ready;
    wire [4:0]  read_b_slot   = `SHELL.rb_req_slot;
    wire [7:0]  read_b_word   = `SHELL.rb_req_index;

    // ========================================================================
    // Reservations and frees
    // ========================================================================
    // Reservations are taken from the two allocators. A host free is
    // resolved against the shadow owners below, never against the
    // allocator's own table, so a free that names the wrong owner is seen.
    // A sweep slot is freed by the end of its write frame, as the media
    // transport reports it, or when it is given out again with nothing owed
    // on it, so no free of the engine's own is believed.
    wire        alloc_busy    = `SCHEDULER.alloc_busy;
    wire [23:0] first_free    = `SCHEDULER.first_free;
    wire [4:0]  alloc_tag     = `SCHEDULER.alloc_tag;
    wire [2:0]  alloc_index   = `SCHEDULER.alloc_index;
    wire        lend_open     = `SCHEDULER.lend_open;
    wire        applying      = `SCHEDULER.applying;
    wire [4:0]  act_tag       = `SCHEDULER.act_tag;
    wire        free_all      = `SCHEDULER.done_free_all;
    wire        free_pair     = `SCHEDULER.done_free_pair;
    wire [2:0]  free_index    = `SCHEDULER.done_free_index;
    wire        free_one      = `SCHEDULER.done_free_one;
    wire        expire        = `SCHEDULER.expire_applied;
    wire [7:0]  expire_bits   = `SCHEDULER.intent_expire;
    wire        send_drop     = `HOST.send_drop;
    wire [4:0]  send_slot     = `HOST.send_slot;
    wire [4:0]  free_slot     = `SCHEDULER.done_free_slot;
    wire        host_job      = `SCHEDULER.job_taken && !`SCHEDULER.issue_sweep;
    wire [4:0]  host_job_tag  = `SCHEDULER.issue_tag;
    wire [2:0]  host_job_index = `SCHEDULER.issue_index;
    wire [4:0]  host_job_slot = `SCHEDULER.issue_slot;

    wire        grant_go      = `SWEEP.grant_go;
    wire [2:0]  grant_slot    = `SWEEP.free_slot;
    wire [3:0]  grant_entry   = `SWEEP.grant_plan_entry;
    wire        frame_end     = `MEDIA.sf_valid && `SWEEP.sf_ready;
    wire [4:0]  frame_pool    = `MEDIA.wf_slot - 5'd18;
    wire [2:0]  frame_slot    = frame_pool[2:0];
    wire [2:0]  frame_sector  = `MEDIA.wf_index + `SWEEP.stripe_first[`MEDIA.wf_id[0]][2:0];
    wire [3:0]  frame_entry   = {`MEDIA.wf_id[0], frame_sector};
    wire        sweep_job     = `SWEEP.se_valid && `SWEEP.se_ready && !`SWEEP.se_refused;
    wire [4:0]  sweep_job_slot = `SWEEP.se_slot;
    wire [3:0]  sweep_job_entry = `SWEEP.se_entry;
    wire        sweep_request = `SWEEP.se_valid;

    // ========================================================================
    // Host write data frames
    // ========================================================================
    // The sector of a WRITE_DATA frame is taken from its header as the host
    // transport unpacks it, apart from the scheduler's answer to the slot
    // query, and every staging write up to the next header is its own.
    wire        data_header   = `HOST.header_here && `HOST.item_take;
    wire        data_end      = `HOST.item_take && (`HOST.item_end_ok || `HOST.item_end_bad);
    reg  [4:0]  data_tag;
    reg  [2:0]  data_index;
    reg         data_known;

    // ========================================================================
    // Media read frames
    // ========================================================================
    wire        frame_open    = `MEDIA.header_here && `MEDIA.item_take &&
                                `MEDIA.header_known && `MEDIA.header_ok;
    wire        frame_sweep   = `MEDIA.header_sweep;
    wire [7:0]  frame_id      = `MEDIA.header_id;
    wire [2:0]  frame_index   = `MEDIA.header_index[2:0];
    wire [4:0]  frame_slot_at = `MEDIA.header_sweep ? `MEDIA.sq_slot : `MEDIA.hq_slot;

    // ========================================================================
    // Shadow owners
    // ========================================================================
    reg        owned       [0:POOL_SLOTS-1];
    reg        owner_sweep [0:POOL_SLOTS-1];
    reg [4:0]  owner_tag   [0:POOL_SLOTS-1];
    reg [3:0]  owner_index [0:POOL_SLOTS-1];
    reg        owed_lane   [0:POOL_SLOTS-1];
    reg        owed_host   [0:POOL_SLOTS-1];

    reg        freed       [0:POOL_SLOTS-1];
    reg        expired     [0:POOL_SLOTS-1];

    // A slot freed at a write's time limit keeps its old owner's names, so
    // the words of a frame that was being received then may still reach it.
    reg        stale       [0:POOL_SLOTS-1];
    reg        taken       [0:POOL_SLOTS-1];
    reg        owed        [0:POOL_SLOTS-1];

    // An encrypt request or an accepted job of the sweep keeps its slot until
    // the job's write frame ends, whatever the engine's own flags say.
    reg        job_open    [0:POOL_SLOTS-1];
    reg        job_names   [0:POOL_SLOTS-1];

    integer p;
    integer q;

    task fail(input [8*72-1:0] what, input integer slot);
        begin
            $display("FAIL: %0d ns: slot owner check: %0s, slot %0d", $time, what, slot);
            $fatal(1, "slot owner check failed");
        end
    endtask

    function host_owns(input integer slot, input [4:0] tag, input [2:0] index);
        host_owns = owned[slot] && !owner_sweep[slot] && owner_tag[slot] == tag && owner_index[slot][2:0] == index;
    endfunction

    function sweep_owns(input integer slot, input [3:0] entry);
        sweep_owns = owned[slot] && owner_sweep[slot] && owner_index[slot] == entry;
    endfunction

    // ------------------------------------------------------------------------
    // Frees of the cycle
    // ------------------------------------------------------------------------
    always @* begin
        for (p = 0; p < POOL_SLOTS; p = p + 1) begin
            freed[p] = 1'b0;
            if (applying && owned[p] && !owner_sweep[p] && owner_tag[p] == act_tag &&
                (free_all || (free_pair && owner_index[p][2:0] == free_index)))
                freed[p] = 1'b1;
            if (applying && free_one && free_slot == p)
                freed[p] = 1'b1;
            expired[p] = expire && owned[p] && !owner_sweep[p] && owner_tag[p] == act_tag &&
                         expire_bits[3'd7 - owner_index[p][2:0]];
            if (expired[p])
                freed[p] = 1'b1;
        end
        for (q = 0; q < SWEEP_SLOTS; q = q + 1)
            if (frame_end && frame_slot == q)
                freed[HOST_SLOTS + q] = 1'b1;
        for (p = 0; p < POOL_SLOTS; p = p + 1) begin
            taken[p]     = (alloc_busy && first_free[p]) || (grant_go && HOST_SLOTS + grant_slot == p);
            job_names[p] = (sweep_request && sweep_job_slot == p) ||
                           (job_open[p] && !(frame_end && HOST_SLOTS + frame_slot == p));
            owed[p]      = job_names[p] || owed_lane[p] || owed_host[p];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            for (p = 0; p < POOL_SLOTS; p = p + 1) begin
                owned[p]     <= 1'b0;
                owed_lane[p] <= 1'b0;
                owed_host[p] <= 1'b0;
                job_open[p]  <= 1'b0;
                stale[p]     <= 1'b0;
            end
            data_known <= 1'b0;
        end else begin
            // frees
            for (p = 0; p < POOL_SLOTS; p = p + 1) begin
                if (freed[p]) begin
                    if (!owned[p])
                        fail("slot freed twice", p);
                    if (p >= HOST_SLOTS && frame_end && frame_slot == p - HOST_SLOTS &&
                        !sweep_owns(p, frame_entry))
                        fail("slot freed by the write frame of a sector that does not own it", p);
                    if (applying && free_one && free_slot == p && owner_tag[p] != act_tag)
                        fail("slot freed by a command that does not own it", p);
                    if (owed_lane[p] && media_up)
                        fail("slot freed while its data is owed to the encrypt lane", p);
                    if (owed_host[p] && host_up)
                        fail("slot freed while its data is owed to a host read frame", p);
                    owned[p]     <= 1'b0;
                    owed_lane[p] <= 1'b0;
                    owed_host[p] <= 1'b0;
                    stale[p]     <= expired[p];
                end
            end

            // reservations
            for (p = 0; p < POOL_SLOTS; p = p + 1) begin
                if (taken[p]) begin
                    if (owned[p] && !freed[p] && !owner_sweep[p])
                        fail("slot reserved while it has an owner", p);
                    if (stale[p] && data_known && data_tag == owner_tag[p] && data_index == owner_index[p][2:0])
                        fail("slot reserved while the frame of its timed-out sector still writes it", p);
                    stale[p] <= 1'b0;
                    if (job_names[p])
                        fail("slot reserved while a sweep encrypt request or job names it", p);
                    if (owned[p] && !freed[p] && owner_sweep[p] && (owed_lane[p] || owed_host[p]))
                        fail("sweep slot reserved while its data is still owed", p);
                    if (p >= HOST_SLOTS && alloc_busy && first_free[p] && !lend_open)
                        fail("sweep slot reserved by the host while not lent", p);
                    for (q = 0; q < POOL_SLOTS; q = q + 1)
                        if (q != p && owned[q] && !freed[q]) begin
                            if (grant_go && HOST_SLOTS + grant_slot == p) begin
                                // a sector read again leaves its old slot
                                if (sweep_owns(q, grant_entry) && owed[q])
                                    fail("sector granted a second slot while the first is still owed", p);
                                else if (sweep_owns(q, grant_entry))
                                    owned[q] <= 1'b0;
                            end else if (host_owns(q, alloc_tag, alloc_index)) begin
                                fail("sector reserved a second slot", p);
                            end
                        end
                    owned[p]       <= 1'b1;
                    owner_sweep[p] <= grant_go && HOST_SLOTS + grant_slot == p;
                    owner_tag[p]   <= alloc_tag;
                    owner_index[p] <= (grant_go && HOST_SLOTS + grant_slot == p) ? grant_entry : {1'b0, alloc_index};
                end
            end
            if (alloc_busy && first_free == 24'd0)
                fail("reservation with no free slot", 0);

            // writes
            if (data_header) begin
                data_tag   <= `HOST.item_data[116:112];
                data_index <= `HOST.item_data[106:104];
                data_known <= 1'b1;
            end else if (data_end) begin
                data_known <= 1'b0;
            end
            if (write_a && write_a_slot < POOL_SLOTS && !owned[write_a_slot] && stale[write_a_slot] &&
                data_known && data_tag == owner_tag[write_a_slot] && data_index == owner_index[write_a_slot][2:0])
                ;
            else if (write_a && (write_a_slot >= POOL_SLOTS || !owned[write_a_slot]))
                fail("host write data into a slot that has no owner", write_a_slot);
            else if (write_a && (!data_known || !host_owns(write_a_slot, data_tag, data_index)))
                fail("host write data into a slot that its frame's sector does not own", write_a_slot);
            if (write_b && (write_b_slot >= POOL_SLOTS || !owned[write_b_slot]))
                fail("media read data into a slot that has no owner", write_b_slot);
            if (write_a && write_a_slot < POOL_SLOTS && (owed_lane[write_a_slot] || owed_host[write_a_slot]))
                fail("slot written while its data is still owed", write_a_slot);
            if (write_b && write_b_slot < POOL_SLOTS && (owed_lane[write_b_slot] || owed_host[write_b_slot]))
                fail("slot written while its data is still owed", write_b_slot);

            // media read frames name the slot that their data goes to
            if (frame_open && frame_slot_at < POOL_SLOTS) begin
                if (!owned[frame_slot_at])
                    fail("media read frame for a slot that has no owner", frame_slot_at);
                else if (frame_sweep ? !(owner_sweep[frame_slot_at] && owner_index[frame_slot_at][3] == frame_id[0])
                                     : !host_owns(frame_slot_at, frame_id[4:0], frame_index))
                    fail("media read frame for a slot that another sector owns", frame_slot_at);
                if (owed_lane[frame_slot_at] || owed_host[frame_slot_at])
                    fail("media read frame for a slot whose data is still owed", frame_slot_at);
            end
            if (frame_open && frame_slot_at < POOL_SLOTS && job_names[frame_slot_at])
                fail("media read frame for a slot that a sweep encrypt request or job names", frame_slot_at);

            // a grant goes to a requested sector of a stripe whose read
            // request is open and which is not recovering from a link loss
            if (grant_go && (`SWEEP.sector[grant_entry] != 3'd2 ||
                             `SWEEP.request[grant_entry[3]] != 2'd2 || `SWEEP.recovering[grant_entry[3]]))
                fail("grant of a sector not requested, or of a stripe with no open request", grant_entry);

            // a released or inserted stripe's sector states are set in the
            // cycle after its own message, before the stripe drains or works
            if (`SWEEP.own_moved && `SWEEP.stripe_phase[`SWEEP.own_stripe] != 2'd0 &&
                `SWEEP.stripe_phase[`SWEEP.own_stripe] != 2'd1)
                fail("stripe in drain or work before its sector states are set", `SWEEP.own_stripe);

            // encrypt jobs read a slot that their sector owns
            if (host_job && !(host_job_slot < POOL_SLOTS && host_owns(host_job_slot, host_job_tag, host_job_index)))
                fail("host write job on a slot that its sector does not own", host_job_slot);
            if (sweep_job && !(sweep_job_slot < POOL_SLOTS && sweep_owns(sweep_job_slot, sweep_job_entry)))
                fail("sweep write job on a slot that its sector does not own", sweep_job_slot);

            // sweep encrypt jobs, open until their write frame ends
            for (p = HOST_SLOTS; p < POOL_SLOTS; p = p + 1)
                if (frame_end && HOST_SLOTS + frame_slot == p)
                    job_open[p] <= 1'b0;
            if (sweep_job && sweep_job_slot < POOL_SLOTS)
                job_open[sweep_job_slot] <= 1'b1;

            // reads, and the data they still owe
            if (read_a && (read_a_slot >= POOL_SLOTS || !owned[read_a_slot]))
                fail("encrypt lane reads a slot that has no owner", read_a_slot);
            if (read_b && (read_b_slot >= POOL_SLOTS || !owned[read_b_slot]))
                fail("host read frame reads a slot that has no owner", read_b_slot);
            if (read_a && read_a_slot < POOL_SLOTS && !freed[read_a_slot])
                owed_lane[read_a_slot] <= (read_a_word != LAST_WORD);
            if (read_b && read_b_slot < POOL_SLOTS && !freed[read_b_slot])
                owed_host[read_b_slot] <= (read_b_word != LAST_WORD);

            // a send dropped at its credit limit reads its slot no further
            if (send_drop && send_slot < POOL_SLOTS)
                owed_host[send_slot] <= 1'b0;

            // a lost link owes no frame
            for (p = 0; p < POOL_SLOTS; p = p + 1) begin
                if (!media_up)
                    owed_lane[p] <= 1'b0;
                if (!host_up)
                    owed_host[p] <= 1'b0;
            end

            if (!sweep_rst_n)
                for (q = 0; q < SWEEP_SLOTS; q = q + 1)
                    if (owner_sweep[HOST_SLOTS + q]) begin
                        owned[HOST_SLOTS + q]    <= 1'b0;
                        job_open[HOST_SLOTS + q] <= 1'b0;
                    end
        end
    end

endmodule

`undef SHELL
`undef SCHEDULER
`undef SWEEP
`undef MEDIA
`undef HOST
