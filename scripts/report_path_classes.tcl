# Worst setup path of each class of path at SS, on a stage's database
# STAGE names the stage (default 7_place). Stages before the tree are timed with
# ideal clocks and placement parasitics; later stages with propagated clocks,
# and the routed ones with their SPEF when it is there.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place"}]
set stage_number [lindex [split $stage _] 0]
if {![file exists $build_dir/$stage.odb]} {
  fail "no database $build_dir/$stage.odb"
}
if {$stage_number >= 8} {
  set ::clock_tree_built 1
}
open_stage $stage SS
set spef $build_dir/$stage.spef
if {$stage_number >= 10 && [file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$stage_number >= 10} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "stage $stage at SS, [expr {$stage_number >= 8 ? {propagated} : {ideal}}] clocks, $parasitics"

# Registers by unit
proc registers_of {pattern} {
  set found {}
  foreach cell [all_registers -edge_triggered] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set macros [get_cells -quiet *u_macro]
if {[llength $macros] != 13} {
  fail "found [llength $macros] SRAM macros, not 13"
}

# The classes of the speed-grade work: the next-fetch-address loop into pc,
# the SRAM reads, the back-end redirect, the reset, the fetch target queue
set classes [list \
  "next-fetch-address loop, into pc" [list -from [all_registers -edge_triggered] -to [get_pins u_predict_pipe.pc*/D]] \
  "SRAM reads, from the 13 macros" [list -from $macros] \
  "back-end redirect, from be_redirect_*" [list -from [get_ports be_redirect_*]] \
  "back-end commit, from be_commit_*" [list -from [get_ports be_commit_*]] \
  "reset, from rst_n" [list -from [get_ports rst_n]] \
  "fetch target queue, into u_ftq" [list -to [registers_of u_ftq.*]] \
  "fetch outputs, to fetch_*" [list -to [get_ports fetch_*]] \
  "predecode corrections, from fetch_pd_*" [list -from [get_ports fetch_pd_*]] \
  "update engine, into u_update" [list -to [registers_of u_update.*]] \
  "clock gate enables" [list -to [get_pins -quiet -hierarchical */ENA]] \
  "stale-redirect guard, from the FTQ pointers" [list -from [concat [registers_of u_ftq.commit_pointer*] \
    [registers_of u_ftq.enqueue_pointer*] [registers_of u_predict_pipe.restore_q_*]]] \
  "event counters, into u_control" [list -to [registers_of u_control.g_counter*]]]
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path for $name"
  }
  set path [lindex $paths 0]
  puts [format "%-40s %7.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Whatever else leads: the worst endpoints of the whole block
puts "worst endpoints:"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach item [lrange [lsort -real -index 0 $worst] 0 11] {
  puts [format "  %7.1f ps  %s -> %s" {*}$item]
}
set violating 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr violating
}
puts [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $violating]
puts [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
