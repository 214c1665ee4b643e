// ============================================================================
// delayf.v : ECP5 DELAYF 128-tap input delay model
// ============================================================================
`timescale 1ns/1ps

module DELAYF (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // Tap step, the figure of the vendor simulation library (25 ps);
    // +delayf_tap_ps overrides it to try the receiver at other corners.
    real tap_ns;

    reg [6:0] tap;
    reg       direction_q;

    // Transport delay line. A plain intra-assignment delay cannot be used,
    // because Verilator keeps only one pending update per variable, and at
    // 600 Mb/s up to three edges are in flight in a 3.2 ns line.
    localparam DEPTH = 16;

    real    edge_time [0:DEPTH-1];
    reg     edge_value [0:DEPTH-1];
    integer head;
    integer tail;
    real    last_time;
    real    due;
    integer tap_ps;
    event   queued;

    initial begin
        tap_ns = 0.025;
        if ($value$plusargs("delayf_tap_ps=%d", tap_ps))
            tap_ns = tap_ps / 1000.0;
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "DELAYF %m: DEL_MODE %s is not modelled", DEL_MODE);
        tap         = DEL_VALUE;
        direction_q = 1'b0;
        head        = 0;
        tail        = 0;
        last_time   = 0.0;
        Z           = 1'b0;
    end

    // Tap control: LOADN reloads DEL_VALUE, each falling edge of MOVE steps
    // one tap, DIRECTION 0 adds delay and 1 removes it
    always @(negedge LOADN or negedge MOVE) begin
        if (!LOADN) begin
            tap         <= DEL_VALUE;
            direction_q <= 1'b0;
        end else begin
            direction_q <= DIRECTION;
            if (!DIRECTION && tap != 7'd127)
                tap <= tap + 7'd1;
            else if (DIRECTION && tap != 7'd0)
                tap <= tap - 7'd1;
        end
    end

    assign CFLAG = (tap == 7'd127 && !direction_q) || (tap == 7'd0 && direction_q);

    // Edge queue
    always @(A) begin
        due = $realtime + tap * tap_ns;
        if (due < last_time)
            due = last_time;
        last_time = due;
        if (((tail + 1) % DEPTH) == head)
            $fatal(1, "DELAYF %m: delay line overflow");
        edge_time[tail]  = due;
        edge_value[tail] = A;
        tail = (tail + 1) % DEPTH;
        -> queued;
    end

    initial begin
        forever begin
            if (head == tail)
                @(queued);
            while (head != tail) begin
                if (edge_time[head] > $realtime)
                    #(edge_time[head] - $realtime);
                Z    = edge_value[head];
                head = (head + 1) % DEPTH;
            end
        end
    end

endmodule
