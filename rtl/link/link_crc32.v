// ============================================================================
// link_crc32.v : one-word update of the block CRC-32
// ============================================================================
// Reflected CRC-32 (polynomial 0xEDB88320) as zlib computes it. The word is
// taken as four bytes, bits 31:24 first, each byte least significant bit
// first. The register starts at 32'hFFFF_FFFF and the block carries its
// inverse. The update is linear, so each output bit is the parity of a
// fixed set of state and data bits. The sets are worked out at elaboration
// from the bit-serial definition, because the flat parities map to a
// three-level LUT4 tree where the serial form nests eight deep. With WORDS
// set to 2 the update covers data and then data_next, again as one flat
// parity per bit, because two chained updates map to twice the depth.
// With AHEAD set, crc_in and crc_out are the register advanced by one zero
// word, so only the data taps take the extra zero word.
module link_crc32 #(
    parameter WORDS = 1,
    parameter AHEAD = 0
) (
    input  wire [31:0] crc_in,
    input  wire [31:0] data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] data_next,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] crc_out
);

    localparam [1023:0] STATE_TAPS = tap_table(2'd0);
    localparam [1023:0] DATA_TAPS  = tap_table(2'd1);
    localparam [1023:0] NEXT_TAPS  = tap_table(2'd2);

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_bit
            if (WORDS == 2) begin : g_pair
                assign crc_out[i] = ^(crc_in & STATE_TAPS[32*i +: 32]) ^ ^(data & DATA_TAPS[32*i +: 32]) ^
                                    ^(data_next & NEXT_TAPS[32*i +: 32]);
            end else begin : g_single
                assign crc_out[i] = ^(crc_in & STATE_TAPS[32*i +: 32]) ^ ^(data & DATA_TAPS[32*i +: 32]);
            end
        end
    endgenerate

    // taps[32*i + j]: output bit i depends on state, data or next data bit j
    function [1023:0] tap_table;
        input [1:0] source;
        integer bit_in;
        integer bit_out;
        reg [31:0] response;
        begin
            tap_table = 1024'd0;
            for (bit_in = 0; bit_in < 32; bit_in = bit_in + 1) begin
                case (source)
                    2'd0:    response = serial_update(32'd1 << bit_in, 32'd0);
                    2'd1:    response = serial_update(32'd0, 32'd1 << bit_in);
                    default: response = 32'd0;
                endcase
                if (WORDS == 2 && source == 2'd2)
                    response = serial_update(32'd0, 32'd1 << bit_in);
                else if (WORDS == 2 || (AHEAD != 0 && source == 2'd1))
                    response = serial_update(response, 32'd0);
                for (bit_out = 0; bit_out < 32; bit_out = bit_out + 1)
                    tap_table[32*bit_out + bit_in] = response[bit_out];
            end
        end
    endfunction

    function [31:0] serial_update;
        input [31:0] crc;
        input [31:0] word;
        integer byte_index;
        integer bit_index;
        reg [31:0] state;
        reg        feedback;
        begin
            state = crc;
            for (byte_index = 3; byte_index >= 0; byte_index = byte_index - 1) begin
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                    feedback = state[0] ^ word[8 * byte_index + bit_index];
                    state    = {1'b0, state[31:1]} ^ (feedback ? 32'hEDB8_8320 : 32'h0000_0000);
                end
            end
            serial_update = state;
        end
    endfunction

endmodule
