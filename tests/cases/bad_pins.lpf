# REFERENCE CLOCK
LOCATE COMP "ref_clk_p" SITE "C25";
IOBUF PORT "ref_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;

# INPUT GROUP 0
LOCATE COMP "rx0_clk_p" SITE "N6";
IOBUF PORT "rx0_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[0]" SITE "F2";
IOBUF PORT "rx0_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[1]" SITE "F5";
IOBUF PORT "rx0_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[2]" SITE "H5";
IOBUF PORT "rx0_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[3]" SITE "T3";
IOBUF PORT "rx0_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[4]" SITE "H4";
IOBUF PORT "rx0_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[5]" SITE "K5";
IOBUF PORT "rx0_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[6]" SITE "M6";
IOBUF PORT "rx0_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[7]" SITE "K4";
IOBUF PORT "rx0_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx0_data_p[8]" SITE "D4";
IOBUF PORT "rx0_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;

# INPUT GROUP 1
LOCATE COMP "rx1_clk_p" SITE "R4";
IOBUF PORT "rx1_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[0]" SITE "H3";
IOBUF PORT "rx1_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[1]" SITE "K2";
IOBUF PORT "rx1_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[2]" SITE "K3";
IOBUF PORT "rx1_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[3]" SITE "L2";
IOBUF PORT "rx1_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[4]" SITE "K1";
IOBUF PORT "rx1_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[5]" SITE "N1";
IOBUF PORT "rx1_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[6]" SITE "N3";
IOBUF PORT "rx1_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx1_data_p[7]" SITE "P4";
IOBUF PORT "rx1_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# OUTPUT GROUP 0
LOCATE COMP "tx0_clk_p" SITE "J21";
IOBUF PORT "tx0_clk_p" IO_TYPE=LVDS;
LOCATE COMP "tx0_data_p[0]" SITE "F25";
IOBUF PORT "tx0_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "tx0_data_p[1]" SITE "F22";
IOBUF PORT "tx0_data_p[1]" IO_TYPE=LVDS;
LOCATE COMP "tx0_data_p[2]" SITE "K22";
IOBUF PORT "tx0_data_p[2]" IO_TYPE=LVDS;
LOCATE COMP "tx0_data_p[3]" SITE "K23";
IOBUF PORT "tx0_data_p[3]" IO_TYPE=LVDS;

# OUTPUT GROUP 1
LOCATE COMP "tx1_clk_p" SITE "L25";
IOBUF PORT "tx1_clk_p" IO_TYPE=LVDS;
LOCATE COMP "tx1_data_p[0]" SITE "H25";
IOBUF PORT "tx1_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "tx1_data_p[1]" SITE "K25";
IOBUF PORT "tx1_data_p[1]" IO_TYPE=LVDS;
LOCATE COMP "tx1_data_p[2]" SITE "N26";
IOBUF PORT "tx1_data_p[2]" IO_TYPE=LVDS;
LOCATE COMP "tx1_data_p[3]" SITE "P23";
IOBUF PORT "tx1_data_p[3]" IO_TYPE=LVDS;

# RGMII AND MANAGEMENT
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl" SITE "A13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "E11";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "D11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "C11";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "B11";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc" SITE "A10";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "A11";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "C10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "B10";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E10";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "mdc" SITE "D9";
LOCATE COMP "mdio" SITE "C9";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "E8";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# CLOCKS AT THE PINS
FREQUENCY PORT "ref_clk_p" 40 MHZ;
FREQUENCY PORT "rx0_clk_p" 280 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# CLOCKS FROM THE PLLS AND DIVIDERS
FREQUENCY NET "tx_pll_clk" 280 MHZ;
FREQUENCY NET "tx_clk" 140 MHZ;
FREQUENCY NET "rx0_clk" 140 MHZ;
FREQUENCY NET "rx1_clk" 140 MHZ;
FREQUENCY NET "core_clk" 96 MHZ;
FREQUENCY NET "lane_clk" 75 MHZ;
FREQUENCY NET "eth_tx_clk" 125 MHZ;
FREQUENCY NET "eth_tx_clk90" 125 MHZ;
