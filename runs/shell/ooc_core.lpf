# ============================================================================
# ooc_core.lpf : harness pins and core clock for out-of-context runs
# ============================================================================

# core clock, 90 MHz plus a third
LOCATE COMP "clk_core" SITE "C17";
IOBUF PORT "clk_core" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_core" 120 MHz;

# harness
LOCATE COMP "arst_n"   SITE "A10";
LOCATE COMP "scan_in"  SITE "A11";
LOCATE COMP "scan_out" SITE "A13";
IOBUF PORT "arst_n"   IO_TYPE=LVCMOS33;
IOBUF PORT "scan_in"  IO_TYPE=LVCMOS33;
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;
