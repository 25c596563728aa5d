# Shared stage steps

set flow_config [file join [file dirname [info script]] config.tcl]
source $flow_config

# Read one corner's libraries, or several as named corners
proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib [dict get $::corner_libs $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set ::sdc_messages {}
  foreach line [split [utl::teeStringEnd] "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      lappend ::sdc_messages $line
    }
  }
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_wire_rc -clock -layers [split $::clock_trunk_layers -]
  set_dont_use $::dont_use_cells

  # Restore the settings, since the constraints set globals of their own
  uplevel #0 [list source $::flow_config]
}

proc open_stage {name {corners SS}} {
  set_thread_count $::threads
  read_libraries $corners
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name {def 0}} {
  file mkdir $::build_dir
  write_db $::build_dir/$name.odb
  if {$def} {
    write_def $::build_dir/$name.def
  }
  puts "saved $::build_dir/$name.odb"
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Find horizontal bands that cross the core between macro rows
proc free_bands {clearance} {
  set core [[block] getCoreArea]
  set spans {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [expr {[microns [$box yMin]] - $clearance}] [expr {[microns [$box yMax]] + $clearance}]]
    }
  }
  set bands {}
  set low [microns [$core yMin]]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span y1 y2
    if {$y1 > $low} {
      lappend bands [list $low $y1]
    }
    set low [expr {max($low, $y2)}]
  }
  if {$low < [microns [$core yMax]]} {
    lappend bands [list $low [microns [$core yMax]]]
  }
  return $bands
}

# Put M8 pairs in the bands, the ground strap on a ground rail and the power strap on a power rail
proc plan_m8_pairs {} {
  set core [[block] getCoreArea]
  set core_ly [microns [$core yMin]]
  set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
  set span [expr {2.0 * $::m8_width + $::m8_spacing}]
  set offsets {}
  foreach band [free_bands $::m8_clearance] {
    lassign $band y1 y2
    if {$y2 - $y1 < $span + 4.0 * $row_height} {
      continue
    }
    set rail [expr {round((($y1 + $y2 - $span + $::m8_width) / 2.0 - $core_ly) / (2.0 * $row_height))}]
    lappend offsets [expr {$rail * 2.0 * $row_height - $::m8_width / 2.0}]
  }
  return $offsets
}

# Put one M8 strap on a rail of its own net in each band too narrow for a pair
proc plan_m8_straps {} {
  set core_ly [microns [[[block] getCoreArea] yMin]]
  set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
  set straps {}
  foreach band [free_bands $::m8_clearance] {
    lassign $band y1 y2
    set rail [expr {round((($y1 + $y2) / 2.0 - $core_ly) / $row_height)}]
    set center [expr {$core_ly + $rail * $row_height}]
    if {$center - $::m8_width / 2.0 < $y1 || $center + $::m8_width / 2.0 > $y2} {
      continue
    }
    set net [expr {$rail % 2 ? $::power_net : $::ground_net}]
    lappend straps [list [expr {$center - $::m8_width / 2.0 - $core_ly}] $net]
  }
  return $straps
}

# Pad every cell with five or more signal pins, as the kit's LEF gives them
proc apply_padding {{report 0}} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      if {$pins >= $::padding_min_signal_pins} {
        lappend masters $master
      }
    }
  }
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  if {$report} {
    set used [dict create]
    foreach inst [[block] getInsts] {
      if {[lsearch -exact $masters [$inst getMaster]] >= 0} {
        dict incr used [[$inst getMaster] getName]
      }
    }
    puts "padding of $::padding_sites site on each side for [llength $masters] masters with $::padding_min_signal_pins or more signal pins"
    set total 0
    foreach name [lsort [dict keys $used]] {
      puts [format "padded %6d  %s" [dict get $used $name] $name]
      incr total [dict get $used $name]
    }
    puts "padded instances $total"
  }
}

# Hold signals to their layers and clock trunks to theirs
proc apply_layer_rules {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

# Stop on constraints that match nothing and on untimed endpoints
proc check_constraints {} {
  if {[llength $::sdc_messages] > 0} {
    fail "the constraints gave [llength $::sdc_messages] warnings, the first: [lindex $::sdc_messages 0]"
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [utl::teeStringEnd]
  if {[string match -nocase {*warning*} $text]} {
    fail "unconstrained or unclocked endpoints"
  }
  puts "constraints: every endpoint is timed and every name matches"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 % $grid || $y1 % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        fail "macro $name overlaps another macro"
      }
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  puts "macros: [llength $boxes] fixed, on the grid, inside the core, apart"
}

# Stop on a supply pin that is not on its net
proc check_supplies {} {
  global_connect
  set missing 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr missing
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$missing > 0} {
    fail "$missing supply pins are not connected"
  }
  puts "supplies: every supply pin is connected"
}

# Find the clock nets above the leaf drivers, walking from each clock port
# through buffers, inverters and clock gates
proc clock_trunk_nets {} {
  set trunks {}
  set visited [dict create]
  set pending {}
  foreach port $::clock_ports {
    lappend pending [[[block] findBTerm $port] getNet]
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set inputs 0
      set outputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          lappend outputs [$mterm getName]
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && ![$master isBlock]} {
        set output [lindex $outputs 0]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
        set output GCLK
      } else {
        incr sinks
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
    if {$sinks == 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Clock trunk wiring below the trunk layers
# A trunk pin is reached by a via stack from the lowest trunk layer down to the
# pin, and the manufacturability rules allow wiring below the trunk layers
# within one row height plus one track pitch of each layer below them, around
# each pin of the net. This is the rule that the own manufacturability check
# applies to the routed database.
proc trunk_landing {} {
  set tech [[ord::get_db] getTech]
  set trunk_low [lindex [split $::clock_trunk_layers -] 0]
  set level [[$tech findLayer $trunk_low] getRoutingLevel]
  set landing [[[lindex [[block] getRows] 0] getSite] getHeight]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $level} {
      incr landing [$layer getPitch]
    }
  }
  return $landing
}

# Each shape of a net's wiring, vias as their boxes: {layer x1 y1 x2 y2}
proc net_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set dx [expr {[$shape xMin] - [$outline xMin]}]
      set dy [expr {[$shape yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  return $shapes
}

# Shapes of trunk nets below the trunk layers that lie outside every pin's
# landing window: {net layer x1 y1 x2 y2 window}, the window being that of the
# nearest pin
proc trunk_strays {nets} {
  set tech [[ord::get_db] getTech]
  lassign [split $::clock_trunk_layers -] trunk_low trunk_high
  set low [[$tech findLayer $trunk_low] getNumber]
  set high [[$tech findLayer $trunk_high] getNumber]
  set landing [trunk_landing]
  set strays {}
  foreach net $nets {
    set windows {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $landing}] [expr {[$box yMin] - $landing}] \
        [expr {[$box xMax] + $landing}] [expr {[$box yMax] + $landing}]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend windows [list [expr {[$box xMin] - $landing}] [expr {[$box yMin] - $landing}] \
            [expr {[$box xMax] + $landing}] [expr {[$box yMax] + $landing}]]
        }
      }
    }
    foreach shape [net_wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      set number [[$tech findLayer $layer] getNumber]
      if {$number >= $low && $number <= $high} {
        continue
      }
      set nearest ""
      set reach ""
      foreach window $windows {
        lassign $window u1 v1 u2 v2
        set beyond [expr {max($u1 - $x1, $v1 - $y1, $x2 - $u2, $y2 - $v2)}]
        if {$reach eq "" || $beyond < $reach} {
          set reach $beyond
          set nearest $window
        }
      }
      if {$reach ne "" && $reach > 0} {
        lappend strays [list $net $layer $x1 $y1 $x2 $y2 $nearest]
      }
    }
  }
  return $strays
}

# Give each port that meets logic directly a buffer of its own
# Timing repair may take out a port's buffer on a critical path. Each input
# port must drive buffers only, and each output port be driven by one, so that
# the block's edge stays the same for the top. Returns the ports buffered.
proc buffer_bare_ports {cell} {
  set buffered {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $::clock_ports} {
      continue
    }
    # Scan inputs enter their chain at a flop's scan input, as stitching leaves them
    if {[string match "$::scan_in_port\\\[*" [$bterm getName]]} {
      continue
    }
    set bare 0
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
        if {[llength $lib_cell] == 0 || ![get_property [lindex $lib_cell 0] is_buffer]} {
          set bare 1
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set lib_cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
        if {[llength $lib_cell] == 0 || ![get_property [lindex $lib_cell 0] is_buffer]} {
          set bare 1
        }
      }
    }
    if {$bare} {
      set name [string map {[ _ ] _} [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${name}_port_buffer -net_name ${name}_port
      } else {
        insert_buffer -buffer_cell $cell -load_pins [list [$bterm getName]] -buffer_name ${name}_port_buffer -net_name ${name}_port
      }
      lappend buffered [$bterm getName]
    }
  }
  if {[llength $buffered] > 0} {
    puts "buffered [llength $buffered] ports that met logic: $buffered"
  }
  return $buffered
}

# Input ports that get a buffer of their own at the pin
# Clock and scan inputs are left as the tree and stitching wire them, and an
# input with no load needs none. Stitching gives the scan enable its root
# buffer with the rest of its tree.
proc pin_buffered_ports {{with_scan_enable 1}} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in $::clock_ports || [string match "$::scan_in_port\\\[*" [$bterm getName]]} {
      continue
    }
    if {!$with_scan_enable && [$bterm getName] eq $::scan_enable_port} {
      continue
    }
    if {[llength [$net getITerms]] > 0} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Put a buffer at each input port's pin before global placement, fixed and kept from repair
# Repair may take out a port's buffer and drive the port's loads from a buffer
# near the logic, which loads the pin with the wire between, and the legalizer
# moves a buffer added late away from pins that the rows beside them crowd. A
# buffer that takes every load of its port from the nearest free site to the
# pin, placed before the logic, keeps the pin's load to its input and a few um
# of wire. Its net and the buffer are kept from repair, which works behind it.
proc place_port_buffers {default_cell reach} {
  set rows [spare_rows]
  set farthest 0.0
  set count 0
  foreach bterm [pin_buffered_ports 0] {
    set cell $default_cell
    if {[dict exists $::port_buffer_sizes [$bterm getName]]} {
      set cell [dict get $::port_buffer_sizes [$bterm getName]]
    }
    set width [[[ord::get_db] findMaster $cell] getWidth]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set box [lindex $rows $index 1]
      set dy [expr {abs([$box yMin] + [$box dy] / 2 - $pin_y)}]
      if {$dy > [dbu $reach]} {
        continue
      }
      set fit [spare_fit [lindex $rows $index] $pin_x $width 0]
      if {$fit ne ""} {
        set cost [expr {[lindex $fit 0] + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index [lindex $fit 1]]
        }
      }
    }
    if {$best eq ""} {
      fail "no free site within $reach um of port [$bterm getName]"
    }
    lassign $best cost index start
    lassign [lindex $rows $index] core_row box taken
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [microns $start] [microns [$box yMin]]] -buffer_name ${name}_pin_buffer -net_name ${name}_pin]
    set inst [[block] findInst [get_full_name $buffer]]
    $inst setOrient [$core_row getOrient]
    $inst setLocation $start [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $start [expr {$start + $width}]]
    lset rows $index 2 $taken
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch $buffer
    lassign [[$inst findITerm A] getAvgXY] ok x y
    set farthest [expr {max($farthest, [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
    incr count
  }
  puts [format "put %d port buffers at their pins, the farthest %.1f um away" $count $farthest]
}

# Report input ports that drive more than their own buffer, or one beyond the reach
proc check_port_buffers {reach} {
  set strays {}
  foreach bterm [pin_buffered_ports] {
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    set loads [[$bterm getNet] getITerms]
    set farthest 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set farthest [expr {max($farthest, [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
    }
    if {[llength $loads] != 1 || $farthest > $reach} {
      lappend strays [format "%s (%d loads, %.1f um)" [$bterm getName] [llength $loads] $farthest]
    }
  }
  puts "port buffers: [llength $strays] ports off their own buffer within $reach um[expr {[llength $strays] ? ": [join $strays {, }]" : ""}]"
  return [llength $strays]
}

# Source a hook of the tools in use
# A missing hook stops the stage, because the step it stands for would
# otherwise be left out without a word.
proc tool_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    fail "FLOW_HOOKS is not set, so the stage has no $name hook"
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {![file readable $file]} {
    fail "no $name hook at $file"
  }
  uplevel #0 [list source $file]
}

# Write a stage's worst paths and its figures, at every corner loaded
proc report_stage {name} {
  if {$::port_buffer_reach > 0} {
    check_port_buffers $::port_buffer_reach
  }
  set report_file $::build_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
  report_clock_latency -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

  set cells 0
  set cell_area 0.0
  set other_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master getType] ne "CORE"} {
      set other_area [expr {$other_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [[[block] getCoreArea] dx]] * [microns [[[block] getCoreArea] dy]]}]
  set metrics [dict create \
    setup_wns_ps [format %.1f [sta::worst_slack -max]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]] \
    hold_tns_ps [format %.1f [sta::total_negative_slack -min]] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $other_area) / $core_area}]]]
  set handle [open $::build_dir/$name.metrics w]
  dict for {key value} $metrics {
    puts $handle "$key $value"
    puts [format "%-16s %s" $key $value]
  }
  close $handle
}
