# Scan chain order

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell a cell with one signal input and one output, a buffer or an inverter
proc repeater {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 48} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[repeater $inst]} {
      set iterm [repeater_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a clock pin back through buffers to its clock gate, or to its port
# where no gate lies on the way
proc clock_gate {iterm} {
  for {set depth 0} {$depth < 48} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    if {![repeater $inst]} {
      return ""
    }
    set iterm [repeater_input $inst]
  }
  return ""
}

# Find the flop behind a data pin, through buffers and inverters
proc source_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![repeater $inst]} {
      return ""
    }
    set iterm [repeater_input $inst]
  }
  return ""
}

# Find synchronizer first stages, flops fed straight from another clock, and
# the second stage that follows each real synchronizer
proc find_synchronizers {domain_of} {
  set first_stages [dict create]
  dict for {flop source} $domain_of {
    set launch [source_flop [$flop findITerm D]]
    if {$launch ne "" && [dict exists $domain_of $launch] && [dict get $domain_of $launch] ne $source} {
      dict set first_stages $flop 1
    }
  }
  set second_of [dict create]
  dict for {flop source} $domain_of {
    set launch [source_flop [$flop findITerm D]]
    if {$launch ne "" && [dict exists $first_stages $launch] && [dict get $domain_of $launch] eq $source} {
      dict set second_of $launch $flop
    }
  }
  return [list $first_stages $second_of]
}

# Group a sequence into units, each synchronizer first stage with its second
proc scan_units {sequence second_of} {
  set seconds [dict create]
  dict for {first second} $second_of {
    dict set seconds $second 1
  }
  set units {}
  foreach flop $sequence {
    if {[dict exists $seconds $flop]} {
      continue
    }
    if {[dict exists $second_of $flop]} {
      lappend units [list $flop [dict get $second_of $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# Order flops along a serpentine over bands of rows
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order points {x y item} by nearest neighbour, starting from a point
proc nearest_order {points x y} {
  set path {}
  while {[llength $points] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
      set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best_distance $gap
        set best $index
      }
      incr index
    }
    lassign [lindex $points $best] x y item
    lappend path $item
    set points [lreplace $points $best $best]
  }
  return $path
}

proc nearest_path {units x y} {
  set points {}
  foreach unit $units {
    lappend points [list {*}[location [lindex $unit 0]] $unit]
  }
  return [nearest_order $points $x $y]
}

# Move a synchronizer first stage off the end of a chain, where it would drive
# the scan output, by taking a plain flop from earlier in the chain to the end
proc end_off_first_stage {members first_stages second_of} {
  set last [lindex $members end]
  if {![dict exists $first_stages $last]} {
    return $members
  }
  set paired [dict create]
  dict for {first second} $second_of {
    dict set paired $first 1
    dict set paired $second 1
  }
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    set member [lindex $members $index]
    if {![dict exists $first_stages $member] && ![dict exists $paired $member] && ![string match scan_lockup_* [$member getName]]} {
      return [concat [lreplace $members $index $index] [list $member]]
    }
  }
  fail "no flop can end the chain that ends on [$last getName]"
}

# Order the units of one gate segment by leaf buffer, the latest leaves first,
# in windows of clock arrival. A hop from a later leaf to an earlier one keeps
# its hold margin, and within a window the leaves and their units go by
# nearest neighbour, so that the chain stays short.
proc order_by_leaf {units x y leaf_of arrival_of window} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [dict get $leaf_of [lindex $unit 0]] $unit
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set total 0.0
    foreach unit $members {
      set total [expr {$total + [dict get $arrival_of [lindex $unit 0]]}]
    }
    lappend keyed [list [expr {$total / [llength $members]}] $leaf]
  }
  set bins {}
  set bin {}
  set top ""
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lassign $item arrival leaf
    if {$top ne "" && $arrival < $top - $window} {
      lappend bins $bin
      set bin {}
      set top ""
    }
    if {$top eq ""} {
      set top $arrival
    }
    lappend bin $leaf
  }
  lappend bins $bin
  set ordered {}
  foreach bin $bins {
    set centers {}
    foreach leaf $bin {
      set xs 0
      set ys 0
      set members [dict get $leaves $leaf]
      foreach unit $members {
        lassign [location [lindex $unit 0]] ux uy
        incr xs $ux
        incr ys $uy
      }
      lappend centers [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}] $leaf]
    }
    foreach leaf [nearest_order $centers $x $y] {
      set path [nearest_path [dict get $leaves $leaf] $x $y]
      lassign [location [lindex $path end end]] x y
      lappend ordered {*}$path
    }
  }
  return $ordered
}

# Order a chain's gate segments by leaf buffer, leaving the lockup latches in
# place. A synchronizer's second stage stays in its first stage's segment.
proc order_chain {members gate_of leaf_of arrival_of second_of window} {
  set seconds [dict create]
  dict for {first second} $second_of {
    dict set seconds $second 1
  }
  lassign [location [lindex $members 0]] x y
  set ordered {}
  set segment {}
  foreach member [concat $members {{}}] {
    set latch [expr {$member ne "" && [string match scan_lockup_* [$member getName]]}]
    set ends [expr {$member eq "" || $latch}]
    if {!$ends && [llength $segment] > 0 && ![dict exists $seconds $member]} {
      set ends [expr {[dict get $gate_of $member] ne [dict get $gate_of [lindex $segment 0]]}]
    }
    if {$ends && [llength $segment] > 0} {
      foreach unit [order_by_leaf [scan_units $segment $second_of] $x $y $leaf_of $arrival_of $window] {
        lappend ordered {*}$unit
      }
      lassign [location [lindex $ordered end]] x y
      set segment {}
    }
    if {$latch} {
      lappend ordered $member
    } elseif {$member ne ""} {
      lappend segment $member
    }
  }
  return $ordered
}

# Count the hops that change gate, and those that change only leaf buffer
proc crossings {members gate_of leaf_of} {
  set gates 0
  set leaves 0
  set previous ""
  foreach member $members {
    if {[string match scan_lockup_* [$member getName]]} {
      set previous ""
      continue
    }
    if {$previous ne ""} {
      if {[dict get $gate_of $previous] ne [dict get $gate_of $member]} {
        incr gates
      } elseif {[dict get $leaf_of $previous] ne [dict get $leaf_of $member]} {
        incr leaves
      }
    }
    set previous $member
  }
  return [list $gates $leaves]
}

# Trace a scan pin back through buffers to the flop, latch or port behind it,
# giving that source and the pin that first takes its output
proc scan_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $iterm]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $iterm]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $iterm]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $iterm]
    }
    if {![repeater $inst]} {
      return [list "" $iterm]
    }
    set iterm [repeater_input $inst]
  }
  return [list "" $iterm]
}

proc scan_input_pin {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm D]
  }
  return $pin
}

proc scan_output_pin {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return $pin
}

# Read the chains from the netlist, each from its scan input port to its scan
# output port. Each chain is a dict of its members, flops and lockup latches in
# order, the net that feeds the first and the input of the scan output's buffer.
# That buffer is the chain's own, where a buffer between it and the last flop
# may also drive that flop's functional loads, so only the buffer is moved.
proc trace_chains {flops} {
  set next_of [dict create]
  set head_of [dict create]
  set elements $flops
  foreach inst [[block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend elements $inst
    }
  }
  foreach element $elements {
    lassign [scan_source [scan_input_pin $element]] source pin
    if {$source eq ""} {
      fail "no scan source found for [$element getName]"
    }
    if {[string match *dbBTerm* $source]} {
      dict set head_of [$source getName] $element
    } elseif {[dict exists $next_of $source]} {
      fail "[$source getName] feeds the scan inputs of two cells"
    } else {
      dict set next_of $source $element
    }
  }
  set chains {}
  set on_chain 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set in_name "$::scan_in_port\[$chain\]"
    set out_port [[block] findBTerm "$::scan_out_port\[$chain\]"]
    if {![dict exists $head_of $in_name] || $out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
      fail "chain $chain has no scan input or output"
    }
    set out_driver [net_driver [$out_port getNet]]
    if {$out_driver eq "" || ![repeater [$out_driver getInst]]} {
      fail "chain $chain: no buffer drives $::scan_out_port\[$chain\]"
    }
    set tail_pin [repeater_input [$out_driver getInst]]
    set last [lindex [scan_source $tail_pin] 0]
    if {$last eq "" || [string match *dbBTerm* $last]} {
      fail "chain $chain: no flop behind its scan output"
    }
    set first [dict get $head_of $in_name]
    set members [list $first]
    set element $first
    while {$element ne $last} {
      if {![dict exists $next_of $element]} {
        fail "chain $chain breaks after [$element getName]"
      }
      set element [dict get $next_of $element]
      lappend members $element
      if {[llength $members] > [llength $elements]} {
        fail "chain $chain runs in a loop"
      }
    }
    incr on_chain [llength $members]
    lappend chains [dict create members $members head [[scan_input_pin $first] getNet] tail $tail_pin]
  }
  if {$on_chain != [llength $elements]} {
    fail "[expr {[llength $elements] - $on_chain}] scan cells are on no chain"
  }
  return $chains
}

# Take out buffers left driving nothing, back to the flop or port before them
proc remove_idle_repeaters {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[$net getBTermCount] > 0 || [$net getITermCount] != 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set upstream [[repeater_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend nets $upstream
    }
  }
  return $removed
}

# Wire a chain's members in order, from the net that fed its first member to
# the pin that took its last
proc rewire_chain {chain members} {
  set previous_net [dict get $chain head]
  set left {}
  foreach member $members {
    set pin [scan_input_pin $member]
    set net [$pin getNet]
    if {$net ne $previous_net} {
      $pin disconnect
      $pin connect $previous_net
      if {$net ne "NULL"} {
        lappend left $net
      }
    }
    set previous_net [[scan_output_pin $member] getNet]
  }
  set tail [dict get $chain tail]
  set net [$tail getNet]
  if {$net ne $previous_net} {
    $tail disconnect
    $tail connect $previous_net
    lappend left $net
  }
  return [remove_idle_repeaters $left]
}

# Stop on a chain that ends on a synchronizer first stage, parts a synchronizer
# or changes clock without a lockup latch
proc check_chain_rules {chains domain_of first_stages second_of} {
  set chain 0
  foreach members $chains {
    set last [lindex $members end]
    if {[dict exists $first_stages $last]} {
      fail "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    set previous ""
    foreach member $members {
      if {[string match scan_lockup_* [$member getName]]} {
        set previous ""
        continue
      }
      if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $member]} {
        fail "chain $chain changes clock after [$previous getName] without a lockup latch"
      }
      set previous $member
    }
    dict for {first second} $second_of {
      set index [lsearch -exact $members $first]
      if {$index >= 0 && [lindex $members [expr {$index + 1}]] ne $second} {
        fail "chain $chain parts the synchronizer of [$first getName]"
      }
    }
    incr chain
  }
  puts "chains: no synchronizer first stage at an end, every synchronizer whole, every clock change behind a lockup latch"
}

# Write one line per chain: its number, its flop count and its cells in order
proc write_chains {file chains} {
  set handle [open $file w]
  set chain 0
  foreach members $chains {
    set names {}
    set flops 0
    foreach member $members {
      lappend names [$member getName]
      if {![string match scan_lockup_* [$member getName]]} {
        incr flops
      }
    }
    puts $handle "$chain $flops $names"
    incr chain
  }
  close $handle
}
