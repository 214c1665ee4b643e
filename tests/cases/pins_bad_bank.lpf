# ============================================================================
# pins_bad_bank.lpf : SRAM address pin in a link bank
# ============================================================================
# expect: plan is bank 1

# ----------------------------------------------------------------------------
# Oscillator, bank 0
# ----------------------------------------------------------------------------
FREQUENCY PORT "clk_osc"          100 MHZ;
LOCATE COMP "clk_osc"          SITE "B3";
IOBUF  PORT "clk_osc"          IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# host link TX, bank 7
# ----------------------------------------------------------------------------
LOCATE COMP "host_tx_clk"      SITE "H2";
LOCATE COMP "host_tx_data[0]"  SITE "D4";
LOCATE COMP "host_tx_data[1]"  SITE "B1";
LOCATE COMP "host_tx_data[2]"  SITE "F3";
LOCATE COMP "host_tx_data[3]"  SITE "F2";
LOCATE COMP "host_tx_data[4]"  SITE "K2";
LOCATE COMP "host_tx_data[5]"  SITE "L2";
LOCATE COMP "host_tx_data[6]"  SITE "H6";
LOCATE COMP "host_tx_data[7]"  SITE "K6";
IOBUF  PORT "host_tx_clk"      IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[0]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[1]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[2]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[3]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[4]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[5]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[6]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[7]"  IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# host link RX, bank 6
# ----------------------------------------------------------------------------
FREQUENCY PORT "host_rx_clk"      300 MHZ;
LOCATE COMP "host_rx_clk"      SITE "P5";
LOCATE COMP "host_rx_data[0]"  SITE "P2";
LOCATE COMP "host_rx_data[1]"  SITE "R3";
LOCATE COMP "host_rx_data[2]"  SITE "N1";
LOCATE COMP "host_rx_data[3]"  SITE "U2";
LOCATE COMP "host_rx_data[4]"  SITE "R1";
LOCATE COMP "host_rx_data[5]"  SITE "W3";
LOCATE COMP "host_rx_data[6]"  SITE "T1";
LOCATE COMP "host_rx_data[7]"  SITE "V1";
IOBUF  PORT "host_rx_clk"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[4]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[6]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[7]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# media link TX, bank 2
# ----------------------------------------------------------------------------
LOCATE COMP "media_tx_clk"     SITE "H31";
LOCATE COMP "media_tx_data[0]" SITE "D29";
LOCATE COMP "media_tx_data[1]" SITE "B32";
LOCATE COMP "media_tx_data[2]" SITE "F30";
LOCATE COMP "media_tx_data[3]" SITE "F31";
LOCATE COMP "media_tx_data[4]" SITE "K31";
LOCATE COMP "media_tx_data[5]" SITE "L31";
LOCATE COMP "media_tx_data[6]" SITE "H27";
LOCATE COMP "media_tx_data[7]" SITE "K27";
IOBUF  PORT "media_tx_clk"     IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[0]" IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[1]" IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[2]" IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[3]" IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[4]" IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[5]" IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[6]" IO_TYPE=LVDS;
IOBUF  PORT "media_tx_data[7]" IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# media link RX, bank 3
# ----------------------------------------------------------------------------
FREQUENCY PORT "media_rx_clk"     300 MHZ;
LOCATE COMP "media_rx_clk"     SITE "P28";
LOCATE COMP "media_rx_data[0]" SITE "P31";
LOCATE COMP "media_rx_data[1]" SITE "R30";
LOCATE COMP "media_rx_data[2]" SITE "N32";
LOCATE COMP "media_rx_data[3]" SITE "U31";
LOCATE COMP "media_rx_data[4]" SITE "R32";
LOCATE COMP "media_rx_data[5]" SITE "W30";
LOCATE COMP "media_rx_data[6]" SITE "T32";
LOCATE COMP "media_rx_data[7]" SITE "V32";
IOBUF  PORT "media_rx_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "media_rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# SRAM data, bank 0
# ----------------------------------------------------------------------------
LOCATE COMP "sram_dq[0]"       SITE "A2";
LOCATE COMP "sram_dq[1]"       SITE "A3";
LOCATE COMP "sram_dq[2]"       SITE "A4";
LOCATE COMP "sram_dq[3]"       SITE "A5";
LOCATE COMP "sram_dq[4]"       SITE "D7";
LOCATE COMP "sram_dq[5]"       SITE "C7";
LOCATE COMP "sram_dq[6]"       SITE "B7";
LOCATE COMP "sram_dq[7]"       SITE "A7";
LOCATE COMP "sram_dq[8]"       SITE "F8";
LOCATE COMP "sram_dq[9]"       SITE "E8";
LOCATE COMP "sram_dq[10]"      SITE "D8";
LOCATE COMP "sram_dq[11]"      SITE "C8";
LOCATE COMP "sram_dq[12]"      SITE "B8";
LOCATE COMP "sram_dq[13]"      SITE "A8";
LOCATE COMP "sram_dq[14]"      SITE "F9";
LOCATE COMP "sram_dq[15]"      SITE "D9";
LOCATE COMP "sram_dq[16]"      SITE "C9";
LOCATE COMP "sram_dq[17]"      SITE "A9";
LOCATE COMP "sram_dq[18]"      SITE "F10";
LOCATE COMP "sram_dq[19]"      SITE "E10";
LOCATE COMP "sram_dq[20]"      SITE "D10";
LOCATE COMP "sram_dq[21]"      SITE "C10";
LOCATE COMP "sram_dq[22]"      SITE "B10";
LOCATE COMP "sram_dq[23]"      SITE "A10";
LOCATE COMP "sram_dq[24]"      SITE "F11";
LOCATE COMP "sram_dq[25]"      SITE "E11";
LOCATE COMP "sram_dq[26]"      SITE "D11";
LOCATE COMP "sram_dq[27]"      SITE "C11";
LOCATE COMP "sram_dq[28]"      SITE "B11";
LOCATE COMP "sram_dq[29]"      SITE "A11";
LOCATE COMP "sram_dq[30]"      SITE "F13";
LOCATE COMP "sram_dq[31]"      SITE "D13";
LOCATE COMP "sram_dq[32]"      SITE "C13";
LOCATE COMP "sram_dq[33]"      SITE "A13";
LOCATE COMP "sram_dq[34]"      SITE "F14";
LOCATE COMP "sram_dq[35]"      SITE "E14";
IOBUF  PORT "sram_dq[0]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[1]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[2]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[3]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[4]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[5]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[6]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[7]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[8]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[9]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[10]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[11]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[12]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[13]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[14]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[15]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[16]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[17]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[18]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[19]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[20]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[21]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[22]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[23]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[24]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[25]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[26]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[27]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[28]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[29]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[30]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[31]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[32]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[33]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[34]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[35]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ----------------------------------------------------------------------------
# SRAM address and control, bank 1
# ----------------------------------------------------------------------------
LOCATE COMP "sram_clk"         SITE "A22";
LOCATE COMP "sram_ce_n"        SITE "B22";
LOCATE COMP "sram_we_n"        SITE "C22";
LOCATE COMP "sram_oe_n"        SITE "D22";
LOCATE COMP "sram_adv_ld"      SITE "E22";
LOCATE COMP "sram_bw_n[0]"     SITE "F22";
LOCATE COMP "sram_bw_n[1]"     SITE "A23";
LOCATE COMP "sram_bw_n[2]"     SITE "B23";
LOCATE COMP "sram_bw_n[3]"     SITE "C23";
LOCATE COMP "sram_addr[0]"     SITE "D23";
LOCATE COMP "sram_addr[1]"     SITE "E23";
LOCATE COMP "sram_addr[2]"     SITE "F23";
LOCATE COMP "sram_addr[3]"     SITE "A24";
LOCATE COMP "sram_addr[4]"     SITE "C24";
LOCATE COMP "sram_addr[5]"     SITE "D24";
LOCATE COMP "sram_addr[6]"     SITE "F24";
LOCATE COMP "sram_addr[7]"     SITE "A25";
LOCATE COMP "sram_addr[8]"     SITE "B25";
LOCATE COMP "sram_addr[9]"     SITE "C25";
LOCATE COMP "sram_addr[10]"    SITE "D25";
LOCATE COMP "sram_addr[11]"    SITE "E25";
LOCATE COMP "sram_addr[12]"    SITE "F25";
LOCATE COMP "sram_addr[13]"    SITE "A26";
LOCATE COMP "sram_addr[14]"    SITE "B26";
LOCATE COMP "sram_addr[15]"    SITE "C26";
LOCATE COMP "sram_addr[16]"    SITE "D26";
LOCATE COMP "sram_addr[17]"    SITE "A28";
LOCATE COMP "sram_addr[18]"    SITE "A29";
LOCATE COMP "sram_addr[19]"    SITE "C29";
IOBUF  PORT "sram_clk"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_ce_n"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_we_n"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_oe_n"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_adv_ld"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_bw_n[0]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_bw_n[1]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_bw_n[2]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_bw_n[3]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[0]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[1]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[2]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[3]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[4]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[5]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[6]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[7]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[8]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[9]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[10]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[11]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[12]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[13]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[14]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[15]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[16]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[17]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[18]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_addr[19]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ----------------------------------------------------------------------------
# Management, bank 4
# ----------------------------------------------------------------------------
FREQUENCY PORT "qspi_sck"         50 MHZ;
LOCATE COMP "qspi_sck"         SITE "AM28";
LOCATE COMP "qspi_cs_n"        SITE "AM29";
LOCATE COMP "qspi_io[0]"       SITE "AL28";
LOCATE COMP "qspi_io[1]"       SITE "AK28";
LOCATE COMP "qspi_io[2]"       SITE "AK32";
LOCATE COMP "qspi_io[3]"       SITE "AJ32";
LOCATE COMP "rst_n"            SITE "AM30";
LOCATE COMP "irq_n"            SITE "AL30";
IOBUF  PORT "qspi_sck"         IO_TYPE=LVCMOS33;
IOBUF  PORT "qspi_cs_n"        IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "qspi_io[0]"       IO_TYPE=LVCMOS33;
IOBUF  PORT "qspi_io[1]"       IO_TYPE=LVCMOS33;
IOBUF  PORT "qspi_io[2]"       IO_TYPE=LVCMOS33;
IOBUF  PORT "qspi_io[3]"       IO_TYPE=LVCMOS33;
IOBUF  PORT "rst_n"            IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "irq_n"            IO_TYPE=LVCMOS33;
