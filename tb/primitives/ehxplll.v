// ============================================================================
// ehxplll.v : ECP5 EHXPLLL behavioural clock generator
// ============================================================================
`timescale 1ns/1ps

module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    parameter CLKI_DIV         = 1;
    parameter CLKFB_DIV        = 1;
    parameter CLKOP_DIV        = 8;
    parameter CLKOS_DIV        = 8;
    parameter CLKOS2_DIV       = 8;
    parameter CLKOS3_DIV       = 8;
    parameter CLKOP_ENABLE     = "ENABLED";
    parameter CLKOS_ENABLE     = "DISABLED";
    parameter CLKOS2_ENABLE    = "DISABLED";
    parameter CLKOS3_ENABLE    = "DISABLED";
    parameter CLKOP_CPHASE     = 0;
    parameter CLKOS_CPHASE     = 0;
    parameter CLKOS2_CPHASE    = 0;
    parameter CLKOS3_CPHASE    = 0;
    parameter CLKOP_FPHASE     = 0;
    parameter CLKOS_FPHASE     = 0;
    parameter CLKOS2_FPHASE    = 0;
    parameter CLKOS3_FPHASE    = 0;
    parameter FEEDBK_PATH      = "CLKOP";
    parameter CLKOP_TRIM_POL   = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL   = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA  = "DIVA";
    parameter OUTDIVIDER_MUXB  = "DIVB";
    parameter OUTDIVIDER_MUXC  = "DIVC";
    parameter OUTDIVIDER_MUXD  = "DIVD";
    parameter PLL_LOCK_MODE    = 0;
    parameter PLL_LOCK_DELAY   = 200;
    parameter STDBY_ENABLE     = "DISABLED";
    parameter REFIN_RESET      = "DISABLED";
    parameter SYNC_ENABLE      = "DISABLED";
    parameter INT_LOCK_STICKY  = "ENABLED";
    parameter DPHASE_SOURCE    = "DISABLED";
    parameter PLLRST_ENA       = "DISABLED";
    parameter INTFB_WAKE       = "DISABLED";

    // ------------------------------------------------------------------------
    // Frequency plan
    // ------------------------------------------------------------------------
    // The feedback divider sets the frequency of the output named by
    // FEEDBK_PATH, and that output's divider then sets the VCO.
    localparam FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                                CLKOP_DIV;

    // Lock is reported this many input cycles after CLKI starts, far sooner
    // than the silicon so that short runs stay short
    localparam LOCK_CYCLES = 64;

    real    input_period;
    real    vco_period;
    real    last_input_edge;
    real    origin;
    integer input_edges;
    reg     running;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    initial begin
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK   = 1'b0;
        running         = 1'b0;
        input_edges     = 0;
        last_input_edge = 0.0;
        input_period    = 0.0;
        vco_period      = 0.0;
        if (FEEDBK_PATH != "CLKOP"  && FEEDBK_PATH != "CLKOS"  && FEEDBK_PATH != "CLKOS2" &&
            FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "INT_OS" &&
            FEEDBK_PATH != "INT_OS2" && FEEDBK_PATH != "INT_OS3")
            $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    end

    // ------------------------------------------------------------------------
    // Input period measurement and lock
    // ------------------------------------------------------------------------
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            input_edges = 0;
            running     = 1'b0;
            LOCK        = 1'b0;
        end else begin
            if (input_edges > 0)
                input_period = $realtime - last_input_edge;
            last_input_edge = $realtime;
            if (input_edges < LOCK_CYCLES)
                input_edges = input_edges + 1;
            if (input_edges == 2) begin
                vco_period = input_period * CLKI_DIV * 1.0 / (CLKFB_DIV * FEEDBACK_DIV);
                origin     = $realtime;
                running    = 1'b1;
            end
            if (input_edges == LOCK_CYCLES)
                LOCK = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Output clocks
    // ------------------------------------------------------------------------
    // Every output is computed from one time origin, so outputs of one PLL
    // keep their phase relation and no rounding error accumulates.
    task automatic run_output;
        input integer divider;
        input integer cphase;
        input integer fphase;
        input integer which;
        real    half;
        real    offset;
        real    period;
        real    next_edge;
        integer count;
        reg     level;
        begin
            wait (running);
            period = vco_period * divider;
            half   = period / 2.0;
            offset = ((cphase - (divider - 1)) + fphase / 8.0) * vco_period;
            while (offset < 0.0)
                offset = offset + period;
            while (offset >= period)
                offset = offset - period;
            count = 0;
            level = 1'b0;
            while (running) begin
                next_edge = origin + offset + count * half;
                if (next_edge > $realtime)
                    #(next_edge - $realtime);
                level = ~level;
                case (which)
                    0: CLKOP  = level;
                    1: CLKOS  = level;
                    2: CLKOS2 = level;
                    default: CLKOS3 = level;
                endcase
                count = count + 1;
            end
            case (which)
                0: CLKOP  = 1'b0;
                1: CLKOS  = 1'b0;
                2: CLKOS2 = 1'b0;
                default: CLKOS3 = 1'b0;
            endcase
        end
    endtask

    initial if (CLKOP_ENABLE == "ENABLED")
        forever run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);

    initial if (CLKOS_ENABLE == "ENABLED")
        forever run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);

    initial if (CLKOS2_ENABLE == "ENABLED")
        forever run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);

    initial if (CLKOS3_ENABLE == "ENABLED")
        forever run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
