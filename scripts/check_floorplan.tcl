# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/6_stitch.def"}]

# Targets of the specification
set target_utilization 0.52
if {[info exists ::env(FLOW_OUTLINE)] && [string match compact* $::env(FLOW_OUTLINE)]} {
  set target_utilization 0.60
}
# Releases 2.3 and 2.4 keep release 2.2's core of 477 rows of 3,597 sites, so their
# starting utilization follows from their cells
set target_core {}
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "compact_repaired"} {
  set target_core {477 3597}
}
set target_aspect 1.5
set target_chains 12
set target_signal_top 7
set target_power_layers {M8 M9}
set target_clock_layers {M6 M7}
set rail_layers {M1 M2}
set edge_ports {
  top    {fetch_*}
  bottom {be_*}
  left   {reg_* scan_* clk rst_n}
}

set failures 0
proc fail_check {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass_check {message} {
  puts "pass: $message"
}
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc layer_number {name} {
  regexp {^M(\d+)$} $name -> number
  return $number
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "checking $def_file"

# Settings against the targets
if {$start_utilization != $target_utilization} {
  fail_check "start utilization setting $start_utilization, target $target_utilization"
}
if {$die_aspect != $target_aspect} {
  fail_check "aspect setting $die_aspect, target $target_aspect"
}
if {$scan_chain_count != $target_chains} {
  fail_check "scan chain setting $scan_chain_count, target $target_chains"
}
lassign [split $signal_layers -] signal_low signal_high
if {[layer_number $signal_high] > $target_signal_top || [layer_number $signal_low] < 1} {
  fail_check "signal layers $signal_layers reach beyond M1 to M$target_signal_top"
}
if {[split $clock_trunk_layers -] ne $target_clock_layers} {
  fail_check "clock trunk layers $clock_trunk_layers, target [join $target_clock_layers -]"
}
if {[lsort $strap_layers] ne [lsort $target_power_layers]} {
  fail_check "strap layers $strap_layers, target $target_power_layers"
}
pass_check "settings: utilization $start_utilization, aspect $die_aspect, $scan_chain_count chains, signals $signal_layers, clock trunks $clock_trunk_layers, straps $strap_layers"

# Outline and starting utilization from the synthesized cells
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  fail_check [format "die aspect %.3f, target %.2f" $aspect $target_aspect]
} else {
  pass_check [format "die %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
}
set master_area [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_area [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set synthesized_area 0.0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(} $line -> cell] && [dict exists $master_area $cell]} {
    set synthesized_area [expr {$synthesized_area + [dict get $master_area $cell]}]
  }
}
close $handle
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$synthesized_area / $core_area}]
set core_site [[lindex [$block getRows] 0] getSite]
set core_rows [expr {[$core dy] / [$core_site getHeight]}]
set core_sites [expr {[$core dx] / [$core_site getWidth]}]
if {[llength $target_core] > 0} {
  if {[list $core_rows $core_sites] ne $target_core} {
    fail_check "core of $core_rows rows of $core_sites sites, target [lindex $target_core 0] rows of [lindex $target_core 1] sites"
  } else {
    pass_check [format "core of %d rows of %d sites kept, starting utilization %.1f%% of a %.0f um2 core (%.0f um2 synthesized cells and macros)" \
      $core_rows $core_sites [expr {100 * $utilization}] $core_area $synthesized_area]
  }
} elseif {abs($utilization - $target_utilization) > 0.01} {
  fail_check [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  pass_check [format "starting utilization %.1f%% of a %.0f um2 core (%.0f um2 synthesized cells and macros)" [expr {100 * $utilization}] $core_area $synthesized_area]
}

# Keep-outs around macros: no rows and no cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && $x1 < [$rbox xMax] && [$rbox yMin] < $y2 && $y1 < [$rbox yMax]} {
      fail_check "row [$row getName] enters the keep-out of [$macro getName]"
      incr intruders
    }
  }
}
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "note: cells are not legalized yet, so rows alone hold the keep-outs"
}
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      fail_check "cell [$inst getName] lies in the keep-out of [$macro getName]"
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass_check [format "keep-outs: no row or cell within %.2f um of the %d macros" $macro_halo [llength $macros]]
}

# Pin sides by port prefix
proc pin_edge {bterm die} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { return top }
      if {[$box yMin] <= [$die yMin]} { return bottom }
      if {[$box xMin] <= [$die xMin]} { return left }
      if {[$box xMax] >= [$die xMax]} { return right }
    }
  }
  return none
}
set misplaced 0
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $edge_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set edge [pin_edge $bterm $die]
  if {$expected eq ""} {
    fail_check "port $name has no edge in the plan"
    incr misplaced
  } elseif {$edge ne $expected} {
    fail_check "port $name is on the $edge edge, planned for the $expected edge"
    incr misplaced
  } else {
    dict incr counted $edge
  }
}
if {$misplaced == 0} {
  pass_check "pin sides: [dict get $counted top] north, [dict get $counted bottom] south, [dict get $counted left] west"
}

# Macro pins toward their channel, and on tracks
proc pin_side {macro} {
  set box [$macro getBBox]
  set sum 0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {$sum / $count < $middle ? "west" : "east"}]
}
set channel [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set wrong 0
foreach macro $macros {
  set side [pin_side $macro]
  set box [$macro getBBox]
  set face [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
  set partner ""
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $macro || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    set other_face [expr {[pin_side $other] eq "east" ? [$obox xMax] : [$obox xMin]}]
    if {abs(abs($other_face - $face) - $channel) < [$block getDbUnitsPerMicron]} {
      set partner $other
    }
  }
  if {$partner ne ""} {
    continue
  }
  set paired 0
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $macro || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    if {abs([$obox xMin] - [$box xMax] - $channel) < 1000 || abs([$box xMin] - [$obox xMax] - $channel) < 1000} {
      set paired 1
    }
  }
  set toward_middle [expr {abs($face - $core_middle) < abs(([$box xMin] + [$box xMax] - $face) - $core_middle)}]
  if {$paired || !$toward_middle} {
    fail_check "macro [$macro getName] has its pins on the $side side, away from its channel"
    incr wrong
  }
}
set tech [[ord::get_db] getTech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m4_grid getGridPatternY 0] y_origin y_count y_step
lassign [$m5_grid getGridPatternX 0] x_origin x_count x_step
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {($y - $y_origin) % $y_step || ($x - $x_origin) % $x_step} {
      fail_check "pin [$macro getName]/[[$iterm getMTerm] getName] is off the M4 or M5 tracks"
      incr wrong
      break
    }
  }
}
if {$wrong == 0} {
  pass_check "macros: pins of all [llength $macros] face their channel or the middle, on the M4 and M5 tracks"
}

# Scan chains from each scan input to its output, through buffers and inverters
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc next_hops {net} {
  set hops {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
          lappend hops $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          lappend hops $iterm
        } elseif {[repeater [$iterm getInst]]} {
          set output [repeater_output [$iterm getInst]]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $hops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set on_chains [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_name "$scan_out_port\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail_check "chain $chain has no scan input"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set ended ""
  for {set step 0} {$step < 100000} {incr step} {
    set hops [next_hops $net]
    if {[llength $hops] != 1} {
      set ended "a net with [llength $hops] scan loads ([$net getName])"
      break
    }
    set hop [lindex $hops 0]
    if {[string match *BTerm* $hop]} {
      set ended [$hop getName]
      break
    }
    set inst [$hop getInst]
    if {[[$hop getMTerm] getName] eq "SI"} {
      if {[dict exists $on_chains $inst]} {
        set ended "a flop already on a chain"
        break
      }
      dict set on_chains $inst $chain
      incr length
      set out [$inst findITerm QN]
    } else {
      set out [$inst findITerm Q]
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
      set ended "an open output of [$inst getName]"
      break
    }
  }
  if {$ended ne $out_name} {
    fail_check "chain $chain ends at $ended, not $out_name"
  }
  lappend lengths $length
}
if {[llength $lengths] == $target_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail_check "chain lengths run from $shortest to $longest flops"
  }
  if {[dict size $on_chains] != $scan_flops} {
    fail_check "[dict size $on_chains] of $scan_flops scan flops are on chains"
  }
  if {$longest - $shortest <= 1 && [dict size $on_chains] == $scan_flops} {
    pass_check "scan: $target_chains chains of $shortest to $longest flops hold all $scan_flops scan flops"
  }
}

# Scan enables reach every scan flop from the port through buffers and inverters
set enabled 0
set inverted 0
set nets [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master]} {
      incr enabled
      incr inverted $parity
    } elseif {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      lappend nets [list [[repeater_output [$iterm getInst]] getNet] [expr {$parity ^ [string match *INV* $master]}]]
    }
  }
}
if {$enabled != $scan_flops || $inverted > 0} {
  fail_check "$enabled of $scan_flops scan enables reach the $scan_enable_port port, $inverted of them inverted"
} else {
  pass_check "scan enable: $scan_flops flops through a buffer tree"
}

# Supply wiring on the rail and strap layers alone, vias between
# A via stack may carry short wires of its own, where it moves off the reserved
# tracks, but only within the width of a top strap of its net.
set stray 0
set top_layer [lindex $target_power_layers end]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $top_layer} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set under_strap 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {[$sbox xMin] >= $x1 && [$sbox xMax] <= $x2} {
          set under_strap 1
          break
        }
      }
      if {$layer ni [concat $rail_layers $target_power_layers] && !$under_strap} {
        fail_check "[$net getName] has a wire on $layer"
        incr stray
        break
      }
    }
  }
}
if {$stray == 0} {
  pass_check "supply wires on [join $rail_layers /] rails and [join $target_power_layers /] straps alone, stack wires under the straps"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $target_signal_top} {
        fail_check "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        incr high_pins
      }
    }
  }
}
if {$high_pins == 0} {
  pass_check "signal pins on M$target_signal_top or below"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
