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
foreach offset [plan_m8_pairs] {
  puts [format "M8 pair from y %.3f um" [expr {$core_ly + $offset}]]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $core_height -offset $offset
}
set pair_span [expr {2.0 * $m9_width + $m9_spacing}]
foreach position [plan_straps $m9_pitch $pair_span] {
  set offset [expr {$position - $pair_span / 2.0 - $core_lx}]
  puts [format "M9 pair at x %.3f um" $position]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $core_width -offset $offset -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Macro grids: via stacks from the M4 pins to the M9 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen

# Check both nets
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage 3_pdn 1
