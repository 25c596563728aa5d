# Reserved tracks in the LEF abstract

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set lef_file $::env(CHECK_LEF)
set def_file $::env(CHECK_DEF)
set supply_pin_layer [lindex $strap_layers end]

proc fail_run {message} {
  puts "ERROR: $message"
  puts "abstract check: FAIL"
  exit 1
}

# Read the kit's views and the routed layout
foreach file [list $lef_file $def_file] {
  if {![file exists $file]} {
    fail_run "no file at $file"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "checking $lef_file against $def_file"

# Take each reserved layer's tracks from the layout
set rules [dict create]
foreach name $reserved_track_layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail_run "the layout has no tracks on $name"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set rules $name [list $vertical $origin $count $step $reach]
}

# Mark the reserved tracks that a box comes within spacing of
proc block_tracks {layer_name x1 y1 x2 y2 table} {
  if {![dict exists $::rules $layer_name]} {
    return
  }
  upvar $table cut
  lassign [dict get $::rules $layer_name] vertical origin count step reach
  lassign [expr {$vertical ? [list $x1 $x2] : [list $y1 $y2]}] low high
  set first [expr {int(floor(double($low - $reach - $origin) / $step)) + 1}]
  set last [expr {int(ceil(double($high + $reach - $origin) / $step)) - 1}]
  for {set index [expr {max($first, 0)}]} {$index <= min($last, $count - 1)} {incr index} {
    if {$index % $::reserved_track_step == $::reserved_track_index} {
      dict set cut $layer_name $index 1
    }
  }
}

# Count the whole tracks of a table of cut ones
proc whole_tracks {table} {
  set result [dict create]
  dict for {name rule} $::rules {
    lassign $rule vertical origin count step reach
    set whole {}
    for {set index $::reserved_track_index} {$index < $count} {incr index $::reserved_track_step} {
      if {![dict exists $table $name $index]} {
        lappend whole $index
      }
    }
    dict set result $name $whole
  }
  return $result
}

# Block tracks with the layout's signal wires and vias
set layout_cut [dict create]
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr shapes
      if {![$shape isVia]} {
        block_tracks [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] layout_cut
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
        block_tracks [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] layout_cut
      }
    }
  }
}

# Block tracks with the supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr shapes
      if {![$sbox isVia]} {
        block_tracks [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] layout_cut
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set outline [$via getBBox]
      set dx [expr {[$sbox xMin] - [$outline xMin]}]
      set dy [expr {[$sbox yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        block_tracks [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] layout_cut
      }
    }
  }
}

# Block tracks with the port pins
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer_name [[$box getTechLayer] getName]
      block_tracks $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] layout_cut
      if {!$supply} {
        dict lappend layout_pins [$bterm getName] [list $layer_name \
          [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
  }
}

# Block tracks with the shapes of cells and macros on the reserved layers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $rules [$layer getName]]} {
      continue
    }
    set rect [$box getBox]
    [$inst getTransform] apply $rect
    incr shapes
    block_tracks [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] layout_cut
  }
}
if {$shapes == 0} {
  fail_run "the layout holds no shapes"
}
set layout_whole [whole_tracks $layout_cut]

# Read the abstract's pins and obstructions
set handle [open $lef_file]
set text [read $handle]
close $handle
set macro ""
set section ""
set layer_name ""
set lef_pins [dict create]
set lef_uses [dict create]
set obstructions 0
set lef_cut [dict create]
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    "" - "#" {}
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section [list PIN [lindex $words 1]]
    }
    OBS {
      set section OBS
    }
    USE {
      if {[lindex $section 0] eq "PIN"} {
        dict set lef_uses [lindex $section 1] [lindex $words 1]
      }
    }
    LAYER {
      set layer_name [lindex $words 1]
    }
    RECT {
      if {$section eq "" || $layer_name eq ""} {
        fail_run "a RECT outside a pin or the obstructions: $line"
      }
      if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
        fail_run "unparsed line: $line"
      }
      set box {}
      foreach value [lrange $words 1 4] {
        if {![string is double -strict $value]} {
          fail_run "unparsed line: $line"
        }
        lappend box [expr {round($value * $dbu)}]
      }
      lassign $box x1 y1 x2 y2
      block_tracks $layer_name [expr {$x1 + [$die xMin]}] [expr {$y1 + [$die yMin]}] \
        [expr {$x2 + [$die xMin]}] [expr {$y2 + [$die yMin]}] lef_cut
      if {$section eq "OBS"} {
        incr obstructions
      } else {
        dict lappend lef_pins [lindex $section 1] [list $layer_name {*}$box]
      }
    }
    END {
      if {[llength $words] == 1 ? $section eq "OBS" : [lindex $words 1] eq [lindex $section end]} {
        set section ""
      }
    }
  }
}
if {$macro ne [$block getName]} {
  fail_run "the abstract holds no macro [$block getName]"
}
if {$obstructions == 0} {
  fail_run "the abstract holds no obstruction"
}
set lef_open [whole_tracks $lef_cut]

# Compare the open tracks with the whole ones
set failures 0
foreach name $reserved_track_layers {
  set whole [dict get $layout_whole $name]
  set open [dict get $lef_open $name]
  lassign [dict get $rules $name] vertical origin count step reach
  set reserved [expr {($count - $reserved_track_index + $reserved_track_step - 1) / $reserved_track_step}]
  puts [format "%s: %d reserved tracks, %d whole in the layout, %d open in the abstract" $name $reserved [llength $whole] [llength $open]]
  if {[llength $whole] != [llength $open]} {
    puts "FAIL: $name: [llength $open] reserved tracks open in the abstract, [llength $whole] whole in the layout"
    incr failures
  }
  set extra [lmap index $open {expr {$index in $whole ? [continue] : $index}}]
  set missing [lmap index $whole {expr {$index in $open ? [continue] : $index}}]
  if {[llength $extra] > 0} {
    puts "FAIL: $name: [llength $extra] tracks open in the abstract are cut in the layout, the first [lindex $extra 0]"
    incr failures
  }
  if {[llength $missing] > 0} {
    puts "FAIL: $name: [llength $missing] whole tracks are closed in the abstract, the first [lindex $missing 0]"
    incr failures
  }
}

# Compare the signal pins with the layout's ports
set pin_faults 0
dict for {name boxes} $layout_pins {
  if {![dict exists $lef_pins $name]} {
    incr pin_faults
    set first "$name is missing"
  } elseif {[lsort [dict get $lef_pins $name]] ne [lsort $boxes]} {
    incr pin_faults
    set first "$name differs from the layout"
  }
}
set signal_pins [dict size $layout_pins]
puts "signal pins: $signal_pins in the layout, [expr {[dict size $lef_pins] - [dict size [dict filter $lef_uses value {[PG]*}]]}] in the abstract"
if {$pin_faults > 0} {
  puts "FAIL: $pin_faults signal pins differ from the layout's ports, the first: $first"
  incr failures
}

# Check the supply pins on the top strap layer
foreach {net use} {VDD POWER VSS GROUND} {
  set straps [expr {[dict exists $lef_pins $net] ? [llength [lsearch -all -index 0 [dict get $lef_pins $net] $supply_pin_layer]] : 0}]
  set given [expr {[dict exists $lef_uses $net] ? [dict get $lef_uses $net] : "none"}]
  puts "supply pin $net: $straps shapes on $supply_pin_layer, use $given"
  if {$straps == 0 || $given ne $use} {
    puts "FAIL: supply pin $net needs $supply_pin_layer straps and use $use"
    incr failures
  }
}

if {$failures > 0} {
  puts "abstract check: FAIL"
  exit 1
}
puts "abstract check: PASS"
