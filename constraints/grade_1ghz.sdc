# Speed grade 1ghz: the core clock period in ps
set clk_period 1000
