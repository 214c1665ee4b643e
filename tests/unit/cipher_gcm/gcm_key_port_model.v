// ============================================================================
// gcm_key_port_model.v : key-store read port model for cipher_gcm
// ============================================================================
`timescale 1ns/1ps

module gcm_key_port_model #(
    parameter KEY_FILE = "round_keys.hex"
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   stall_percent,

    input  wire         req_valid,
    output reg          req_ready,
    input  wire [6:0]   req_slot,
    input  wire [4:0]   req_index,
    output reg          rsp_valid,
    output reg  [127:0] rsp_data,
    output reg          rsp_parity_error,

    output reg  [31:0]  requests,
    output reg          bad_request
);

    // entry bit 128 sets the parity error, bit 129 drops the response
    reg [129:0] entries [0:4095];
    integer     i;

    // The sentinel shows a missing or short file in a two-state simulator.
    localparam [129:0] SENTINEL = 130'h0_5E47_14E1_0BAD_F11E_5E47_14E1_0BAD_F11E;

    initial begin
        for (i = 0; i < 4096; i = i + 1)
            entries[i] = SENTINEL;
        $readmemh(KEY_FILE, entries);
        if (entries[4095] === SENTINEL) begin
            $display("FAIL cipher_gcm: round-key file %0s is missing or short", KEY_FILE);
            $fatal(1);
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            req_ready <= 1'b0;
        else
            req_ready <= ($urandom % 100) >= stall_percent;
    end

    // ------------------------------------------------------------------------
    // Three-stage response pipeline
    // ------------------------------------------------------------------------
    reg         valid_1, valid_2;
    reg [129:0] entry_1, entry_2;
    wire        accept = req_valid && req_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1          <= 1'b0;
            valid_2          <= 1'b0;
            rsp_valid        <= 1'b0;
            rsp_data         <= 128'd0;
            rsp_parity_error <= 1'b0;
            requests         <= 32'd0;
            bad_request      <= 1'b0;
        end else begin
            valid_1 <= accept;
            entry_1 <= entries[{req_slot, req_index}];
            valid_2 <= valid_1;
            entry_2 <= entry_1;

            // Junk between responses catches a lane that samples without rsp_valid.
            rsp_valid        <= valid_2 && !entry_2[129];
            rsp_data         <= valid_2 ? entry_2[127:0] : {$urandom, $urandom, $urandom, $urandom};
            rsp_parity_error <= valid_2 ? entry_2[128] : $urandom;

            // G reads round keys 0 to 14 only
            if (accept) begin
                requests <= requests + 1;
                if ((^({req_slot, req_index}) === 1'bx) || req_index > 5'd14)
                    bad_request <= 1'b1;
            end
        end
    end

endmodule
