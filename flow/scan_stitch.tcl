# Scan stitching by clock gate

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

open_stage 5_global

proc add_cell {master_name name near} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [block] $master $name]
  lassign [location $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan flops by the clock that reaches them
set domains [dict create]
set domain_of [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    fail "no clock port found for [$inst getName]"
  }
  dict lappend domains $source $inst
  dict set domain_of $inst $source
}
dict for {source flops} $domains {
  puts "[llength $flops] scan flops on $source"
}

# Find the synchronizer stages
lassign [find_synchronizers $domain_of] first_stages second_of
dict for {flop unused} $first_stages {
  puts "synchronizer first stage [$flop getName] on [dict get $domain_of $flop]"
}
puts "[dict size $first_stages] synchronizer first stages, [dict size $second_of] with a second stage"

# Group the flops by the clock gate that drives them, the ungated ones by clock
set groups [dict create]
dict for {flop source} $domain_of {
  set gate [clock_gate [$flop findITerm CLK]]
  if {$gate eq ""} {
    fail "no clock gate or port found for [$flop getName]"
  }
  dict lappend groups $gate $flop
}
set group_of [dict create]
dict for {gate flops} $groups {
  foreach flop $flops {
    dict set group_of $flop $gate
  }
}
puts "[dict size $groups] clock groups"

# Order one clock's groups by nearest neighbour from a point, each group along a
# serpentine that starts at the end nearer the last
proc group_sequence {flops band x y} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [dict get $::group_of $flop] $flop
  }
  set centers {}
  dict for {gate group} $members {
    set xs 0
    set ys 0
    foreach flop $group {
      lassign [location $flop] fx fy
      incr xs $fx
      incr ys $fy
    }
    lappend centers [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}] $gate]
  }
  set sequence {}
  set starts {}
  foreach gate [nearest_order $centers $x $y] {
    set part [serpentine [dict get $members $gate] $band]
    if {[llength $sequence] > 0} {
      set previous [lindex $sequence end]
      if {[distance $previous [lindex $part end]] < [distance $previous [lindex $part 0]]} {
        set part [lreverse $part]
      }
    }
    lappend starts [llength $sequence]
    lappend sequence {*}$part
  }
  return [list $sequence $starts]
}

# Order the main clock's groups from the scan inputs
set band [dbu $scan_band]
set main_clock ""
dict for {source flops} $domains {
  if {$main_clock eq "" || [llength $flops] > [llength [dict get $domains $main_clock]]} {
    set main_clock $source
  }
}
set in_box [[lindex [[[block] findBTerm "$scan_in_port\[0\]"] getBPins] 0] getBBox]
lassign [group_sequence [dict get $domains $main_clock] $band [$in_box xMin] [$in_box yMin]] sequence starts
set total [dict size $domain_of]
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend sizes [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}

# Put each other clock's flops inside a chain, between two main-clock groups,
# so that no scan port meets a crossing
set chain 0
set chain_start 0
foreach source [lsort [dict keys $domains]] {
  if {$source eq $main_clock} {
    continue
  }
  set chain_end [expr {$chain_start + [lindex $sizes $chain]}]
  set length [llength [dict get $domains $source]]
  set positions {}
  foreach position $starts {
    if {$position > $chain_start && $position < $chain_end - $length} {
      lappend positions $position
    }
  }
  if {[llength $positions] == 0} {
    for {set position [expr {$chain_start + 1}]} {$position < $chain_end - $length} {incr position} {
      lappend positions $position
    }
  }
  set best_position ""
  set best_distance ""
  foreach position $positions {
    lassign [location [lindex $sequence [expr {$position - 1}]]] x y
    lassign [group_sequence [dict get $domains $source] $band $x $y] part
    set gap [distance [lindex $sequence [expr {$position - 1}]] [lindex $part 0]]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best_distance $gap
      set best_position $position
    }
  }
  lassign [location [lindex $sequence [expr {$best_position - 1}]]] x y
  lassign [group_sequence [dict get $domains $source] $band $x $y] part
  set sequence [linsert $sequence $best_position {*}$part]
  puts "[llength $part] flops of $source in chain $chain from position [expr {$best_position - $chain_start}]"
  set chain_start $chain_end
  incr chain
}

# Follow each synchronizer first stage by its own second stage
# A first stage may feed nothing but the next flop of its synchronizer, so the
# chain runs from it straight into that flop.
dict for {first second} $second_of {
  set index [lsearch -exact $sequence $second]
  set sequence [lreplace $sequence $index $index]
  set index [lsearch -exact $sequence $first]
  set sequence [linsert $sequence [expr {$index + 1}] $second]
  puts "synchronizer [$first getName] followed by [$second getName]"
}

# Cut the sequence into chains of equal length, give or take one
# A synchronizer that would overrun a chain waits for the next single flop.
set units [scan_units $sequence $second_of]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [lindex $sizes $chain]
  set members {}
  while {[llength $members] < $length} {
    set index 0
    if {[llength [lindex $units 0]] > $length - [llength $members]} {
      for {} {$index < [llength $units] && [llength [lindex $units $index]] > 1} {incr index} {}
    }
    if {$index >= [llength $units]} {
      fail "chain $chain cannot be filled to $length flops"
    }
    lappend members {*}[lindex $units $index]
    set units [lreplace $units $index $index]
  }
  lappend chains [end_off_first_stage $members $first_stages $second_of]
}
if {[llength $units] > 0} {
  fail "[llength $units] flops are left over after the cut"
}

# Wire each chain from its scan input to its scan output
set chain_file [open $build_dir/6_stitch.chains w]
set removed_ties 0
set wired {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port [[block] findBTerm "$scan_in_port\[$chain\]"]
  set out_port [[block] findBTerm "$scan_out_port\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    fail "no scan ports for chain $chain"
  }
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create [block] "$scan_in_port\[$chain\]"]
    $in_port connect $previous_net
  }
  set previous ""
  set names {}
  set cells {}
  set latches 0
  foreach flop $members {
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      # Hold the data half a cycle with a latch on the launching clock
      set latch [add_cell $lockup_latch "scan_lockup_${chain}_$latches" $previous]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [net_of $latch Q]
      lappend names [$latch getName]
      lappend cells $latch
      incr latches
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [net_of $flop QN]
    set previous $flop
    lappend names [$flop getName]
    lappend cells $flop
  }
  lappend wired $cells

  # Drive the scan output through a buffer, dropping the tie that held it
  set out_net [$out_port getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer $driver
    [$buffer findITerm A] disconnect
  } else {
    if {$out_net ne "NULL"} {
      $out_port disconnect
    }
    set out_net [odb::dbNet_create [block] "scan_out_net_$chain"]
    $out_port connect $out_net
    set buffer [add_cell $scan_out_buffer "scan_out_buffer_$chain" $previous]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous_net
  puts $chain_file "$chain [llength $members] $names"
  puts [format "chain %2d: %5d flops, %d lockup latches, from %s to %s" $chain [llength $members] $latches [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_file
check_chain_rules $wired $domain_of $first_stages $second_of

# Remove tie cells left without loads
foreach inst [[block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed_ties
  }
}
puts "removed $removed_ties idle tie cells"

# Split a net's loads by location into groups under a fanout limit
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [location [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [location [$load getInst]] $axis] $load]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

# Take out the repeaters that placement put on the scan enable
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
set sinks {}
set removed 0
set tree_nets {}
set nets [list [list $enable_net 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] [expr {$parity ^ [string match *INV* [[$inst getMaster] getName]]}]]
        }
      }
    } else {
      if {$parity} {
        fail "[$inst getName] gets the scan enable inverted"
      }
      lappend sinks $iterm
    }
  }
  if {$net ne $enable_net} {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
  }
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $enable_net
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
puts "scan enable: [llength $sinks] pins, $removed repeaters taken out"

# Build the scan enable tree level by level, the loads split by location
set loads $sinks
set level 0
set buffers 0
set tree {}
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  set index 0
  foreach group [split_loads $loads $scan_enable_fanout] {
    set xs 0
    set ys 0
    foreach load $group {
      lassign [location [$load getInst]] x y
      incr xs $x
      incr ys $y
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_enable_buffer] "scan_enable_buffer_${level}_$index"]
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    set branch [odb::dbNet_create [block] "scan_enable_${level}_$index"]
    foreach load $group {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $enable_net
    lappend tree $branch
    lappend drivers [$buffer findITerm A]
    incr index
    incr buffers
  }
  puts "scan enable level $level: [llength $loads] loads under $index buffers"
  set loads $drivers
  incr level
}

# Give the tree a root buffer at the port's pin where input ports keep theirs there
if {$port_buffer_reach > 0 && [llength $loads] > 1} {
  lassign [[[block] findBTerm $scan_enable_port] getFirstPinLocation] ok pin_x pin_y
  set core [[block] getCoreArea]
  set root [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_enable_buffer] "scan_enable_root"]
  $root setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
  $root setPlacementStatus PLACED
  set trunk [odb::dbNet_create [block] "scan_enable_trunk"]
  foreach load $loads {
    $load disconnect
    $load connect $trunk
  }
  [$root findITerm Y] connect $trunk
  [$root findITerm A] connect $enable_net
  # Leave the trunk to repair, which buffers it as it did the port's net
  lappend tree $root $enable_net
  incr buffers
  puts "scan enable: a root buffer at the pin drives [llength $loads] branches"
}
foreach object $tree {
  $object setDoNotTouch 1
}
puts "scan enable tree: $buffers buffers in $level levels"

# Check what the placed design must hold before it goes on
check_macros
check_supplies
check_constraints

save_stage 6_stitch 1

# Write the stitched netlist for the equivalence check
write_verilog $build_dir/6_stitch.v
