# Abstract and netlist views

source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_libraries SS
read_db $build_dir/final.odb

set view_dir $build_dir/views
file mkdir $view_dir
write_verilog $view_dir/$design.v

set tech [[ord::get_db] getTech]
set supply_pin_layer [lindex $strap_layers end]
set die [[block] getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]

# Add a box to the shapes of its layer, as the span across the reserved tracks
# on the reserved layers and as the layer's name elsewhere
proc add_shape {layer x1 y1 x2 y2} {
  set name [$layer getName]
  dict set ::used_layers $name [$layer getType]
  if {$name ni $::reserved_track_layers} {
    return
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    dict lappend ::spans $name [list $x1 $x2]
  } else {
    dict lappend ::spans $name [list $y1 $y2]
  }
}
set used_layers [dict create]
set spans [dict create]

# Collect the signal routing, vias by their boxes on each layer
set via_boxes [dict create]
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      add_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {![dict exists $via_boxes $via]} {
      set outline [$via getBBox]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] \
          [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] \
          [expr {[$box xMax] - [$outline xMin]}] [expr {[$box yMax] - [$outline yMin]}]]
      }
      dict set via_boxes $via $boxes
    }
    foreach box [dict get $via_boxes $via] {
      lassign $box layer x1 y1 x2 y2
      add_shape $layer [expr {[$shape xMin] + $x1}] [expr {[$shape yMin] + $y1}] \
        [expr {[$shape xMin] + $x2}] [expr {[$shape yMin] + $y2}]
    }
  }
}

# Collect the supply wires and keep the M9 straps as supply pins
set supply_pins [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach box $boxes {
        set layer [$box getTechLayer]
        add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if {[$layer getName] eq $supply_pin_layer && ![$sbox isVia]} {
          dict lappend supply_pins [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

# Collect the port pins
set signal_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] $boxes]
}

# Collect the cells' and macros' own shapes, each master's once
set master_shapes [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_shapes $master]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set reserved_boxes {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] eq "CUT"} {
        continue
      }
      dict set used_layers [$layer getName] [$layer getType]
      if {[$layer getName] in $reserved_track_layers} {
        lappend reserved_boxes $box
      }
    }
    dict set master_shapes $master $reserved_boxes
  }
  foreach box [dict get $master_shapes $master] {
    set rect [$box getBox]
    [$inst getTransform] apply $rect
    add_shape [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Find the reserved tracks that no shape comes within spacing of
# The flow's own blockages on these tracks are not collected above, since they
# reserve the tracks and are no metal of the block.
set corridors [dict create]
foreach layer_name $reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set cut [dict create]
  foreach span [expr {[dict exists $spans $layer_name] ? [dict get $spans $layer_name] : {}}] {
    lassign $span low high
    set first [expr {($low - $reach - $origin) / $step + 1}]
    set last [expr {-((-($high + $reach - $origin)) / $step) - 1}]
    for {set index [expr {max($first, 0)}]} {$index <= min($last, $count - 1)} {incr index} {
      dict set cut $index 1
    }
  }
  set open {}
  for {set index $reserved_track_index} {$index < $count} {incr index $reserved_track_step} {
    if {![dict exists $cut $index]} {
      set center [expr {$origin + $index * $step}]
      lappend open [list [expr {$center - $reach}] [expr {$center + $reach}]]
    }
  }
  set reserved [expr {($count - $reserved_track_index + $reserved_track_step - 1) / $reserved_track_step}]
  puts "$layer_name: [llength $open] of $reserved reserved tracks run whole from edge to edge"
  dict set corridors $layer_name $open
}

# Write the abstract
proc microns_text {value} {
  return [format %.3f [expr {double($value) / [[block] getDbUnitsPerMicron]}]]
}
proc rect_text {x1 y1 x2 y2} {
  return "RECT [microns_text [expr {$x1 - $::die_x}]] [microns_text [expr {$y1 - $::die_y}]]\
    [microns_text [expr {$x2 - $::die_x}]] [microns_text [expr {$y2 - $::die_y}]] ;"
}
set lef [open $view_dir/$design.lef w]
puts $lef "# Written by make views"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS [[block] getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns_text [$die dx]] BY [microns_text [$die dy]] ;"

# Write the signal pins as drawn
foreach pin $signal_pins {
  lassign $pin name direction boxes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef "    PORT"
  foreach box [lsort -index 0 $boxes] {
    lassign $box layer x1 y1 x2 y2
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect_text $x1 $y1 $x2 $y2]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Write the supply straps as pins
foreach net [lsort [dict keys $supply_pins]] {
  set use [[[block] findNet $net] getSigType]
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $supply_pin_layer ;"
  foreach box [lsort -integer -index 0 [lsort -unique [dict get $supply_pins $net]]] {
    puts $lef "        [rect_text {*}$box]"
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Block every layer in use over the die, and the reserved layers between the
# whole reserved tracks
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $used_layers $name] || [$layer getType] ni {ROUTING IMPLANT}} {
    continue
  }
  puts $lef "    LAYER $name ;"
  if {![dict exists $corridors $name]} {
    puts $lef "      [rect_text [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
    continue
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set low [expr {$vertical ? [$die xMin] : [$die yMin]}]
  set die_high [expr {$vertical ? [$die xMax] : [$die yMax]}]
  foreach corridor [concat [dict get $corridors $name] [list [list $die_high $die_high]]] {
    lassign $corridor corridor_low corridor_high
    if {$corridor_low > $low} {
      if {$vertical} {
        puts $lef "      [rect_text $low [$die yMin] $corridor_low [$die yMax]]"
      } else {
        puts $lef "      [rect_text [$die xMin] $low [$die xMax] $corridor_low]"
      }
    }
    set low [expr {max($low, $corridor_high)}]
  }
}
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
puts "wrote $view_dir/$design.lef"
