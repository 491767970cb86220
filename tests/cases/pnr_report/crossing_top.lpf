LOCATE COMP "osc_clk" SITE "W25";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_clk" 25 MHZ;
LOCATE COMP "rgmii_rxc[0]" SITE "K4";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
LOCATE COMP "rgmii_rxc[1]" SITE "N6";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
LOCATE COMP "mdc" SITE "E6";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n" SITE "D5";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "link_rx_clk" SITE "H3";
IOBUF PORT "link_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_rx_clk" 300 MHZ;
LOCATE COMP "spi_sck" SITE "AA22";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "AA23";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "AB24";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "AA24";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "reload_n" SITE "AB25";
IOBUF PORT "reload_n" IO_TYPE=LVCMOS33 DRIVE=8;
FREQUENCY NET "clk_tx" 125 MHZ;
FREQUENCY NET "clk_core" 87.5 MHZ;
FREQUENCY NET "eclk_link_tx" 300 MHZ;
FREQUENCY NET "clk_link_tx" 150 MHZ;
FREQUENCY NET "clk_link_rx" 150 MHZ;
