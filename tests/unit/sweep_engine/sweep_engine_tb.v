// ============================================================================
// sweep_engine_tb.v : sweep wait limits, restart requests and their counts
// ============================================================================
`timescale 1ns/1ps

module sweep_engine_tb;

    localparam [7:0] OP_READ_REQ   = 8'h32;
    localparam [7:0] OP_READ_GRANT = 8'h33;
    localparam [7:0] OP_RESTART    = 8'h7F;

    localparam [7:0] SWEEP_VOLUME      = 8'h00;
    localparam [7:0] SWEEP_END         = 8'h04;
    localparam [7:0] SWEEP_CONTROL     = 8'h08;
    localparam [7:0] SWEEP_STATUS      = 8'h0C;
    localparam [7:0] SWEEP_READ_LIMIT  = 8'h40;
    localparam [7:0] SWEEP_MEDIA_LIMIT = 8'h44;
    localparam [7:0] SWEEP_TIMEOUTS    = 8'h48;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clk         = 1'b0;
    reg arst_core_n = 1'b0;

    always #5.555 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    integer failures = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            $display("FAIL: %0t ns: %0s", $time, text);
            failures = failures + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweep engine
    // ------------------------------------------------------------------------
    reg          ctl_valid = 0;
    reg          ctl_write = 0;
    reg  [7:0]   ctl_addr = 0;
    reg  [31:0]  ctl_wdata = 0;
    wire         ctl_ack;
    wire [31:0]  ctl_rdata;
    reg          media_link_lost = 0;
    reg          session_open = 0;
    reg  [15:0]  session_epoch = 16'h0005;
    reg          sweep_restarted = 0;
    wire         sv_valid;
    reg          sv_ready = 1;
    wire [5:0]   sv_volume;
    reg          sv_rsp_valid = 0;
    wire         wm_valid;
    wire [5:0]   wm_volume;
    wire [31:0]  wm_value;
    wire [1:0]   sweep_running;
    wire [11:0]  sweep_volume;
    wire         se_valid;
    wire [1:0]   se_stripe;
    wire [2:0]   se_index;
    wire [4:0]   se_slot;
    wire [5:0]   se_volume;
    wire [31:0]  se_lba;
    wire [6:0]   se_key_slot;
    wire         lk_ready;
    wire         lr_valid;
    wire         lr_insert;
    wire [4:0]   lr_tag;
    wire         lr_locked;
    wire [1:0]   lr_lock;
    wire [5:0]   lr_volume;
    wire [28:0]  lr_stripe;
    wire [3:0]   held_valid;
    wire [23:0]  held_volume;
    wire [115:0] held_stripe;
    wire         epoch_valid;
    wire [15:0]  epoch_value;
    wire         smsg_valid;
    wire [95:0]  smsg_data;
    reg          sc_valid = 0;
    wire         sc_ready;
    reg          ctl_write_ack = 0;
    reg  [7:0]   ctl_id = 0;
    reg  [2:0]   ctl_index = 0;
    reg          sf_valid = 0;
    wire         sf_ready;
    reg  [7:0]   wf_id = 0;
    reg  [2:0]   wf_index = 0;
    reg  [4:0]   wf_slot = 0;
    reg  [7:0]   rq_id = 0;
    reg  [2:0]   rq_index = 0;
    wire         sq_ok;
    wire [4:0]   sq_slot;
    wire [31:0]  sq_lba;
    wire [5:0]   sq_volume;
    reg          sr_valid = 0;
    wire         sr_ready;
    reg  [7:0]   rr_id = 0;
    reg  [2:0]   rr_index = 0;
    reg  [4:0]   rr_slot = 0;
    reg  [1:0]   rr_kind = 0;
    wire         lc_req_valid;
    wire [2:0]   lc_req_op;
    wire [4:0]   lc_req_id;
    wire [5:0]   lc_req_volume;
    wire [28:0]  lc_req_stripe_first;
    wire         lc_req_span;
    wire [35:0]  lc_req_data;
    reg          lc_rsp_valid = 0;
    reg  [2:0]   lc_rsp_op = 0;
    reg  [4:0]   lc_rsp_id = 0;
    wire         sector_acked;
    wire         halted;
    wire         protocol_error;

    sweep_engine #(.CONTEXTS(2)) dut (
        .clk_core            (clk),
        .arst_core_n         (arst_core_n),
        .ctl_valid           (ctl_valid),
        .ctl_write           (ctl_write),
        .ctl_addr            (ctl_addr),
        .ctl_wdata           (ctl_wdata),
        .ctl_ack             (ctl_ack),
        .ctl_rdata           (ctl_rdata),
        .media_link_lost     (media_link_lost),
        .session_open        (session_open),
        .session_epoch       (session_epoch),
        .sweep_restarted     (sweep_restarted),
        .sv_valid            (sv_valid),
        .sv_ready            (sv_ready),
        .sv_volume           (sv_volume),
        .sv_rsp_valid        (sv_rsp_valid),
        .sv_old_key          (8'h81),
        .sv_new_key          (8'h82),
        .sv_size             (32'h0000_1000),
        .sv_watermark        (32'd0),
        .wm_valid            (wm_valid),
        .wm_ready            (1'b1),
        .wm_volume           (wm_volume),
        .wm_value            (wm_value),
        .sweep_running       (sweep_running),
        .sweep_volume        (sweep_volume),
        .se_valid            (se_valid),
        .se_ready            (1'b1),
        .se_refused          (1'b0),
        .se_stripe           (se_stripe),
        .se_index            (se_index),
        .se_slot             (se_slot),
        .se_volume           (se_volume),
        .se_lba              (se_lba),
        .se_key_slot         (se_key_slot),
        .lk_valid            (1'b0),
        .lk_ready            (lk_ready),
        .lk_tag              (5'd0),
        .lk_volume           (6'd0),
        .lk_stripe_first     (29'd0),
        .lk_stripe_last      (29'd0),
        .lr_valid            (lr_valid),
        .lr_ready            (1'b1),
        .lr_insert           (lr_insert),
        .lr_tag              (lr_tag),
        .lr_locked           (lr_locked),
        .lr_lock             (lr_lock),
        .lr_volume           (lr_volume),
        .lr_stripe           (lr_stripe),
        .held_valid          (held_valid),
        .held_volume         (held_volume),
        .held_stripe         (held_stripe),
        .drain_empty         (4'hF),
        .epoch_request       (1'b0),
        .epoch_valid         (epoch_valid),
        .epoch_value         (epoch_value),
        .smsg_valid          (smsg_valid),
        .smsg_ready          (1'b1),
        .smsg_data           (smsg_data),
        .sc_valid            (sc_valid),
        .sc_ready            (sc_ready),
        .ctl_write_ack       (ctl_write_ack),
        .ctl_id              (ctl_id),
        .ctl_index           (ctl_index),
        .ctl_status          (2'd0),
        .sf_valid            (sf_valid),
        .sf_ready            (sf_ready),
        .wf_id               (wf_id),
        .wf_index            (wf_index),
        .wf_slot             (wf_slot),
        .wf_outcome          (2'd0),
        .wf_code             (3'd0),
        .rq_id               (rq_id),
        .rq_index            (rq_index),
        .sq_ok               (sq_ok),
        .sq_slot             (sq_slot),
        .sq_lba              (sq_lba),
        .sq_volume           (sq_volume),
        .sr_valid            (sr_valid),
        .sr_ready            (sr_ready),
        .rr_id               (rr_id),
        .rr_index            (rr_index),
        .rr_slot             (rr_slot),
        .rr_kind             (rr_kind),
        .rr_status           (3'd0),
        .rx_idle             (1'b1),
        .lc_req_valid        (lc_req_valid),
        .lc_req_ready        (1'b1),
        .lc_req_op           (lc_req_op),
        .lc_req_id           (lc_req_id),
        .lc_req_volume       (lc_req_volume),
        .lc_req_stripe_first (lc_req_stripe_first),
        .lc_req_span         (lc_req_span),
        .lc_req_data         (lc_req_data),
        .lc_rsp_valid        (lc_rsp_valid),
        .lc_rsp_op           (lc_rsp_op),
        .lc_rsp_id           (lc_rsp_id),
        .lc_rsp_locked       (1'b0),
        .lc_rsp_lock         (2'd0),
        .lc_rsp_data         (36'd0),
        .client_ready        (1'b1),
        .sector_acked        (sector_acked),
        .halted              (halted),
        .protocol_error      (protocol_error)
    );

    // ------------------------------------------------------------------------
    // Lock client and volume table
    // ------------------------------------------------------------------------
    // Record reads find no record, and inserts are answered two cycles later.
    reg [2:0] client_op [0:1];
    reg [4:0] client_id [0:1];
    reg [1:0] client_due = 0;

    always @(posedge clk) begin
        client_due   <= {client_due[0], lc_req_valid && (lc_req_op == 3'd1 || lc_req_op == 3'd4)};
        client_op[0] <= lc_req_op;
        client_id[0] <= lc_req_id;
        client_op[1] <= client_op[0];
        client_id[1] <= client_id[0];
        lc_rsp_valid <= client_due[1];
        lc_rsp_op    <= client_op[1];
        lc_rsp_id    <= client_id[1];
        sv_rsp_valid <= sv_valid && sv_ready;
    end

    // ------------------------------------------------------------------------
    // Bridge
    // ------------------------------------------------------------------------
    reg  answer_requests = 1;
    reg  answer_writes   = 1;
    reg  [7:0] result_kind [0:7];
    reg  [7:0] drop_once;

    integer requests     = 0;
    integer grants       = 0;
    integer restarts     = 0;
    integer request_time = 0;
    integer restart_time = 0;
    integer closed_sent  = 0;

    // control events, one a cycle, and read results, one every few cycles
    localparam EVENTS = 64;

    integer event_due   [0:EVENTS-1];
    reg     event_ack   [0:EVENTS-1];
    reg [7:0] event_id  [0:EVENTS-1];
    reg [2:0] event_index [0:EVENTS-1];
    reg     event_used  [0:EVENTS-1];

    integer result_due   [0:EVENTS-1];
    reg [7:0] result_id  [0:EVENTS-1];
    reg [2:0] result_index [0:EVENTS-1];
    reg [31:0] result_lba [0:EVENTS-1];
    reg     result_used  [0:EVENTS-1];

    integer frame_due   = -1;
    integer frame_time  = 0;
    reg [7:0] frame_id  = 0;
    reg [2:0] frame_index = 0;
    reg [4:0] frame_slot = 0;

    integer e;
    integer found;

    task add_event;
        input       ack;
        input [7:0] id;
        input [2:0] index;
        input integer due;
        begin
            found = 0;
            for (e = 0; e < EVENTS; e = e + 1)
                if (!event_used[e] && !found) begin
                    event_used[e]  = 1;
                    event_ack[e]   = ack;
                    event_id[e]    = id;
                    event_index[e] = index;
                    event_due[e]   = due;
                    found          = 1;
                end
        end
    endtask

    task add_result;
        input [7:0]  id;
        input [2:0]  index;
        input [31:0] lba;
        input integer due;
        begin
            found = 0;
            for (e = 0; e < EVENTS; e = e + 1)
                if (!result_used[e] && !found) begin
                    result_used[e]  = 1;
                    result_id[e]    = id;
                    result_index[e] = index;
                    result_lba[e]   = lba;
                    result_due[e]   = due;
                    found           = 1;
                end
        end
    endtask

    initial begin
        for (e = 0; e < EVENTS; e = e + 1) begin
            event_used[e]  = 0;
            result_used[e] = 0;
        end
        for (e = 0; e < 8; e = e + 1)
            result_kind[e] = 8'd1;
        drop_once = 8'd0;
    end

    // messages of the sweep
    reg [7:0] message_op;
    reg [7:0] message_id;
    reg [2:0] message_a;

    // outputs are watched from a few cycles after the reset
    reg [3:0] settled = 0;

    always @(posedge clk)
        settled <= {settled[2:0], arst_core_n};

    // the scheduler starts a restart for each request of the open session
    always @(posedge clk) begin
        sweep_restarted <= 1'b0;
        if (smsg_valid && settled[3]) begin
            message_op = smsg_data[95:88];
            message_id = smsg_data[87:80];
            message_a  = smsg_data[74:72];
            if (!session_open)
                closed_sent = closed_sent + 1;
            if (message_op == OP_READ_REQ) begin
                requests     = requests + 1;
                request_time = cycle;
                if (answer_requests)
                    add_event(1'b0, message_id, 3'd0, cycle + 100);
            end else if (message_op == OP_READ_GRANT) begin
                grants = grants + 1;
                if (drop_once[smsg_data[34:32] + message_a])
                    drop_once[smsg_data[34:32] + message_a] = 1'b0;
                else
                    add_result(message_id, message_a, smsg_data[63:32] + {29'd0, message_a}, cycle + 50);
            end else if (message_op == OP_RESTART) begin
                restarts        = restarts + 1;
                restart_time    = cycle;
                sweep_restarted <= session_open;
                if (smsg_data[15:0] != session_epoch)
                    fail("restart request without the session epoch");
            end
        end
    end

    // READ_READY and WRITE_ACK
    always @(posedge clk) begin
        sc_valid <= 1'b0;
        found = 0;
        for (e = 0; e < EVENTS; e = e + 1)
            if (event_used[e] && !found && event_due[e] <= cycle) begin
                found          = 1;
                event_used[e]  = 0;
                sc_valid      <= session_open;
                ctl_write_ack <= event_ack[e];
                ctl_id        <= event_id[e];
                ctl_index     <= event_index[e];
            end
    end

    // A result asks for its slot first, as the media transport does, and
    // checks the LBA and volume of the answer.
    integer r;

    initial begin
        @(posedge arst_core_n);
        forever begin
            @(posedge clk);
            found = -1;
            for (r = EVENTS - 1; r >= 0; r = r - 1)
                if (result_used[r] && result_due[r] <= cycle)
                    found = r;
            if (found >= 0) begin
                r = found;
                result_used[r] = 0;
                rq_id    <= result_id[r];
                rq_index <= result_index[r];
                @(posedge clk);
                @(posedge clk);
                @(posedge clk);
                if (session_open) begin
                    if (!sq_ok)
                        fail("granted sector refused at its header");
                    if (sq_lba != result_lba[r] || sq_volume != 6'd1)
                        fail("sector answer names another LBA or volume");
                    sr_valid <= 1'b1;
                    rr_id    <= result_id[r];
                    rr_index <= result_index[r];
                    rr_slot  <= sq_slot;
                    rr_kind  <= result_kind[result_lba[r][2:0]][1:0];
                    @(posedge clk);
                    sr_valid <= 1'b0;
                end
            end
        end
    end

    // encrypted sectors end their frames 100 cycles after the request
    always @(posedge clk) begin
        sf_valid <= 1'b0;
        if (se_valid && settled[3]) begin
            frame_due   = cycle + 100;
            frame_id    = {6'b010000, 1'b0, se_stripe[0]};
            frame_index = se_index;
            frame_slot  = se_slot;
        end
        if (frame_due >= 0 && frame_due <= cycle) begin
            frame_due  = -1;
            frame_time = cycle;
            sf_valid <= 1'b1;
            wf_id    <= frame_id;
            wf_index <= frame_index;
            wf_slot  <= frame_slot;
            if (answer_writes)
                add_event(1'b1, frame_id, frame_index, cycle + 200);
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    task register_write;
        input [7:0]  address;
        input [31:0] value;
        begin
            @(posedge clk);
            ctl_valid <= 1'b1;
            ctl_write <= 1'b1;
            ctl_addr  <= address;
            ctl_wdata <= value;
            @(posedge clk);
            ctl_valid <= 1'b0;
            ctl_write <= 1'b0;
            repeat (4) @(posedge clk);
        end
    endtask

    reg [31:0] read_value;

    task register_read;
        input [7:0] address;
        begin
            @(posedge clk);
            ctl_valid <= 1'b1;
            ctl_write <= 1'b0;
            ctl_addr  <= address;
            @(posedge clk);
            ctl_valid <= 1'b0;
            @(negedge clk);
            while (!ctl_ack)
                @(negedge clk);
            read_value = ctl_rdata;
        end
    endtask

    task expect_register;
        input [7:0]  address;
        input [31:0] value;
        begin
            register_read(address);
            if (read_value !== value) begin
                $display("       register 0x2%02h read %08h, expected %08h", address, read_value, value);
                fail("register value");
            end
        end
    endtask

    task wait_us;
        input integer us;
        begin
            repeat (90 * us) @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer mark_cycle;
    integer elapsed;

    initial begin
        repeat (10) @(posedge clk);
        arst_core_n  = 1'b1;
        session_open  <= 1'b1;
        repeat (200) @(posedge clk);

        // registers and their reset values
        expect_register(SWEEP_READ_LIMIT, 32'd500);
        expect_register(SWEEP_MEDIA_LIMIT, 32'd10000);
        expect_register(SWEEP_TIMEOUTS, 32'd0);
        register_write(SWEEP_READ_LIMIT, 32'hABCD_000A);
        register_write(SWEEP_MEDIA_LIMIT, 32'd20);
        register_write(SWEEP_TIMEOUTS, 32'hFFFF_FFFF);
        expect_register(SWEEP_READ_LIMIT, 32'd10);
        expect_register(SWEEP_MEDIA_LIMIT, 32'd20);
        expect_register(SWEEP_TIMEOUTS, 32'd0);
        expect_register(8'h4C, 32'd0);

        // READ_REQ without READ_READY
        answer_requests = 0;
        register_write(SWEEP_VOLUME, 32'd1);
        register_write(SWEEP_END, 32'd8);
        register_write(SWEEP_CONTROL, 32'd1);
        wait (requests == 1);
        wait_us(40);
        elapsed = restart_time - request_time;
        $display("request: restart %0d cycles after the READ_REQ", elapsed);
        if (restarts != 1)
            fail("one restart request expected for the READ_REQ");
        if (elapsed <= 20 * 90 || elapsed > 22 * 90)
            fail("READ_REQ restart outside its window");
        expect_register(SWEEP_TIMEOUTS, 32'h0001_0000);

        // The session restarts. Nothing is sent while it is closed, and the
        // stripe asks again in the next session.
        session_open  <= 1'b0;
        wait_us(5);
        answer_requests = 1;
        session_epoch <= 16'h0006;
        session_open  <= 1'b1;
        wait (requests == 2);

        // sector 0 loses its first frame and times out, sector 1 is written
        // and never acknowledged
        drop_once      = 8'b0000_0001;
        result_kind[1] = 8'd0;
        answer_writes  = 0;
        wait (frame_time != 0);
        mark_cycle = frame_time;
        wait_us(40);
        elapsed = restart_time - mark_cycle;
        $display("write: restart %0d cycles after the end of the frame", elapsed);
        if (restarts != 2)
            fail("one restart request expected for the write");
        if (elapsed <= 20 * 90 || elapsed > 22 * 90)
            fail("write restart outside its window");
        expect_register(SWEEP_TIMEOUTS, 32'h0002_0001);

        // next session: the written sector is read again and found under
        // the new key, and the sweep ends
        session_open  <= 1'b0;
        wait_us(5);
        answer_writes  = 1;
        result_kind[1] = 8'd2;
        session_epoch <= 16'h0007;
        session_open  <= 1'b1;
        mark_cycle = cycle;
        while (read_value[2:0] != 3'b100 && cycle < mark_cycle + 90 * 200) begin
            wait_us(5);
            register_read(SWEEP_STATUS);
        end
        if (read_value[5:0] != 6'b000100)
            fail("sweep not done after the restarts");
        expect_register(SWEEP_TIMEOUTS, 32'h0002_0001);

        // a limit of zero turns the wait's limit off
        register_write(SWEEP_MEDIA_LIMIT, 32'd0);
        answer_requests = 0;
        register_write(SWEEP_VOLUME, 32'd1);
        register_write(SWEEP_END, 32'd16);
        register_write(SWEEP_CONTROL, 32'd1);
        wait_us(60);
        if (restarts != 2)
            fail("restart request with the limit off");

        if (closed_sent != 0)
            fail("message sent while the session was closed");
        if (failures == 0)
            $display("PASS: sweep_engine wait limits");
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL: time limit");
        $finish;
    end

endmodule
