// ============================================================================
// control_packer.v : message queue into control blocks of 7 messages
// ============================================================================
// A message whose turn comes while the queue is empty leaves an empty slot,
// so a block never waits for a later message.
module control_packer #(
    parameter ADDR_BITS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,

    input  wire         msg_valid,
    output reg          msg_ready,
    input  wire [95:0]  msg_data,

    output wire         block_ready,
    input  wire         beat_ready,
    output wire [63:0]  beat_data
);

    localparam DEPTH = 1 << ADDR_BITS;

    wire [95:0]        head;
    wire               empty;
    wire [ADDR_BITS:0] count;
    reg                slot_used;
    reg  [3:0]         beat;

    wire take       = beat_ready;
    wire first_half = !beat[0] && (beat != 4'd14);
    wire pop        = take && beat[0] && slot_used;

    wire push = msg_valid && msg_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(96), .ADDR_BITS(ADDR_BITS)) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .push      (push),
        .push_data (msg_data),
        .full      (),
        .pop       (pop),
        .head      (head),
        .empty     (empty),
        .count     (count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ready from the count of the next cycle
    wire [ADDR_BITS:0] count_next = count + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, pop && !empty};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            msg_ready <= 1'b0;
        else
            msg_ready <= flush || (count_next != DEPTH[ADDR_BITS:0]);
    end

    assign block_ready = !empty && (beat == 4'd0);
    wire   beat_last   = (beat == 4'd14);

    wire use_now = first_half ? !empty : slot_used;

    assign beat_data = !use_now   ? 64'd0 :
                       first_half ? head[95:32] : {head[31:0], 32'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_used <= 1'b0;
            beat      <= 4'd0;
        end else begin
            if (take) begin
                beat <= beat_last ? 4'd0 : beat + 4'd1;
                if (first_half)
                    slot_used <= !empty && !flush;
            end
            if (flush) begin
                slot_used <= 1'b0;
                beat      <= 4'd0;
            end
        end
    end

endmodule
