# ============================================================================
# flow_units.lpf : pins and clock of the floorplan test design
# ============================================================================
FREQUENCY PORT "clk" 100 MHZ;

LOCATE COMP "clk"         SITE "AM28";
LOCATE COMP "data_in[0]"  SITE "A2";
LOCATE COMP "data_in[1]"  SITE "A3";
LOCATE COMP "data_in[2]"  SITE "A4";
LOCATE COMP "data_in[3]"  SITE "A5";
LOCATE COMP "data_in[4]"  SITE "D7";
LOCATE COMP "data_in[5]"  SITE "C7";
LOCATE COMP "data_in[6]"  SITE "B7";
LOCATE COMP "data_in[7]"  SITE "A7";
LOCATE COMP "data_out[0]" SITE "F8";
LOCATE COMP "data_out[1]" SITE "E8";
LOCATE COMP "data_out[2]" SITE "D8";
LOCATE COMP "data_out[3]" SITE "C8";
LOCATE COMP "data_out[4]" SITE "B8";
LOCATE COMP "data_out[5]" SITE "A8";
LOCATE COMP "data_out[6]" SITE "F9";
LOCATE COMP "data_out[7]" SITE "D9";
