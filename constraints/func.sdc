# Functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable is held off, so the scan data inputs of flops and clock gates stay idle
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
