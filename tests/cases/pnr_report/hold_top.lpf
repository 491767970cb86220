LOCATE COMP "osc_clk" SITE "W25";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_clk" 25 MHZ;
LOCATE COMP "data_out" SITE "D5";
IOBUF PORT "data_out" IO_TYPE=LVCMOS25;
FREQUENCY NET "clk_core" 87.5 MHZ;
