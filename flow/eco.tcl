# Routed timing repair

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 10_route $repair_corners
apply_layer_rules
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/10_route.spef
}

# Record each net's pins, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Count what needs repair on the extracted wires
# Sign-off read hold 1.6 ps worse than this session on the same layout, so the
# repair keeps a margin.
proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
  return [expr {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $limits > 0}]
}

if {[violations]} {
  # Keep the clock trunks on their layers where the repair reroutes them
  set trunk_nets [clock_trunk_nets]
  tool_hook trunk_layers

  # Make room, then repair in an incremental global route
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  buffer_bare_ports $port_buffer_cell
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_delay_cells
  apply_padding
  detailed_placement
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved
  set after [net_pins]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[[block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "repair touched $touched nets"
  global_route -end_incremental

  # Route the touched nets and fill again
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/11_eco.drc.rpt \
    -or_seed $route_seed \
    -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  detailed_route -check_only -output_drc $build_dir/11_eco.check.rpt
} else {
  puts "nothing to repair"
}

# Route again each clock trunk net that leaves the trunk layers beyond a landing
# The router may drop to a pin from a trunk wire that runs past it rows away,
# on a layer below the trunk layers. Block that layer beyond the nearest pin's
# landing window, for one more pitch of the lowest trunk layer, and route the
# net again, so that its trunk wire comes down within the window. A net that
# strays elsewhere is blocked there too in the next round, with the earlier
# blocks kept. The blocks are taken out once the nets are routed.
set trunk_nets [clock_trunk_nets]
set strays [trunk_strays $trunk_nets]
set blocks {}
set round 0
while {[llength $strays] > 0} {
  incr round
  if {$round > $trunk_route_rounds} {
    fail "[llength $strays] trunk shapes still leave the trunk layers beyond a landing, first on [[lindex $strays 0 0] getName]"
  }
  tool_hook trunk_layers
  set tech [[ord::get_db] getTech]
  set margin [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getPitch]
  set stray_nets [dict create]
  foreach stray $strays {
    lassign $stray net layer x1 y1 x2 y2 window
    lassign $window u1 v1 u2 v2
    dict set stray_nets $net 1
    puts [format "trunk net %s: %s shape (%.3f %.3f) (%.3f %.3f) beyond its landing" [$net getName] $layer \
      [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    # A band along each side of the window that the shape passes
    set bands {}
    set across_x [list [expr {min($u1, $x1)}] [expr {max($u2, $x2)}]]
    set across_y [list [expr {min($v1, $y1)}] [expr {max($v2, $y2)}]]
    if {$y2 > $v2} { lappend bands [list [lindex $across_x 0] $v2 [lindex $across_x 1] [expr {$y2 + $margin}]] }
    if {$y1 < $v1} { lappend bands [list [lindex $across_x 0] [expr {$y1 - $margin}] [lindex $across_x 1] $v1] }
    if {$x2 > $u2} { lappend bands [list $u2 [lindex $across_y 0] [expr {$x2 + $margin}] [lindex $across_y 1]] }
    if {$x1 < $u1} { lappend bands [list [expr {$x1 - $margin}] [lindex $across_y 0] $u1 [lindex $across_y 1]] }
    foreach band $bands {
      lappend blocks [odb::dbObstruction_create [block] [$tech findLayer $layer] {*}$band]
    }
  }
  puts "round $round: [dict size $stray_nets] trunk nets leave the trunk layers: routing them again under [llength $blocks] blocks"
  global_route -start_incremental
  foreach net [dict keys $stray_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/11_eco.drc.rpt \
    -or_seed $route_seed \
    -verbose 1
  set strays [trunk_strays $trunk_nets]
}
if {$round > 0} {
  foreach block $blocks {
    odb::dbObstruction_destroy $block
  }
  puts "trunk nets: every landing within its window"
  detailed_route -check_only -output_drc $build_dir/11_eco.check.rpt
}

# Check that every spare kept its cell and place
if {[llength $spare_logic] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  check_spares
}

# Save before extraction, which drops the router's patches
save_stage 11_eco 1
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Report at the slow and fast corners on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
foreach corner $repair_corners {
  report_clock_latency -corner $corner -digits 1
}
report_stage 11_eco
