# Functional mode

# Speed grade: sets clk_period
source [file join [file dirname [info script]] grade.sdc]

# Core clock at the grade's period
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable is held off, so the scan data inputs of flops and clock gates stay idle
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Scan lockup latches
# In this mode scan_en is 0 and no flop samples its scan input, yet the scan
# flop still times SI. The lockup latches join the reg_clk flops to clk flops
# in chain 0, so bound those hops like the other crossings instead of timing
# them as same-period paths. They exist from scan stitching on.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
    set_max_delay -ignore_clock_latency $clk_period -from $lockups
    # Skip hold on the lockup hops, since reg_clk and clk are unrelated here
    set_false_path -hold -from $lockups
}
