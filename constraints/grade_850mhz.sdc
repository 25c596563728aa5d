# Speed grade 850 MHz (release 1.0): the core clock period in ps
set clk_period 1176
