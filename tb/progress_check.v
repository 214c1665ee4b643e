// ============================================================================
// progress_check.v : host command and sweep stripe progress bound
// ============================================================================
`timescale 1ns/1ps

`define SHELL tb_top.u_dut.u_shell
`define SWEEP tb_top.u_dut.u_shell.u_sweep
`define HOST  tb_top.u_host

module progress_check;

    localparam TAGS    = 256;
    localparam QUEUE   = 256;
    localparam STEP_NS = 100;

    localparam [1:0] STRIPE_FREE = 2'd0;

    real progress_ns = 4000000.0;
    integer bound_arg;

    initial
        if ($value$plusargs("progress_ns=%d", bound_arg))
            progress_ns = bound_arg;

    // ========================================================================
    // Both links up
    // ========================================================================
    // The bound runs only while both links are up in the engine and in both
    // partners, and starts again each time they come up together. A link
    // that stays down for the bound fails the run, so a command or stripe
    // that met a disruption is timed across it.
    wire links_up = `SHELL.host_link_up && `SHELL.media_link_up && tb_top.host_up && tb_top.media_up;

    real up_since   = 0.0;
    real down_since = 0.0;
    reg  was_up     = 1'b0;

    // ========================================================================
    // Host commands
    // ========================================================================
    real    started   [0:TAGS-1];
    integer downs_seen;
    integer next_start = 0;
    integer t;
    integer s;
    integer k;
    integer c;
    real    since;

    // ========================================================================
    // Sweep stripes
    // ========================================================================
    reg [31:0] stripe_seen  [0:1];
    real       stripe_moved [0:1];
    reg [31:0] watermark_seen [0:1];

    // ========================================================================
    // Commands that met a host link disruption
    // ========================================================================
    // Such a command may have been abandoned, and then it is never answered.
    // The engine takes no new host command until each abandoned one has left
    // its table, so an answer to a command started after the disruption
    // settles every older one. The older one is timed from the start of the
    // first such command, because without one nothing can show it settled.
    reg        current     [0:TAGS-1];
    integer    answered_downs = -1;
    integer    later_downs    = -1;
    real       later_since    = 0.0;

    function [31:0] stripe_state(input integer stripe);
        begin
            stripe_state = {2'd0, `SWEEP.stripe_phase[stripe], `SWEEP.request[stripe], `SWEEP.recovering[stripe],
                            `SWEEP.stripe_held[stripe], 24'd0};
            for (k = 0; k < 8; k = k + 1)
                stripe_state[3*k +: 3] = `SWEEP.sector[8*stripe + k];
        end
    endfunction

    initial begin
        for (t = 0; t < TAGS; t = t + 1)
            started[t] = 0.0;
        for (t = 0; t < TAGS; t = t + 1)
            current[t] = 1'b0;
        stripe_seen[0]  = 32'd0;
        stripe_seen[1]  = 32'd0;
        stripe_moved[0] = 0.0;
        stripe_moved[1] = 0.0;
        watermark_seen[0] = 32'd0;
        watermark_seen[1] = 32'd0;

        forever begin
            #(STEP_NS);

            if (links_up && !was_up)
                up_since = $realtime;
            if (!links_up && was_up)
                down_since = $realtime;
            was_up = links_up;

            // links back up
            if (!links_up && $realtime - down_since > progress_ns) begin
                $display("%0d ns FAIL: progress check: links not up again %0.0f ns after they went down (engine host %0b media %0b, partners host %0b media %0b)",
                         $time, $realtime - down_since, `SHELL.host_link_up, `SHELL.media_link_up,
                         tb_top.host_up, tb_top.media_up);
                $fatal(1, "no progress");
            end

            // commands started since the last step
            while (next_start < `HOST.queue_out) begin
                started[`HOST.queue_tag[next_start % QUEUE]] = $realtime;
                next_start = next_start + 1;
                if (later_downs != `HOST.link_downs) begin
                    later_downs = `HOST.link_downs;
                    later_since = $realtime;
                end
            end

            // answers to commands of the present host link session
            for (t = 0; t < TAGS; t = t + 1) begin
                if (`HOST.busy[t] && `HOST.downs_at_start[t] == `HOST.link_downs &&
                    (`HOST.granted[t] || `HOST.completed[t]))
                    answered_downs = `HOST.link_downs;
                if (current[t] && !`HOST.busy[t])
                    answered_downs = `HOST.link_downs;
                current[t] = `HOST.busy[t] && `HOST.downs_at_start[t] == `HOST.link_downs;
            end

            // host commands
            if (links_up)
                for (t = 0; t < TAGS; t = t + 1)
                    if (`HOST.busy[t] && (`HOST.downs_at_start[t] == `HOST.link_downs ||
                                          answered_downs != `HOST.link_downs && later_downs == `HOST.link_downs)) begin
                        since = (`HOST.downs_at_start[t] == `HOST.link_downs) ? started[t] : later_since;
                        since = (since > up_since) ? since : up_since;
                        if ($realtime - since > progress_ns) begin
                            $display("%0d ns FAIL: progress check: host command tag %0h (LBA %0h, %0d sectors%0s) not complete after %0.0f ns with both links up",
                                     $time, t, `HOST.lba_of[t], `HOST.count_of[t],
                                     (`HOST.downs_at_start[t] == `HOST.link_downs) ? "" :
                                     ", met a host link disruption, and no later command answered",
                                     $realtime - since);
                            $fatal(1, "no progress");
                        end
                    end

            // stripes, against the watermark of the context that holds each
            for (s = 0; s < 2; s = s + 1) begin
                c = `SWEEP.stripe_context[s];
                if (`SWEEP.watermark[c] != watermark_seen[c] || stripe_state(s) != stripe_seen[s] ||
                    `SWEEP.stripe_phase[s] == STRIPE_FREE) begin
                    stripe_seen[s]  = stripe_state(s);
                    stripe_moved[s] = $realtime;
                end
                since = (stripe_moved[s] > up_since) ? stripe_moved[s] : up_since;
                if (links_up && $realtime - since > progress_ns) begin
                    $display("%0d ns FAIL: progress check: sweep stripe %0d of context %0d (LBA %0h to %0h, watermark %0h) has not moved for %0.0f ns with both links up",
                             $time, s, c, `SWEEP.stripe_first[s], `SWEEP.stripe_last[s], `SWEEP.watermark[c],
                             $realtime - since);
                    $fatal(1, "no progress");
                end
            end
            watermark_seen[0] = `SWEEP.watermark[0];
            watermark_seen[1] = `SWEEP.watermark[1];
        end
    end

endmodule

`undef SHELL
`undef SWEEP
`undef HOST
