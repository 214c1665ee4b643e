# ============================================================================
# link_ooc.lpf : host endpoint pins and clocks, banks 6 and 7
# ============================================================================

# ----------------------------------------------------------------------------
# Oscillator and board
# ----------------------------------------------------------------------------
LOCATE COMP "clk_osc"          SITE "B3";
IOBUF  PORT "clk_osc"          IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc"       100 MHZ;
LOCATE COMP "rst_n"            SITE "AM28";
IOBUF  PORT "rst_n"            IO_TYPE=LVCMOS33;
LOCATE COMP "status"           SITE "AM29";
IOBUF  PORT "status"           IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# Host link receive, bank 6
# ----------------------------------------------------------------------------
LOCATE COMP "link_rx_clk"      SITE "R7";
IOBUF  PORT "link_rx_clk"      IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_rx_clk"   300 MHZ;
LOCATE COMP "link_rx_data[0]"  SITE "R6";
LOCATE COMP "link_rx_data[1]"  SITE "R4";
LOCATE COMP "link_rx_data[2]"  SITE "U4";
LOCATE COMP "link_rx_data[3]"  SITE "P2";
LOCATE COMP "link_rx_data[4]"  SITE "N1";
LOCATE COMP "link_rx_data[5]"  SITE "R1";
LOCATE COMP "link_rx_data[6]"  SITE "T1";
LOCATE COMP "link_rx_data[7]"  SITE "Y7";
IOBUF  PORT "link_rx_data[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[4]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[6]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[7]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# Host link transmit, bank 7
# ----------------------------------------------------------------------------
LOCATE COMP "link_tx_clk"      SITE "D4";
IOBUF  PORT "link_tx_clk"      IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[0]"  SITE "B1";
LOCATE COMP "link_tx_data[1]"  SITE "F3";
LOCATE COMP "link_tx_data[2]"  SITE "F2";
LOCATE COMP "link_tx_data[3]"  SITE "H2";
LOCATE COMP "link_tx_data[4]"  SITE "K2";
LOCATE COMP "link_tx_data[5]"  SITE "L2";
LOCATE COMP "link_tx_data[6]"  SITE "H6";
LOCATE COMP "link_tx_data[7]"  SITE "K6";
IOBUF  PORT "link_tx_data[0]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[1]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[2]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[3]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[4]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[5]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[6]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[7]"  IO_TYPE=LVDS;
