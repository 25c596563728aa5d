# Placement repair

source [file join [file dirname [info script]] common.tcl]

open_stage 6_stitch
apply_padding
apply_layer_rules

# Repair slew, load and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize with padding
detailed_placement
check_placement -verbose
check_macros
check_supplies
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
set report_file $build_dir/7_place.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Count cells, area and threshold voltages, taps and macros in the utilization
set cells 0
set cell_area 0.0
set slvt 0
set other_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] ne "CORE"} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[microns [[[block] getCoreArea] dx]] * [microns [[[block] getCoreArea] dy]]}]
set metrics [dict create \
  setup_wns_ps [format %.1f $setup_wns] \
  setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] \
  hold_tns_ps [format %.1f $hold_tns] \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100.0 * ($cell_area + $other_area) / $core_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
set metrics_file [open $build_dir/7_place.metrics w]
dict for {key value} $metrics {
  puts $metrics_file "$key $value"
  puts [format "%-16s %s" $key $value]
}
close $metrics_file

save_stage 7_place 1
