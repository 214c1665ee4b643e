// ============================================================================
// secded_72.v : Hsiao (72,64) SECDED encoder and decoder
// ============================================================================
// Check bit j is the parity of the data bits selected by row mask j. The data
// columns are the 56 weight-3 bytes in ascending order, then 8'h1F rotated
// left by 0 to 7, so every row holds 26 data bits. Codeword layout is
// {check[7:0], data[63:0]}.

// Encoder and decoder share this file, so the file name matches neither.
// verilator lint_off DECLFILENAME

module secded_72_encoder (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    localparam [63:0] ROW0 = 64'hF104_2258_44B1_2CB7;
    localparam [63:0] ROW1 = 64'hE308_44A8_8952_555B;
    localparam [63:0] ROW2 = 64'hC710_8931_1264_9A6D;
    localparam [63:0] ROW3 = 64'h8F21_11C2_2388_E38E;
    localparam [63:0] ROW4 = 64'h1F42_1E04_3C0F_03F0;
    localparam [63:0] ROW5 = 64'h3E83_E007_C00F_FC00;
    localparam [63:0] ROW6 = 64'h7CFC_0007_FFF0_0000;
    localparam [63:0] ROW7 = 64'hF8FF_FFF8_0000_0000;

    assign check = {^(data & ROW7), ^(data & ROW6), ^(data & ROW5), ^(data & ROW4),
                    ^(data & ROW3), ^(data & ROW2), ^(data & ROW1), ^(data & ROW0)};

endmodule

module secded_72_decoder (
    input  wire [71:0] code,
    output reg  [63:0] data,
    output wire [7:0]  syndrome,
    output wire        uncorrectable
);

    localparam [63:0] ROW0 = 64'hF104_2258_44B1_2CB7;
    localparam [63:0] ROW1 = 64'hE308_44A8_8952_555B;
    localparam [63:0] ROW2 = 64'hC710_8931_1264_9A6D;
    localparam [63:0] ROW3 = 64'h8F21_11C2_2388_E38E;
    localparam [63:0] ROW4 = 64'h1F42_1E04_3C0F_03F0;
    localparam [63:0] ROW5 = 64'h3E83_E007_C00F_FC00;
    localparam [63:0] ROW6 = 64'h7CFC_0007_FFF0_0000;
    localparam [63:0] ROW7 = 64'hF8FF_FFF8_0000_0000;

    wire [63:0] received = code[63:0];
    wire [7:0]  expected;

    secded_72_encoder u_encoder (.data(received), .check(expected));

    assign syndrome = expected ^ code[71:64];

    // Every column has odd weight, so the parity of the syndrome equals the
    // parity of the whole codeword, which is computed beside the syndrome
    // to keep the flag shallow. An odd syndrome is taken as a single error
    // and an even nonzero one as a double error. Three or more errors in one
    // word are outside the code and can be miscorrected.
    wire codeword_parity = ^code;

    reg [63:0] flip;
    integer i;

    always @* begin
        for (i = 0; i < 64; i = i + 1)
            flip[i] = (syndrome[3:0] == {ROW3[i], ROW2[i], ROW1[i], ROW0[i]}) &&
                      (syndrome[7:4] == {ROW7[i], ROW6[i], ROW5[i], ROW4[i]});
        data = received ^ flip;
    end

    assign uncorrectable = (syndrome != 8'd0) && !codeword_parity;

endmodule

// verilator lint_on DECLFILENAME
