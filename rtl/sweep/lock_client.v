// ============================================================================
// lock_client.v : lock table, stamp, epoch and record in the SRAM
// ============================================================================
// Operations are served one at a time in request order, each with its
// reads, its writes and a settling gap, so a read never meets a write of
// its bucket in the SRAM pipeline. The core side keeps every request until
// its answer has arrived and sends them again after the SRAM side restarts.
module lock_client #(
    parameter CLEAR_WORDS = 262144
) (
    input  wire         clk_core,
    input  wire         arst_core_n,
    input  wire         clk_sram,
    input  wire         arst_sram_n,
    input  wire         board_rst_n,

    // core side
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [2:0]   req_op,
    input  wire [4:0]   req_id,
    input  wire [5:0]   req_volume,
    input  wire [28:0]  req_stripe_first,
    input  wire [28:0]  req_stripe_last,
    input  wire [35:0]  req_data,
    output wire         rsp_valid,
    output wire [2:0]   rsp_op,
    output wire [4:0]   rsp_id,
    output wire         rsp_locked,
    output wire [1:0]   rsp_lock,
    output wire [35:0]  rsp_data,
    input  wire [3:0]   held_valid,
    input  wire [23:0]  held_volume,
    input  wire [115:0] held_stripe,
    output wire         client_ready,
    output reg          restarted,

    // SRAM side
    output wire         rst_sram_n,
    output reg          sram_cmd_valid,
    output reg          sram_cmd_write,
    output reg  [19:0]  sram_cmd_addr,
    output reg  [35:0]  sram_cmd_wdata,
    input  wire         sram_rsp_valid,
    input  wire [35:0]  sram_rsp_rdata
);

    localparam [2:0] OP_LOOKUP  = 3'd0;
    localparam [2:0] OP_INSERT  = 3'd1;
    localparam [2:0] OP_RELEASE = 3'd2;
    localparam [2:0] OP_WRITE   = 3'd3;
    localparam [2:0] OP_READ    = 3'd4;
    localparam [2:0] OP_EPOCH   = 3'd5;

    localparam [19:0] ADDR_STAMP  = 20'h40000;
    localparam [19:0] ADDR_EPOCH  = 20'h40004;
    localparam [19:0] ADDR_RECORD = 20'h40010;

    localparam REQUEST_BITS  = 1 + 3 + 5 + 6 + 29 + 29 + 36;
    localparam RESPONSE_BITS = 1 + 3 + 5 + 1 + 2 + 36;

    // ========================================================================
    // Resets
    // ========================================================================
    // The SRAM side restarts after a reset of either domain, so a new stamp
    // is taken after every core reset too.
    wire rst_core_n;

    reset_sync u_reset_core (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_core_n));
    reset_sync u_reset_sram (.clk(clk_sram), .arst_n(arst_sram_n & arst_core_n), .rst_n(rst_sram_n));

    // ========================================================================
    // Core side: requests kept until answered
    // ========================================================================
    reg  [REQUEST_BITS-2:0] pending [0:7];
    reg  [3:0]              head;
    reg  [3:0]              send;
    reg  [3:0]              tail;

    wire pending_full = (tail - head) == 4'd8;

    assign req_ready = rst_core_n && !pending_full;

    always @(posedge clk_core) begin
        if (req_valid && req_ready)
            pending[tail[2:0]] <= {req_op, req_id, req_volume, req_stripe_first, req_stripe_last, req_data};
    end

    // request and response crossings
    reg                       cross_push;
    reg  [REQUEST_BITS-1:0]   cross_data;
    wire                      cross_full;
    wire [REQUEST_BITS-1:0]   sram_request;
    wire                      sram_request_empty;
    reg                       sram_request_pop;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(REQUEST_BITS), .ADDR_BITS(2)) u_requests (
        .wr_clk   (clk_core),
        .wr_rst_n (arst_core_n),
        .wr_en    (cross_push),
        .wr_data  (cross_data),
        .wr_full  (cross_full),
        .wr_level (),
        .rd_clk   (clk_sram),
        .rd_rst_n (arst_sram_n),
        .rd_en    (sram_request_pop),
        .rd_data  (sram_request),
        .rd_empty (sram_request_empty),
        .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reg                       answer_push;
    reg  [RESPONSE_BITS-1:0]  answer_data;
    wire [RESPONSE_BITS-1:0]  core_answer;
    wire                      core_answer_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(RESPONSE_BITS), .ADDR_BITS(3)) u_answers (
        .wr_clk   (clk_sram),
        .wr_rst_n (arst_sram_n),
        .wr_en    (answer_push),
        .wr_data  (answer_data),
        .wr_full  (),
        .wr_level (),
        .rd_clk   (clk_core),
        .rd_rst_n (arst_core_n),
        .rd_en    (!core_answer_empty),
        .rd_data  (core_answer),
        .rd_empty (core_answer_empty),
        .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SRAM side serving, seen in the core clock
    reg  serving;
    wire serving_core;

    sync_bit u_serving (.clk(clk_core), .rst_n(rst_core_n), .d(serving), .q(serving_core));

    // ------------------------------------------------------------------------
    // Core sequence: write-back of held locks, replay, then ready
    // ------------------------------------------------------------------------
    localparam [1:0] CORE_DOWN      = 2'd0;
    localparam [1:0] CORE_WRITEBACK = 2'd1;
    localparam [1:0] CORE_UP        = 2'd2;

    reg  [1:0] core_state;
    reg  [3:0] held_sent;
    reg  [3:0] writeback_left;
    reg  [2:0] writeback_answers;

    assign client_ready = (core_state == CORE_UP);

    wire answer_internal = core_answer[RESPONSE_BITS-1];
    wire answer_take     = !core_answer_empty;

    assign rsp_valid  = rst_core_n && answer_take && !answer_internal && (core_state == CORE_UP);
    assign rsp_op     = core_answer[RESPONSE_BITS-2 -: 3];
    assign rsp_id     = core_answer[RESPONSE_BITS-5 -: 5];
    assign rsp_locked = core_answer[38];
    assign rsp_lock   = core_answer[37:36];
    assign rsp_data   = core_answer[35:0];

    reg [1:0] writeback_lock;

    always @* begin
        writeback_lock = 2'd0;
        if (writeback_left[0])
            writeback_lock = 2'd0;
        else if (writeback_left[1])
            writeback_lock = 2'd1;
        else if (writeback_left[2])
            writeback_lock = 2'd2;
        else
            writeback_lock = 2'd3;
    end

    always @* begin
        cross_push = 1'b0;
        cross_data = {1'b0, pending[send[2:0]]};
        if (core_state == CORE_WRITEBACK && writeback_left != 4'd0) begin
            cross_push = !cross_full;
            cross_data = {1'b1, OP_INSERT, 3'd0, writeback_lock, held_volume[6*writeback_lock +: 6],
                          held_stripe[29*writeback_lock +: 29], 29'd0, 36'd0};
        end else if (core_state == CORE_UP && send != tail) begin
            cross_push = !cross_full;
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head              <= 4'd0;
            send              <= 4'd0;
            tail              <= 4'd0;
            core_state        <= CORE_DOWN;
            writeback_left    <= 4'd0;
            writeback_answers <= 3'd0;
            restarted         <= 1'b0;
        end else begin
            restarted <= 1'b0;

            if (req_valid && req_ready)
                tail <= tail + 4'd1;
            if (rsp_valid)
                head <= head + 4'd1;

            case (core_state)
                CORE_DOWN: begin
                    if (serving_core) begin
                        core_state        <= CORE_WRITEBACK;
                        writeback_left    <= held_valid;
                        writeback_answers <= 3'd0;
                    end
                end
                CORE_WRITEBACK: begin
                    if (cross_push)
                        writeback_left[writeback_lock] <= 1'b0;
                    if (answer_take && answer_internal)
                        writeback_answers <= writeback_answers + 3'd1;
                    if (writeback_left == 4'd0 &&
                        writeback_answers + {2'd0, answer_take && answer_internal} == count_of(held_sent)) begin
                        core_state <= CORE_UP;
                        send       <= head;
                        restarted  <= 1'b1;
                    end
                    if (!serving_core)
                        core_state <= CORE_DOWN;
                end
                default: begin
                    if (cross_push)
                        send <= send + 4'd1;
                    if (!serving_core) begin
                        core_state <= CORE_DOWN;
                        send       <= head;
                    end
                end
            endcase
        end
    end

    // locks written back in this restart
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            held_sent <= 4'd0;
        else if (core_state == CORE_DOWN)
            held_sent <= held_valid;
    end

    function [2:0] count_of;
        input [3:0] bits;
        begin
            count_of = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    // ========================================================================
    // SRAM side
    // ========================================================================
    reg clear_needed;

    always @(posedge clk_sram or negedge board_rst_n) begin
        if (!board_rst_n)
            clear_needed <= 1'b1;
        else if (serving)
            clear_needed <= 1'b0;
    end

    localparam [3:0] SRAM_START    = 4'd0;
    localparam [3:0] SRAM_STAMP    = 4'd1;
    localparam [3:0] SRAM_RESTAMP  = 4'd2;
    localparam [3:0] SRAM_CLEAR    = 4'd3;
    localparam [3:0] SRAM_IDLE     = 4'd4;
    localparam [3:0] SRAM_READ     = 4'd5;
    localparam [3:0] SRAM_WAIT     = 4'd6;
    localparam [3:0] SRAM_DECIDE   = 4'd7;
    localparam [3:0] SRAM_WRITE    = 4'd8;
    localparam [3:0] SRAM_ANSWER   = 4'd9;
    localparam [3:0] SRAM_SETTLE   = 4'd10;

    localparam GAP_AFTER_READ  = 3;
    localparam GAP_AFTER_WRITE = 3;

    reg  [3:0]  sram_state;
    reg  [13:0] current_stamp;
    reg  [18:0] clear_address;
    reg  [2:0]  since_read;
    reg  [2:0]  since_write;
    reg  [2:0]  reads_issued;
    reg  [2:0]  reads_back;
    reg  [2:0]  reads_wanted;
    reg  [35:0] way_word [0:3];
    reg  [3:0]  write_ways;
    reg  [35:0] write_word;
    reg  [1:0]  write_way;
    reg         second_stripe;
    reg         found_locked;
    reg  [1:0]  found_lock;
    reg  [35:0] read_word;

    // request fields
    wire        op_internal = sram_request[REQUEST_BITS-1];
    wire [2:0]  op_code     = sram_request[REQUEST_BITS-2 -: 3];
    wire [4:0]  op_id       = sram_request[REQUEST_BITS-5 -: 5];
    wire [5:0]  op_volume   = sram_request[REQUEST_BITS-10 -: 6];
    wire [28:0] op_first    = sram_request[REQUEST_BITS-16 -: 29];
    wire [28:0] op_last     = sram_request[REQUEST_BITS-45 -: 29];
    wire [35:0] op_data     = sram_request[35:0];

    wire [28:0] op_stripe   = second_stripe ? op_last : op_first;
    wire [15:0] op_bucket   = op_stripe[15:0] ^ {op_volume, 10'd0};
    wire        op_table    = (op_code == OP_LOOKUP) || (op_code == OP_INSERT) || (op_code == OP_RELEASE);
    wire        op_record   = (op_code == OP_READ) || (op_code == OP_WRITE);
    wire [19:0] op_address  = op_table  ? {2'd0, op_bucket, 2'd0} :
                              op_record ? ADDR_RECORD + {18'd0, op_id[1:0]} : ADDR_EPOCH;

    integer w;
    integer v;

    // ways of the bucket just read
    reg [3:0] way_live;
    reg [3:0] way_match;

    always @* begin
        for (w = 0; w < 4; w = w + 1) begin
            way_live[w]  = way_word[w][35] && (way_word[w][13:0] == current_stamp);
            way_match[w] = way_live[w] && (way_word[w][34:29] == op_volume) &&
                           (way_word[w][28:16] == op_stripe[28:16]);
        end
    end

    reg [1:0] free_way;
    reg [1:0] match_way;
    reg [1:0] match_lock;

    always @* begin
        free_way   = 2'd0;
        match_way  = 2'd0;
        match_lock = 2'd0;
        for (w = 3; w >= 0; w = w - 1) begin
            if (!way_live[w])
                free_way = w[1:0];
            if (way_match[w]) begin
                match_way  = w[1:0];
                match_lock = way_word[w][15:14];
            end
        end
    end

    wire [35:0] insert_entry = {1'b1, op_volume, op_stripe[28:16], op_id[1:0], current_stamp};

    always @(posedge clk_sram or negedge rst_sram_n) begin
        if (!rst_sram_n) begin
            sram_state       <= SRAM_START;
            serving          <= 1'b0;
            current_stamp    <= 14'd0;
            clear_address    <= 19'd0;
            since_read       <= 3'd7;
            since_write      <= 3'd7;
            reads_issued     <= 3'd0;
            reads_back       <= 3'd0;
            reads_wanted     <= 3'd0;
            write_ways       <= 4'd0;
            write_word       <= 36'd0;
            second_stripe    <= 1'b0;
            found_locked     <= 1'b0;
            found_lock       <= 2'd0;
            read_word        <= 36'd0;
            sram_cmd_valid   <= 1'b0;
            sram_cmd_write   <= 1'b0;
            sram_cmd_addr    <= 20'd0;
            sram_cmd_wdata   <= 36'd0;
            sram_request_pop <= 1'b0;
            answer_push      <= 1'b0;
            answer_data      <= {RESPONSE_BITS{1'b0}};
            for (v = 0; v < 4; v = v + 1)
                way_word[v] <= 36'd0;
        end else begin
            sram_cmd_valid   <= 1'b0;
            sram_cmd_write   <= 1'b0;
            sram_request_pop <= 1'b0;
            answer_push      <= 1'b0;

            if (sram_cmd_valid && !sram_cmd_write)
                since_read <= 3'd0;
            else if (since_read != 3'd7)
                since_read <= since_read + 3'd1;
            if (sram_cmd_valid && sram_cmd_write)
                since_write <= 3'd0;
            else if (since_write != 3'd7)
                since_write <= since_write + 3'd1;

            if (sram_rsp_valid) begin
                way_word[reads_back[1:0]] <= sram_rsp_rdata;
                read_word                 <= sram_rsp_rdata;
                reads_back                <= reads_back + 3'd1;
            end

            case (sram_state)
                // new stamp, and the table clear after a board reset or a wrap
                SRAM_START: begin
                    sram_cmd_valid <= 1'b1;
                    sram_cmd_addr  <= ADDR_STAMP;
                    reads_back     <= 3'd0;
                    sram_state     <= SRAM_STAMP;
                end
                SRAM_STAMP: begin
                    if (reads_back != 3'd0 || sram_rsp_valid) begin
                        current_stamp <= (sram_rsp_valid ? sram_rsp_rdata[13:0] : read_word[13:0]) + 14'd1;
                        clear_address <= 19'd0;
                        sram_state    <= SRAM_RESTAMP;
                    end
                end
                // The stamp is written after the clear, so a reset that cuts
                // the clear finds the old stamp and clears again.
                SRAM_RESTAMP: begin
                    if (since_read >= GAP_AFTER_READ) begin
                        if (clear_needed || current_stamp == 14'd0) begin
                            sram_state <= SRAM_CLEAR;
                        end else begin
                            sram_cmd_valid <= 1'b1;
                            sram_cmd_write <= 1'b1;
                            sram_cmd_addr  <= ADDR_STAMP;
                            sram_cmd_wdata <= {22'd0, current_stamp};
                            sram_state     <= SRAM_SETTLE;
                        end
                    end
                end
                SRAM_CLEAR: begin
                    sram_cmd_valid <= 1'b1;
                    sram_cmd_write <= 1'b1;
                    if (clear_address == CLEAR_WORDS) begin
                        sram_cmd_addr  <= ADDR_STAMP;
                        sram_cmd_wdata <= {22'd0, current_stamp};
                        sram_state     <= SRAM_SETTLE;
                    end else begin
                        sram_cmd_addr  <= {1'b0, clear_address};
                        sram_cmd_wdata <= 36'd0;
                        clear_address  <= clear_address + 19'd1;
                    end
                end

                // operations
                SRAM_IDLE: begin
                    serving <= 1'b1;
                    if (!sram_request_empty && !sram_request_pop) begin
                        second_stripe <= 1'b0;
                        found_locked  <= 1'b0;
                        found_lock    <= 2'd0;
                        reads_issued  <= 3'd0;
                        reads_back    <= 3'd0;
                        case (op_code)
                            OP_WRITE: sram_state <= SRAM_WRITE;
                            default:  sram_state <= SRAM_READ;
                        endcase
                        reads_wanted <= op_table ? 3'd4 : 3'd1;
                        write_ways   <= (op_code == OP_WRITE) ? 4'b0001 : 4'b0000;
                        write_word   <= op_data;
                    end
                end
                SRAM_READ: begin
                    if (since_write >= GAP_AFTER_WRITE) begin
                        sram_cmd_valid <= 1'b1;
                        sram_cmd_addr  <= op_address | {18'd0, reads_issued[1:0]};
                        reads_issued   <= reads_issued + 3'd1;
                        if (reads_issued + 3'd1 == reads_wanted)
                            sram_state <= SRAM_WAIT;
                    end
                end
                SRAM_WAIT: begin
                    if (reads_back + {2'd0, sram_rsp_valid} == reads_wanted)
                        sram_state <= SRAM_DECIDE;
                end
                SRAM_DECIDE: begin
                    case (op_code)
                        OP_LOOKUP: begin
                            if (|way_match && !found_locked) begin
                                found_locked <= 1'b1;
                                found_lock   <= match_lock;
                            end
                            if (!second_stripe && op_last != op_first) begin
                                second_stripe <= 1'b1;
                                reads_issued  <= 3'd0;
                                reads_back    <= 3'd0;
                                sram_state    <= SRAM_READ;
                            end else begin
                                sram_state <= SRAM_ANSWER;
                            end
                        end
                        OP_INSERT: begin
                            write_ways <= 4'b0001 << (|way_match ? match_way : free_way);
                            write_word <= insert_entry;
                            sram_state <= SRAM_WRITE;
                        end
                        OP_RELEASE: begin
                            write_ways <= way_match;
                            write_word <= {1'b0, insert_entry[34:0]};
                            sram_state <= SRAM_WRITE;
                        end
                        OP_EPOCH: begin
                            write_ways <= 4'b0001;
                            write_word <= {20'd0, read_word[15:0] + 16'd1};
                            sram_state <= SRAM_WRITE;
                        end
                        default: sram_state <= SRAM_ANSWER;
                    endcase
                end
                SRAM_WRITE: begin
                    if (write_ways == 4'd0) begin
                        sram_state <= SRAM_ANSWER;
                    end else if (since_read >= GAP_AFTER_READ) begin
                        sram_cmd_valid <= 1'b1;
                        sram_cmd_write <= 1'b1;
                        sram_cmd_wdata <= write_word;
                        sram_cmd_addr  <= op_address | {18'd0, write_way};
                        write_ways[write_way] <= 1'b0;
                    end
                end
                SRAM_ANSWER: begin
                    answer_push      <= 1'b1;
                    answer_data      <= {op_internal, op_code, op_id, found_locked, found_lock,
                                         (op_code == OP_EPOCH) ? write_word : read_word};
                    sram_request_pop <= 1'b1;
                    sram_state       <= SRAM_SETTLE;
                end
                default: begin
                    if (since_write >= GAP_AFTER_WRITE && !sram_request_pop)
                        sram_state <= SRAM_IDLE;
                end
            endcase
        end
    end

    // the lowest way still to be written
    always @* begin
        write_way = 2'd0;
        for (w = 3; w >= 0; w = w - 1)
            if (write_ways[w])
                write_way = w[1:0];
    end

endmodule
