# Worst slack of one constraints view at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)

# Read the block flat with its parasitics
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Read the view, and stop on any error in it
puts "reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "ERROR: $sdc does not read: $message"
  exit 1
}
puts "read $sdc"

# Report the worst setup and hold slack
puts "worst max slack [format %.2f [worst_slack -max]]"
puts "worst min slack [format %.2f [worst_slack -min]]"

# List the endpoints that the session leaves untimed
puts "untimed endpoints begin"
check_setup -unconstrained_endpoints -verbose
puts "untimed endpoints end"
