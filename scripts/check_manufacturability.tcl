# Manufacturability rules on the routed layout

package require json

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/reports/manufacturability.rpt"}]
set listed_per_rule 50

proc fail_run {message} {
  puts "ERROR: $message"
  puts "manufacturability check: FAIL"
  exit 1
}

# Read the kit's views and the layout
if {![file exists $def_file]} {
  fail_run "no layout at $def_file"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "checking $def_file"

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box_text {box} {
  lassign $box x1 y1 x2 y2
  return "([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])"
}

# List the shapes of a net's routing as {layer x1 y1 x2 y2}, vias as one shape on each of their layers
proc wire_shapes {net} {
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
      if {$via eq "NULL"} {
        fail_run "a via of net [$net getName] has no definition"
      }

      # Place the via's boxes from its outline, since the shape holds only the outline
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

# Read every signal net's routing once
set routes [dict create]
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set shapes [wire_shapes $net]
  if {[llength $shapes] > 0} {
    dict set routes $net $shapes
    incr routed
  }
}
puts "$routed of $signal_nets signal nets carry routing"
if {$routed == 0} {
  fail_run "the layout holds no signal routing, so the rules can't be judged"
}

set report {}
set totals [dict create]
proc record {rule text} {
  dict incr ::totals $rule
  if {[dict get $::totals $rule] <= $::listed_per_rule} {
    lappend ::report "  $text"
  }
}

# Rule 1: clock trunk layers

# Find the clock ports named in design.json
set handle [open $root/design.json]
set design [json::json2dict [read $handle]]
close $handle
set clock_ports {}
foreach clock [dict get $design clocks] {
  lappend clock_ports [dict get $clock port]
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $mterm
    }
  }
  return $pins
}

# Walk each clock from its port through buffers, inverters and clock gates
# A clock gate is a tree cell here, so a gate that drives registers is a leaf
# driver and the net into it belongs to the trunk.
set trunk_nets {}
set leaf_nets 0
set visited [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail_run "clock port $port is not in the layout"
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set inputs [signal_pins $master INPUT]
      set outputs [signal_pins $master OUTPUT]
      set output ""
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isBlock]} {
        set output [lindex $outputs 0]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
        set output [$master findMTerm GCLK]
      }
      if {$output eq ""} {
        incr sinks
        continue
      }
      set next [[[$iterm getInst] findITerm [$output getName]] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
    if {$sinks == 0} {
      lappend trunk_nets $net
    } else {
      incr leaf_nets
    }
  }
}
puts "clock nets: [llength $trunk_nets] trunk nets above the leaf drivers, $leaf_nets leaf nets"

# A trunk pin is reached by a via stack from M6 down to the pin's layer, and the
# router may jog on each layer it passes to meet the next layer's track, and run
# along the pin to an access point. Wiring below M6 is allowed within one row
# height plus one track pitch of each layer from M1 to M5 of the pin's outline.
lassign [split $clock_trunk_layers -] trunk_low trunk_high
set trunk_layers {}
foreach layer [$tech getLayers] {
  set number [$layer getNumber]
  if {$number >= [[$tech findLayer $trunk_low] getNumber] && $number <= [[$tech findLayer $trunk_high] getNumber]} {
    lappend trunk_layers [$layer getName]
  }
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set landing $site_height
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer $trunk_low] getRoutingLevel]} {
    incr landing [$layer getPitch]
  }
}
puts "trunk layers $trunk_layers, landing within [microns $landing] um of a pin"

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

lappend report "Rule 1: clock nets above the leaf drivers on $clock_trunk_layers, apart from landings within [microns $landing] um of a pin ([llength $trunk_nets] nets)"
dict set totals trunk 0
set unrouted_trunks 0
foreach net $trunk_nets {
  if {![dict exists $routes $net]} {
    incr unrouted_trunks
    record trunk "[$net getName]: no routing"
    continue
  }
  set pins [pin_boxes $net]
  set low_shapes 0
  set stray 0
  set farthest 0
  foreach shape [dict get $routes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $trunk_layers} {
      continue
    }
    incr low_shapes
    set near 0
    foreach pin $pins {
      lassign $pin u1 v1 u2 v2
      if {$x1 >= $u1 - $landing && $y1 >= $v1 - $landing && $x2 <= $u2 + $landing && $y2 <= $v2 + $landing} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr stray
      if {$stray == 1} {
        set first "$layer [box_text [lrange $shape 1 4]]"
      }

      # Measure how far the shape reaches beyond the nearest pin
      set reach ""
      foreach pin $pins {
        lassign $pin u1 v1 u2 v2
        set beyond [expr {max($u1 - $x1, $v1 - $y1, $x2 - $u2, $y2 - $v2)}]
        if {$reach eq "" || $beyond < $reach} {
          set reach $beyond
        }
      }
      set farthest [expr {max($farthest, $reach)}]
    }
  }
  if {$stray > 0} {
    record trunk "[$net getName]: $stray of $low_shapes shapes off the trunk layers away from a pin, up to [microns $farthest] um beyond one, first on $first"
  }
}

# Rule 2: padding of cells with many signal pins
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set gap_needed [expr {$padding_sites * $site_width}]
set padded_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set pins [expr {[llength [signal_pins $master INPUT]] + [llength [signal_pins $master OUTPUT]] + [llength [signal_pins $master INOUT]]}]
    if {$pins >= $padding_min_signal_pins} {
      dict set padded_masters [$master getName] 1
    }
  }
}

# Fill and decap cells have no signal pins and are put into every gap after
# routing, so they may stand in the padding.
set rows [dict create]
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail_run "cell [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set padded [dict exists $padded_masters [$master getName]]
  incr padded_count $padded
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
lappend report "Rule 2: one site ([microns $site_width] um) of padding beside each of $padded_count cells with $padding_min_signal_pins or more signal pins"
dict set totals padding 0
dict for {y cells} $rows {
  set previous ""
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne ""} {
      lassign $previous left_x1 left_x2 left_padded left_name
      lassign $cell right_x1 right_x2 right_padded right_name
      set gap [expr {$right_x1 - $left_x2}]
      if {($left_padded || $right_padded) && $gap < $gap_needed} {
        record padding "$left_name and $right_name [microns $gap] um apart at y [microns $y]"
      }
    }
    set previous $cell
  }
}

# Rule 3: reserved tracks
lappend report "Rule 3: no signal wire on every ${reserved_track_step}th track of [join $reserved_track_layers { and }], from index $reserved_track_index"
dict set totals tracks 0
set track_rules [dict create]
foreach layer_name $reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail_run "the layout has no tracks on $layer_name"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set patterns [$grid getNumGridPatternsX]
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    set patterns [$grid getNumGridPatternsY]
    lassign [$grid getGridPatternY 0] origin count step
  }
  if {$patterns != 1} {
    fail_run "$layer_name has $patterns track patterns, where one is expected"
  }
  dict set track_rules $layer_name [list [$layer getDirection] $origin $count $step [expr {[$layer getWidth] / 2}]]
  puts "$layer_name: tracks from [microns $origin] um every [microns $step] um, $count in all"
}

# Return the reserved track that a span across the tracks touches, or -1
proc reserved_track {rule low high} {
  lassign $rule direction origin count step half_width
  set first [expr {int(ceil(double($low - $half_width - $origin) / $step))}]
  set last [expr {int(floor(double($high + $half_width - $origin) / $step))}]
  for {set index [expr {max($first, 0)}]} {$index <= min($last, $count - 1)} {incr index} {
    if {$index % $::reserved_track_step == $::reserved_track_index} {
      return $index
    }
  }
  return -1
}

dict for {net shapes} $routes {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {![dict exists $track_rules $layer]} {
      continue
    }
    set rule [dict get $track_rules $layer]
    if {[lindex $rule 0] eq "VERTICAL"} {
      set index [reserved_track $rule $x1 $x2]
    } else {
      set index [reserved_track $rule $y1 $y2]
    }
    if {$index >= 0} {
      record tracks "[$net getName]: $layer track $index at [box_text [list $x1 $y1 $x2 $y2]]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $track_rules $layer]} {
        continue
      }
      set rule [dict get $track_rules $layer]
      if {[lindex $rule 0] eq "VERTICAL"} {
        set index [reserved_track $rule [$box xMin] [$box xMax]]
      } else {
        set index [reserved_track $rule [$box yMin] [$box yMax]]
      }
      if {$index >= 0} {
        record tracks "port [$bterm getName]: pin on $layer track $index"
      }
    }
  }
}

# Rule 4: whole reserved tracks
# A track is whole when no shape of any net comes within the layer's spacing of
# a wire on it, from die edge to die edge. Supply shapes there count as violations.
lappend report "Rule 4: no supply shape within spacing of a reserved track, so that each runs whole"
dict set totals supply 0
proc reserved_tracks {rule low high clearance} {
  lassign $rule direction origin count step half_width
  set first [expr {int(ceil(double($low - $clearance - $half_width + 1 - $origin) / $step))}]
  set last [expr {int(floor(double($high + $clearance + $half_width - 1 - $origin) / $step))}]
  set tracks {}
  for {set index [expr {max($first, 0)}]} {$index <= min($last, $count - 1)} {incr index} {
    if {$index % $::reserved_track_step == $::reserved_track_index} {
      lappend tracks $index
    }
  }
  return $tracks
}
proc across {rule box} {
  lassign $box x1 y1 x2 y2
  if {[lindex $rule 0] eq "VERTICAL"} {
    return [list $x1 $x2]
  }
  return [list $y1 $y2]
}
proc supply_boxes {sbox} {
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  if {$via eq "NULL"} {
    fail_run "a supply via has no definition"
  }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  if {[llength $boxes] == 0} {
    fail_run "supply via [$via getName] has no shapes"
  }
  return $boxes
}
set blocked [dict create]
set supply_on [dict create]
foreach layer_name $reserved_track_layers {
  dict set blocked $layer_name {}
  dict set supply_on $layer_name 0
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [supply_boxes $sbox] {
        set shape [lassign $box layer_name]
        if {![dict exists $track_rules $layer_name]} {
          continue
        }
        set rule [dict get $track_rules $layer_name]
        set tracks [reserved_tracks $rule {*}[across $rule $shape] [[$tech findLayer $layer_name] getSpacing]]
        if {[llength $tracks] > 0} {
          dict incr supply_on $layer_name
          record supply "[$net getName]: $layer_name shape at [box_text $shape] near track [join $tracks {, }]"
          dict lappend blocked $layer_name {*}$tracks
        }
      }
    }
  }
}
dict for {net shapes} $routes {
  foreach shape $shapes {
    set layer_name [lindex $shape 0]
    if {[dict exists $track_rules $layer_name]} {
      set rule [dict get $track_rules $layer_name]
      dict lappend blocked $layer_name {*}[reserved_tracks $rule {*}[across $rule [lrange $shape 1 end]] [[$tech findLayer $layer_name] getSpacing]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $track_rules $layer_name]} {
        set rule [dict get $track_rules $layer_name]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend blocked $layer_name {*}[reserved_tracks $rule {*}[across $rule $shape] [[$tech findLayer $layer_name] getSpacing]]
      }
    }
  }
}
set whole_lines {}
foreach layer_name $reserved_track_layers {
  lassign [dict get $track_rules $layer_name] direction origin count step
  set reserved 0
  for {set index $reserved_track_index} {$index < $count} {incr index $reserved_track_step} {
    incr reserved
  }
  set cut [llength [lsort -unique -integer [dict get $blocked $layer_name]]]
  set line [format "%s: %d of %d reserved tracks whole from edge to edge, %d supply shapes on reserved tracks" \
    $layer_name [expr {$reserved - $cut}] $reserved [dict get $supply_on $layer_name]]
  lappend whole_lines $line
  puts $line
}

# Write the report
set summary [list \
  [list "clock trunk layers" [dict get $totals trunk] nets] \
  [list "padding" [dict get $totals padding] "cell pairs"] \
  [list "reserved tracks" [dict get $totals tracks] shapes] \
  [list "supply on tracks" [dict get $totals supply] shapes]]
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "Manufacturability rules"
puts $handle "layout $def_file"
puts $handle ""
puts $handle [format "%-20s %10s  %s" rule violations counted]
foreach item $summary {
  puts $handle [format "%-20s %10d  %s" {*}$item]
}
puts $handle ""
puts $handle "Trunk nets are the clock nets, traced from each clock port through buffers, inverters"
puts $handle "and clock gates, that drive no register, latch or SRAM clock pin. Their wiring off"
puts $handle "$clock_trunk_layers counts only where it reaches more than [microns $landing] um beyond every pin of the net."
puts $handle "Padding is measured between neighbors in a row, where fill and decap cells are left out."
puts $handle "Reserved tracks are those that the flow blocks, and every wire, via and port pin of a"
puts $handle "signal net on them counts."
puts $handle ""
puts $handle "Whole reserved tracks"
foreach line $whole_lines {
  puts $handle "  $line"
}
puts $handle ""
foreach line $report {
  puts $handle $line
}
puts $handle ""
puts $handle "Each rule lists its first $listed_per_rule violations."
close $handle
puts "wrote $report_file"

# Report each rule
set failed 0
foreach item $summary {
  lassign $item rule count unit
  if {$count > 0} {
    puts "FAIL: $rule: $count violations ($unit)"
    incr failed
  } else {
    puts "pass: $rule: no violation"
  }
}
foreach line $report {
  if {[string match "  *" $line]} {
    puts $line
  }
}
if {$failed > 0} {
  puts "manufacturability check: FAIL"
  exit 1
}
puts "manufacturability check: PASS"
