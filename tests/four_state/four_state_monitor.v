// ============================================================================
// four_state_monitor.v : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_monitor;

    integer settle_ns = 5000;
    integer end_ns    = 60000;
    integer checks    = 0;
    integer unknowns  = 0;
    real    released  = -1.0;
    integer lane;

    // Outputs that control the board, sampled when the DUT drives them
    wire [57:0] controls = {
        tb_top.host_tx_clk,  tb_top.host_tx_data,
        tb_top.media_tx_clk, tb_top.media_tx_data,
        tb_top.sram_clk,     tb_top.sram_addr,
        tb_top.sram_ce_n,    tb_top.sram_we_n,   tb_top.sram_oe_n,
        tb_top.sram_adv_ld,  tb_top.sram_bw_n,
        tb_top.irq_n
    };

    initial begin
        if ($value$plusargs("four_state_settle_ns=%d", settle_ns)) ;
        if ($value$plusargs("four_state_end_ns=%d", end_ns)) ;
    end

    always @(posedge tb_top.rst_n)
        released = $realtime;

    always @(negedge tb_top.rst_n)
        released = -1.0;

    // 1 ns sampling catches every edge of the 150 MHz outputs
    always #1.0 begin
        if (released >= 0.0 && $realtime >= released + settle_ns) begin
            checks = checks + 1;
            if (^controls === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10)
                    $display("%0t four-state: unknown control output %b", $realtime, controls);
            end
            // a floating QSPI line is Z, while X shows a contention or an unknown drive
            for (lane = 0; lane < 4; lane = lane + 1)
                if (tb_top.qspi_io[lane] === 1'bx) begin
                    unknowns = unknowns + 1;
                    if (unknowns <= 10)
                        $display("%0t four-state: unknown on qspi_io[%0d]", $realtime, lane);
                end
        end
        if ($realtime >= end_ns) begin
            if (checks == 0)
                $display("four-state: FAIL, the board reset was never released for %0d ns", settle_ns);
            else if (unknowns != 0)
                $display("four-state: FAIL, %0d of %0d samples with an unknown control output", unknowns, checks);
            else
                $display("four-state: PASS, %0d samples without an unknown control output", checks);
            $finish;
        end
    end

endmodule
