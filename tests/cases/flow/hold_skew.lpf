FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "clk" SITE "B3";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;

LOCATE COMP "d" SITE "B19";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "C19";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
