# Detailed route

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 9_groute $repair_corners
apply_layer_rules

# Route in detail on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $build_dir/10_route.drc.rpt \
  -or_seed $route_seed \
  -verbose 1

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Check the filled layout with the router's checker
detailed_route -check_only -output_drc $build_dir/10_route.check.rpt

# Save before extraction, which drops the router's patches
save_stage 10_route 1

# Report at the slow and fast corners on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
foreach corner $repair_corners {
  report_clock_latency -corner $corner -digits 1
}
report_stage 10_route
