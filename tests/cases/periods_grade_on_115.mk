# the grade's clk_syn period, which every check refuses on the 115 MHz configuration
CLK_SYN_PERIOD = 8.000
