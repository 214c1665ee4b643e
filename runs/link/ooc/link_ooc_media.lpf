# ============================================================================
# link_ooc_media.lpf : media endpoint pins and clocks, banks 3 and 2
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
# Media link receive, bank 3
# ----------------------------------------------------------------------------
LOCATE COMP "link_rx_clk"      SITE "R26";
IOBUF  PORT "link_rx_clk"      IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_rx_clk"   300 MHZ;
LOCATE COMP "link_rx_data[0]"  SITE "R27";
LOCATE COMP "link_rx_data[1]"  SITE "R29";
LOCATE COMP "link_rx_data[2]"  SITE "U29";
LOCATE COMP "link_rx_data[3]"  SITE "P31";
LOCATE COMP "link_rx_data[4]"  SITE "N32";
LOCATE COMP "link_rx_data[5]"  SITE "R32";
LOCATE COMP "link_rx_data[6]"  SITE "T32";
LOCATE COMP "link_rx_data[7]"  SITE "Y26";
IOBUF  PORT "link_rx_data[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[4]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[6]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link_rx_data[7]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# Media link transmit, bank 2
# ----------------------------------------------------------------------------
LOCATE COMP "link_tx_clk"      SITE "D29";
IOBUF  PORT "link_tx_clk"      IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[0]"  SITE "B32";
LOCATE COMP "link_tx_data[1]"  SITE "F30";
LOCATE COMP "link_tx_data[2]"  SITE "F31";
LOCATE COMP "link_tx_data[3]"  SITE "H31";
LOCATE COMP "link_tx_data[4]"  SITE "K31";
LOCATE COMP "link_tx_data[5]"  SITE "L31";
LOCATE COMP "link_tx_data[6]"  SITE "H27";
LOCATE COMP "link_tx_data[7]"  SITE "K27";
IOBUF  PORT "link_tx_data[0]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[1]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[2]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[3]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[4]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[5]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[6]"  IO_TYPE=LVDS;
IOBUF  PORT "link_tx_data[7]"  IO_TYPE=LVDS;
