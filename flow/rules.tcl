# Manufacturing rules

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

# Report the padded cells
apply_padding 1

# Hold clock trunks to their layers
apply_layer_rules
puts "signal layers $signal_layers, clock trunk layers $clock_trunk_layers"

# Collect the supply shapes on each reserved layer
set tech [[ord::get_db] getTech]
set supply_boxes [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set boxes [$sbox getViaBoxes]
      } else {
        set boxes [list $sbox]
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer in $reserved_track_layers} {
          dict lappend supply_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

# Block every fourth track, leaving gaps where the grid's vias pass
set die [[block] getDieArea]
set total 0
foreach layer_name $reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set width [$layer getWidth]
  set clearance [expr {[$layer getSpacing] + $width / 2}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
    set span_low [$die yMin]
    set span_high [$die yMax]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set span_low [$die xMin]
    set span_high [$die xMax]
  }
  set cuts [dict create]
  foreach box [expr {[dict exists $supply_boxes $layer_name] ? [dict get $supply_boxes $layer_name] : {}}] {
    lassign $box x1 y1 x2 y2
    if {$vertical} {
      lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
    } else {
      lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
    }
    set first [expr {int(ceil(double($across_low - $clearance - $origin) / $step))}]
    set last [expr {int(floor(double($across_high + $clearance - $origin) / $step))}]
    for {set index $first} {$index <= $last} {incr index} {
      if {$index % $reserved_track_step == $reserved_track_index} {
        dict lappend cuts $index [list [expr {$along_low - $clearance}] [expr {$along_high + $clearance}]]
      }
    }
  }
  set tracks 0
  set pieces 0
  for {set index $reserved_track_index} {$index < $count} {incr index $reserved_track_step} {
    set center [expr {$origin + $index * $step}]
    set low $span_low
    set intervals [expr {[dict exists $cuts $index] ? [lsort -integer -index 0 [dict get $cuts $index]] : {}}]
    lappend intervals [list $span_high $span_high]
    foreach interval $intervals {
      lassign $interval cut_low cut_high
      if {$cut_low > $low} {
        if {$vertical} {
          odb::dbObstruction_create [block] $layer [expr {$center - $width / 2}] $low [expr {$center + $width / 2}] $cut_low
        } else {
          odb::dbObstruction_create [block] $layer $low [expr {$center - $width / 2}] $cut_low [expr {$center + $width / 2}]
        }
        incr pieces
      }
      set low [expr {max($low, $cut_high)}]
    }
    incr tracks
  }
  puts "reserved $tracks of $count $layer_name tracks (every $reserved_track_step, from index $reserved_track_index) in $pieces pieces"
  incr total $tracks
}
puts "reserved tracks $total"

save_stage 4_rules 1
