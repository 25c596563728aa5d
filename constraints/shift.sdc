# Scan shift mode

# Speed grade: sets clk_period, the functional period that bounds the crossings
source [file join [file dirname [info script]] grade.sdc]

# Core clock, slowed to the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable is held on, so every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
