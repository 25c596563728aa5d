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

# Block every fourth track from edge to edge
# The grid's via stacks keep off these tracks, so a supply shape on one means
# the grid has changed and the core could no longer route over the block.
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
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  foreach box [expr {[dict exists $supply_boxes $layer_name] ? [dict get $supply_boxes $layer_name] : {}}] {
    lassign $box x1 y1 x2 y2
    lassign [expr {$vertical ? [list $x1 $x2] : [list $y1 $y2]}] low high
    set first [expr {int(ceil(double($low - $clearance + 1 - $origin) / $step))}]
    set last [expr {int(floor(double($high + $clearance - 1 - $origin) / $step))}]
    for {set index $first} {$index <= $last} {incr index} {
      if {$index % $reserved_track_step == $reserved_track_index} {
        fail "a supply shape on $layer_name at ([microns $x1] [microns $y1]) ([microns $x2] [microns $y2]) um lies on reserved track $index"
      }
    }
  }
  set tracks 0
  for {set index $reserved_track_index} {$index < $count} {incr index $reserved_track_step} {
    set center [expr {$origin + $index * $step}]
    if {$vertical} {
      odb::dbObstruction_create [block] $layer [expr {$center - $width / 2}] [$die yMin] [expr {$center + $width / 2}] [$die yMax]
    } else {
      odb::dbObstruction_create [block] $layer [$die xMin] [expr {$center - $width / 2}] [$die xMax] [expr {$center + $width / 2}]
    }
    incr tracks
  }
  puts "reserved $tracks of $count $layer_name tracks (every $reserved_track_step, from index $reserved_track_index), whole from edge to edge"
  incr total $tracks
}
puts "reserved tracks $total"

save_stage 4_rules 1
