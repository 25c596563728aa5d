# Power grid

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan

# Join supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Place M9 pairs so that every row segment and macro has its own feed
proc plan_straps {pitch span} {
  set segments [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    dict set segments "$x1 $x2" [expr {$x2 - $x1}]
  }
  set macro_segments [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x1 [microns [$box xMin]]
      set x2 [microns [$box xMax]]
      dict set segments "$x1 $x2" [expr {$x2 - $x1}]
      dict set macro_segments "$x1 $x2" 1
    }
  }
  set positions {}
  foreach {segment width} [lsort -stride 2 -index 1 -real -increasing [dict get $segments]] {
    lassign $segment x1 x2
    set inside {}
    foreach position $positions {
      if {$position - $span / 2.0 >= $x1 && $position + $span / 2.0 <= $x2} {
        lappend inside $position
      }
    }
    # Give every macro two pairs, since a macro's whole current passes
    # through the via stacks under the straps that cross its pins
    set least [expr {[dict exists $macro_segments $segment] ? 2 : 1}]
    set fed [expr {[llength $inside] >= $least}]
    set previous $x1
    set limit [expr {$pitch / 2.0}]
    foreach position [lsort -real $inside] {
      if {$position - $previous > $limit} {
        set fed 0
      }
      set previous $position
      set limit $pitch
    }
    if {$x2 - $previous > $pitch / 2.0} {
      set fed 0
    }
    if {$fed} {
      continue
    }
    set count [expr {max($least, int(ceil($width / $pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
      set position [expr {$x1 + ($index + 0.5) * $width / $count}]
      set clear 1
      foreach other $positions {
        if {abs($other - $position) < ($least > 1 ? 1.25 * $span : $pitch / 4.0)} {
          set clear 0
        }
      }
      if {$clear} {
        lappend positions $position
      }
    }
  }
  return [lsort -real $positions]
}

# Core grid: rails, M8 pairs between macro rows, M9 pairs
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set core_box [[block] getCoreArea]
set core_lx [microns [$core_box xMin]]
set core_ly [microns [$core_box yMin]]
set core_width [microns [$core_box dx]]
set core_height [microns [$core_box dy]]
if {$m8_straps eq "single"} {
  set m8_offsets [plan_m8_straps]
  foreach strap $m8_offsets {
    lassign $strap offset net
    puts [format "M8 strap of %s from y %.3f um" $net [expr {$core_ly + $offset}]]
    add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $core_height -offset $offset -nets $net
  }
} else {
  set m8_offsets [plan_m8_pairs]
  foreach offset $m8_offsets {
    puts [format "M8 pair from y %.3f um" [expr {$core_ly + $offset}]]
    add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $core_height -offset $offset
  }
}

# Find the reserved tracks and the free track midway between each two of them
proc track_pattern {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridPatternX 0]
  }
  return [$grid getGridPatternY 0]
}
proc free_tracks {pattern low high} {
  lassign $pattern origin count step
  set middle [expr {($::reserved_track_index + $::reserved_track_step / 2) % $::reserved_track_step}]
  set tracks {}
  for {set index [expr {max(0, int(ceil(double($low - $origin) / $step)))}]} {$index < $count} {incr index} {
    set center [expr {$origin + $index * $step}]
    if {$center > $high} {
      break
    }
    if {$index % $::reserved_track_step == $middle} {
      lappend tracks $center
    }
  }
  return $tracks
}
set m5_tracks [track_pattern M5]
set m6_tracks [track_pattern M6]

# Place the M9 pairs with each strap's middle near a reserved M5 track
# Both free M5 tracks beside that reserved track then lie under the strap, where
# each via stack passes M5 on them. The pair's second strap lies 1.6 um on, which
# is a third of a reserved pitch off, so the first strap sits just before its
# reserved track and the second just after.
lassign $m5_tracks m5_origin m5_count m5_step
set reserved_pitch [expr {$reserved_track_step * $m5_step}]
set first_reserved [expr {$m5_origin + $reserved_track_index * $m5_step}]
set pair_span [expr {2.0 * $m9_width + $m9_spacing}]
set strap_pitch [dbu [expr {$m9_width + $m9_spacing}]]
set strap_lead [expr {($strap_pitch % $reserved_pitch) / 2}]
if {$reserved_pitch / 2 + $strap_lead > [dbu $m9_track_reach]} {
  fail "the M9 pair pitch leaves a strap off its M5 tracks"
}
foreach position [plan_straps $m9_pitch $pair_span] {
  set first [dbu [expr {$position - $pair_span / 2.0 + $m9_width / 2.0}]]
  set reserved [expr {$first_reserved + round(double($first - $first_reserved) / $reserved_pitch) * $reserved_pitch}]
  set first [expr {$reserved - $strap_lead}]
  set offset [expr {[microns $first] - $m9_width / 2.0 - $core_lx}]
  puts [format "M9 pair at x %.3f um, first strap on %.3f um" $position [microns $first]]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $core_width -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch

add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Macro grids: via stacks from the M4 pins to the M9 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen

# Move each via stack off the reserved M5 and M6 tracks
# The generated stacks pass M5 in a bar as wide as the strap, across two reserved
# tracks, and meet M6 at the rail, often on a reserved track. Each stack now takes
# single cuts up to M5 on the free tracks under its strap, runs up them to the
# nearest free M6 track, and continues above M6 as before, shifted to that track.
set tech [[ord::get_db] getTech]
set via45 [$tech findVia VIA45]
set via56 [$tech findVia VIA56]
set reach [dbu $m9_track_reach]
set min_column [dbu $m5_min_column]
set moved 0
set columns_total 0

# Keep the landings inside the core, where the M9 straps end
set landing_low [expr {[[[block] getCoreArea] yMin] + [dbu $landing_inset]}]
set landing_high [expr {[[[block] getCoreArea] yMax] - [dbu $landing_inset]}]
foreach net_name [list $power_net $ground_net] {
  foreach swire [[[block] findNet $net_name] getSWires] {
    set stacks {}
    set upper [dict create]
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "M4"} {
          lappend stacks $sbox
        } elseif {$bottom in {M5 M6 M7 M8}} {
          dict lappend upper [$sbox getViaXY] $sbox
        }
      } elseif {[[$sbox getTechLayer] getName] in {M5 M6 M7 M8} && [$sbox getDX] < [dbu 1.0] && [$sbox getDY] < [dbu 1.0]} {
        dict lappend upper [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $sbox
      }
    }
    foreach stack $stacks {
      lassign [$stack getViaXY] x y
      set type [$stack getWireShapeType]
      set columns [free_tracks $m5_tracks [expr {$x - $reach}] [expr {$x + $reach}]]
      if {[llength $columns] == 0 || ![dict exists $upper [list $x $y]]} {
        fail "via stack of $net_name at ([microns $x], [microns $y]) um can't be moved off the reserved tracks"
      }
      set low [expr {max($y - 2 * $reach, $landing_low)}]
      set high [expr {min($y + 2 * $reach, $landing_high)}]
      set landing [lindex [lsort -real -index 1 [lmap track [free_tracks $m6_tracks $low $high] {list $track [expr {abs($track - $y)}]}]] 0 0]
      if {$landing eq ""} {
        fail "no free M6 track for the via stack of $net_name at ([microns $x], [microns $y]) um"
      }
      set shift [expr {$landing - $y}]

      # Shift the shapes above M6, and drop the old M5 bar and its M6 patch
      foreach member [dict get $upper [list $x $y]] {
        if {[$member isVia]} {
          set via [$member getBlockVia]
          if {$via eq "NULL"} {
            set via [$member getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "M5"} {
            odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $type
          }
        } elseif {[[$member getTechLayer] getName] in {M7 M8}} {
          odb::dbSBox_create $swire [$member getTechLayer] [$member xMin] [expr {[$member yMin] + $shift}] \
            [$member xMax] [expr {[$member yMax] + $shift}] [$member getWireShapeType]
        }
        odb::dbSBox_destroy $member
      }
      odb::dbSBox_destroy $stack

      # Rise on each free M5 track from the rail to the M6 landing
      set m5_layer [$tech findLayer M5]
      set half [expr {[$m5_layer getWidth] / 2}]
      set low [expr {min($y, $landing) - [dbu 0.027]}]
      set high [expr {max($y, $landing) + [dbu 0.027]}]
      if {$high - $low < $min_column} {
        set low [expr {($low + $high - $min_column) / 2}]
        set high [expr {$low + $min_column}]
      }
      foreach column $columns {
        odb::dbSBox_create $swire $via45 $column $y $type
        odb::dbSBox_create $swire $via56 $column $landing $type
        odb::dbSBox_create $swire $m5_layer [expr {$column - $half}] $low [expr {$column + $half}] $high $type
      }
      incr moved
      incr columns_total [llength $columns]
    }
  }
}
puts "moved $moved via stacks onto $columns_total free M5 tracks"

# Check both nets
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage 3_pdn 1
