FREQUENCY PORT "sram_fb_clk" 150 MHZ;
FREQUENCY NET "sram_pll_clk" 150 MHZ;
