# Margins of the known timing risks at SS

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]

proc fail_run {message} {
  puts "ERROR: $message"
  exit 1
}

# Read the block flat with its parasitics and the functional constraints view
foreach file [list $view_dir/$design.v $view_dir/${design}_SS.spef $view_dir/${design}_func.sdc] {
  if {![file exists $file]} {
    fail_run "no view at $file"
  }
}
foreach lib [dict get $corner_libs SS] {
  read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/${design}_SS.spef
read_sdc $view_dir/${design}_func.sdc

# Report the worst setup path into each group of endpoints
# The fetch address register closes the next-fetch-address loop, and rst_n
# reaches every clk flop without a register stage.
set groups [list \
  "next-fetch-address loop, into pc" [list -to [get_pins u_predict_pipe.pc*/D]] \
  "the loop from a register into pc" [list -from [all_registers -edge_triggered] -to [get_pins u_predict_pipe.pc*/D]] \
  "redirect, from be_redirect_*" [list -from [get_ports be_redirect_*]] \
  "reset, from rst_n" [list -from [get_ports rst_n]]]
foreach {name arguments} $groups {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths] == 0} {
    fail_run "no path for $name"
  }
  set path [lindex $paths 0]
  puts [format "%-40s slack %7.1f ps, %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "%-40s slack %7.1f ps" "whole block" [worst_slack -max]]
