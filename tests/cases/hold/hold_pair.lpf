LOCATE COMP "osc_clk" SITE "A12";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;

LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
