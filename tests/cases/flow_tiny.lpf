# ============================================================================
# flow_tiny.lpf : pins and clocks of the flow test design
# ============================================================================
FREQUENCY PORT "clk_fast" 200 MHZ;
FREQUENCY PORT "clk_slow"  50 MHZ;

LOCATE COMP "clk_fast"    SITE "AM28";
LOCATE COMP "clk_slow"    SITE "AM29";
LOCATE COMP "data_in"     SITE "A2";
LOCATE COMP "data_out[0]" SITE "A3";
LOCATE COMP "data_out[1]" SITE "A4";
LOCATE COMP "data_out[2]" SITE "A5";
LOCATE COMP "data_out[3]" SITE "D7";
