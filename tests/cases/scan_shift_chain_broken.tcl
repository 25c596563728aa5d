# Chain 4 with one flop bypassed

set expected_failure "chain 4: scan_out"
set inputs "SCAN_NETLIST=bad.v"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Find the 499th and 500th flops of chain 4
set handle [open $::env(GOOD_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] == 4} {
    set names [lrange $line 2 end]
  }
}
close $handle
set skipped [$block findInst [lindex $names 498]]
set next [$block findInst [lindex $names 499]]

# Feed the 500th flop from the 499th flop's scan input
set net [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $net
puts "bypassed [$skipped getName]"
write_verilog $::env(CASE_DIR)/bad.v
