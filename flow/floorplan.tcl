# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries SS
read_verilog $netlist
link_design $design
read_constraints

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.1f um2, macro area %.1f um2, %d macros" $cell_area $macro_area [llength $macros]]

# Size the core for the starting utilization
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set die_height [expr {(($die_aspect + 1.0) * $core_margin + sqrt((($die_aspect + 1.0) * $core_margin) ** 2 - $die_aspect * (4.0 * $core_margin ** 2 - $core_target))) / $die_aspect}]
set rows [expr {int(($die_height - 2.0 * $core_margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set sites [expr {int(($die_aspect * $die_height - 2.0 * $core_margin) / $site_width)}]
if {$core_rows > 0} {
  set rows $core_rows
  set sites $core_sites
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2.0 * $core_margin}]
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
puts [format "die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Find each planned macro by its instance name
set planned {}
foreach entry $macro_plan {
  lassign $entry pattern column row
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro pattern $pattern matches [llength $found] instances"
  }
  lappend planned [list [lindex $found 0] $column $row]
}
if {[llength $planned] != [llength $macros]} {
  fail "[llength $macros] macros in the netlist, [llength $planned] in the plan"
}

# Lay out the macro columns
set column_width 0.0
foreach item $planned {
  lassign $item inst column row
  if {$column ne "center"} {
    set column_width [expr {max($column_width, [microns [[$inst getMaster] getWidth]])}]
  }
}
set west_outer_lx [expr {$core_lx + $west_strip}]
set west_inner_lx [expr {$west_outer_lx + $column_width + $macro_channel}]
set east_outer_lx [expr {$core_ux - $column_width}]
set east_inner_lx [expr {$east_outer_lx - $macro_channel - $column_width}]
set center_lx [expr {$west_inner_lx + $column_width}]
set center_ux $east_inner_lx
puts [format "west strip %.2f um, macro pairs %.2f + %.2f + %.2f um, center %.2f um" \
  $west_strip $column_width $macro_channel $column_width [expr {$center_ux - $center_lx}]]

# Put a pin of the macro on the M5 and M4 tracks
proc snap_to_tracks {inst x y orient} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
  if {$orient eq "MY"} {
    set pin_x [expr {$width - $pin_x}]
  }
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set x_grid [[block] findTrackGrid $m5]
  set y_grid [[block] findTrackGrid $m4]
  set x_origin [microns [lindex [$x_grid getGridX] 0]]
  set x_pitch [microns [expr {[lindex [$x_grid getGridX] 1] - [lindex [$x_grid getGridX] 0]}]]
  set y_origin [microns [lindex [$y_grid getGridY] 0]]
  set y_pitch [microns [expr {[lindex [$y_grid getGridY] 1] - [lindex [$y_grid getGridY] 0]}]]
  set x [expr {$x_origin + round(($x + $pin_x - $x_origin) / $x_pitch) * $x_pitch - $pin_x}]
  set y [expr {$y_origin + round(($y + $pin_y - $y_origin) / $y_pitch) * $y_pitch - $pin_y}]
  set height [microns [$master getHeight]]
  if {$x < $::core_lx} { set x [expr {$x + $x_pitch}] }
  if {$x + $width > $::core_ux} { set x [expr {$x - $x_pitch}] }
  if {$y < $::core_ly} { set y [expr {$y + $y_pitch}] }
  if {$y + $height > $::core_uy} { set y [expr {$y - $y_pitch}] }
  return [list [expr {round($x * 1000) / 1000.0}] [expr {round($y * 1000) / 1000.0}]]
}

# Place the macros, pins toward their channel
foreach item $planned {
  lassign $item inst column row
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  switch $column {
    west_outer { set x $west_outer_lx; set orient MY }
    west_inner { set x $west_inner_lx; set orient R0 }
    east_inner { set x [expr {$east_inner_lx + $column_width - $width}]; set orient MY }
    east_outer { set x $east_outer_lx; set orient R0 }
    center     { set x [expr {($center_lx + $center_ux) / 2.0}]; set orient R0 }
  }
  switch $row {
    0     { set y [expr {$core_uy - $height}] }
    1     { set y [expr {($core_ly + $core_uy - $height) / 2.0}] }
    2     { set y $core_ly }
    south { set y [expr {$core_ly + $ftq_macro_lift}] }
  }
  lassign [snap_to_tracks $inst $x $y $orient] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-28s %-18s %-10s %-2s at %8.3f %8.3f" [$inst getName] [$master getName] $column $orient $x $y]
}

# Keep cells out of the macro halos
foreach item $planned {
  set box [[lindex $item 0] getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_ly, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_ux, [microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_uy, [microns [$box yMax]] + $macro_halo)}]]
}

# Drop the rows under the M8 straps, whose rails could not reach M9 there
if {$m8_straps eq "single"} {
  set corridors [lmap strap [plan_m8_straps] {list [lindex $strap 0] 0.0}]
} else {
  set corridors [lmap offset [plan_m8_pairs] {list $offset [expr {$m8_width + $m8_spacing}]}]
}
foreach corridor $corridors {
  lassign $corridor offset reach
  set y1 [dbu [expr {$core_ly + $offset + $m8_width / 2.0 - $row_height}]]
  set y2 [dbu [expr {$core_ly + $offset + $m8_width / 2.0 + $reach + $row_height}]]
  set dropped 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  puts [format "M8 corridor from y %.3f to %.3f um, %d rows dropped" [microns $y1] [microns $y2] $dropped]
}

# Cut rows around macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Order ports by name, bus bits by index
proc port_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> a_base a_bit
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> b_base b_bit
  if {$a_base ne $b_base} {
    return [string compare $a_base $b_base]
  }
  return [expr {($a_bit eq "" ? -1 : $a_bit) - ($b_bit eq "" ? -1 : $b_bit)}]
}

# Spread a group of ports evenly along an edge, on free tracks
proc spread_pins {names layer_name edge low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$edge in {top bottom}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set reserved [expr {$layer_name in $::reserved_track_layers}]
  set die [[block] getDieArea]
  set total [llength $names]
  set index 0
  set previous -1
  foreach name $names {
    set target [expr {[dbu $low] + ($index + 0.5) * ([dbu $high] - [dbu $low]) / $total}]
    set track [expr {max(int(round(double($target - $origin) / $step)), $previous + 1)}]
    while {$reserved && $track % $::reserved_track_step == $::reserved_track_index} {
      incr track
    }
    set previous $track
    set position [microns [expr {$origin + $track * $step}]]
    switch $edge {
      top    { set location [list $position [microns [$die yMax]]] }
      bottom { set location [list $position [microns [$die yMin]]] }
      left   { set location [list [microns [$die xMin]] $position] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
  puts [format "%d pins on the %s edge from %.3f to %.3f um" $total $edge $low $high]
}

# Collect the ports of each edge in the order of its patterns
proc ports_matching {patterns} {
  set groups [dict create]
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        dict lappend groups $pattern [$bterm getName]
        break
      }
    }
  }
  set names {}
  foreach pattern $patterns {
    if {[dict exists $groups $pattern]} {
      lappend names {*}[lsort -command port_order [dict get $groups $pattern]]
    }
  }
  return $names
}

# Place fetch pins north and back-end pins south of the center, the rest west
spread_pins [ports_matching $north_pins] $pin_layer_vertical top $center_lx $center_ux
spread_pins [ports_matching $south_pins] $pin_layer_vertical bottom $center_lx $center_ux
spread_pins [ports_matching $west_pins] $pin_layer_horizontal left $core_ly $core_uy

# Check that every port has a place
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] matches no edge"
  }
}

save_stage 1_floorplan
