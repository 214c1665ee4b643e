# ============================================================================
# ooc_qspi.lpf : QSPI pins and SCK clock for out-of-context runs
# ============================================================================

# SCK, 50 MHz plus a third, through fabric to a primary clock
LOCATE COMP "qspi_sck" SITE "AG28";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
FREQUENCY PORT "qspi_sck" 67 MHz;

# frame and data
LOCATE COMP "qspi_cs_n"  SITE "AG29";
LOCATE COMP "qspi_io[0]" SITE "AG30";
LOCATE COMP "qspi_io[1]" SITE "AG32";
LOCATE COMP "qspi_io[2]" SITE "AH28";
LOCATE COMP "qspi_io[3]" SITE "AH30";
LOCATE COMP "irq_n"      SITE "AH32";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "irq_n"      IO_TYPE=LVCMOS33;
