// ============================================================================
// dp16kd.v : ECP5 block RAM model for netlist simulation
// ============================================================================
// Only the modes that Yosys maps to are modelled: 9, 18 and 36 bits a port,
// both ports the same width, no output register and chip select 0b000. Any
// other setting stops the run at time 0, so it is never simulated wrongly.
`timescale 1ns/1ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";

    // ========================================================================
    // Initial contents
    // ========================================================================
    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
    parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
    parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
    parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
    parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
    parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
    parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
    parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
    parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
    parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
    parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
    parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
    parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
    parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
    parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
    parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // Rows of 18 bits, 16 rows in each INITVAL at a pitch of 20 bits, as in
    // the Yosys block RAM mapping
    reg [17:0] row [0:1023];
    integer r;

    initial begin
        if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) && DATA_WIDTH_A == DATA_WIDTH_B))
            $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: output registers are not modelled");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD %m: chip select decode is not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: reset mode %0s is not modelled", RESETMODE);
        for (r = 0; r < 1024; r = r + 1)
            row[r] = INIT_ALL[(r / 16) * 320 + (r % 16) * 20 +: 18];
    end

    // ========================================================================
    // Port signals
    // ========================================================================
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

    reg [17:0] out_a      = 18'd0;
    reg [17:0] out_b      = 18'd0;
    reg [17:0] out_a_wide = 18'd0;

    // In 36-bit mode port A writes the word and port B reads it, each port
    // carrying one half, and ADA3 to ADA0 are the byte enables.
    wire        wide       = DATA_WIDTH_A == 36;
    wire [35:0] wide_data  = {dib, dia};
    wire [8:0]  wide_word  = ada[13:5];
    wire [8:0]  wide_read  = adb[13:5];

    function [17:0] merge_bytes;
        input [17:0] old_row;
        input [17:0] data;
        input [1:0]  enable;
        begin
            merge_bytes = old_row;
            if (enable[0]) merge_bytes[8:0]  = data[8:0];
            if (enable[1]) merge_bytes[17:9] = data[17:9];
        end
    endfunction

    // ========================================================================
    // Port A
    // ========================================================================
    wire reset_a_async = RESETMODE == "ASYNC" && RSTA;

    always @(posedge clock_a or posedge reset_a_async) begin
        if (reset_a_async) begin
            out_a <= 18'd0;
        end else if (RESETMODE == "SYNC" && RSTA) begin
            out_a <= 18'd0;
        end else if (CEA && select_a) begin
            if (wide) begin
                if (WEA) begin
                    row[{wide_word, 1'b0}] <= merge_bytes(row[{wide_word, 1'b0}], wide_data[17:0], ada[1:0]);
                    row[{wide_word, 1'b1}] <= merge_bytes(row[{wide_word, 1'b1}], wide_data[35:18], ada[3:2]);
                end
            end else if (DATA_WIDTH_A == 18) begin
                if (WEA) begin
                    row[ada[13:4]] <= merge_bytes(row[ada[13:4]], dia, ada[1:0]);
                    if (WRITEMODE_A == "WRITETHROUGH")
                        out_a <= merge_bytes(row[ada[13:4]], dia, ada[1:0]);
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        out_a <= row[ada[13:4]];
                end else begin
                    out_a <= row[ada[13:4]];
                end
            end else begin
                if (WEA) begin
                    row[ada[13:4]] <= merge_bytes(row[ada[13:4]], {dia[8:0], dia[8:0]}, {ada[3], ~ada[3]});
                    if (WRITEMODE_A == "WRITETHROUGH")
                        out_a <= {9'd0, dia[8:0]};
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        out_a <= {9'd0, ada[3] ? row[ada[13:4]][17:9] : row[ada[13:4]][8:0]};
                end else begin
                    out_a <= {9'd0, ada[3] ? row[ada[13:4]][17:9] : row[ada[13:4]][8:0]};
                end
            end
        end
    end

    // ========================================================================
    // Port B
    // ========================================================================
    wire reset_b_async = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clock_b or posedge reset_b_async) begin
        if (reset_b_async) begin
            out_b      <= 18'd0;
            out_a_wide <= 18'd0;
        end else if (RESETMODE == "SYNC" && RSTB) begin
            out_b      <= 18'd0;
            out_a_wide <= 18'd0;
        end else if (CEB && select_b) begin
            if (wide) begin
                out_a_wide <= row[{wide_read, 1'b0}];
                out_b      <= row[{wide_read, 1'b1}];
            end else if (DATA_WIDTH_B == 18) begin
                if (WEB) begin
                    row[adb[13:4]] <= merge_bytes(row[adb[13:4]], dib, adb[1:0]);
                    if (WRITEMODE_B == "WRITETHROUGH")
                        out_b <= merge_bytes(row[adb[13:4]], dib, adb[1:0]);
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        out_b <= row[adb[13:4]];
                end else begin
                    out_b <= row[adb[13:4]];
                end
            end else begin
                if (WEB) begin
                    row[adb[13:4]] <= merge_bytes(row[adb[13:4]], {dib[8:0], dib[8:0]}, {adb[3], ~adb[3]});
                    if (WRITEMODE_B == "WRITETHROUGH")
                        out_b <= {9'd0, dib[8:0]};
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        out_b <= {9'd0, adb[3] ? row[adb[13:4]][17:9] : row[adb[13:4]][8:0]};
                end else begin
                    out_b <= {9'd0, adb[3] ? row[adb[13:4]][17:9] : row[adb[13:4]][8:0]};
                end
            end
        end
    end

    // The low half of a 36-bit read leaves on DOA but is clocked by port B
    wire [17:0] dout_a = wide ? out_a_wide : out_a;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = dout_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
