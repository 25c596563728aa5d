# Global route

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 8_cts $repair_corners
apply_layer_rules

# Hold every clock net above the leaf drivers to the trunk layers
# The layer rule above covers only the router's own clock nets, which leave
# out the nets behind clock gates and those into them.
set trunk_nets [clock_trunk_nets]
puts "[llength $trunk_nets] clock trunk nets"
tool_hook trunk_layers

# Route on the signal layers, clock trunks on theirs
set congestion_file $build_dir/9_groute.congestion.rpt
global_route -congestion_report_file $congestion_file -verbose

# Repair at the slow and fast corners on the routes, then route again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports $port_buffer_cell
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
apply_padding
detailed_placement
check_placement -verbose
global_connect
check_supplies
global_route -congestion_report_file $congestion_file -verbose

# Check antennas
# The kit has no antenna rules and no diode cell, so nothing may be found.
set antennas [check_antennas]
if {$antennas > 0} {
  fail "$antennas antenna violations"
}
puts "antennas: none"

# Report at the slow and fast corners on the routes
estimate_parasitics -global_routing
foreach corner $repair_corners {
  report_clock_latency -corner $corner -digits 1
}
report_stage 9_groute

save_stage 9_groute
