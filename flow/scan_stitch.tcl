# Scan stitching by location

source [file join [file dirname [info script]] common.tcl]

open_stage 5_global

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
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

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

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

# Find the flop behind a data pin, through buffers and inverters
proc source_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Find synchronizer first stages, flops fed straight from another clock
set first_stages [dict create]
dict for {flop source} $domain_of {
  set launch [source_flop [$flop findITerm D]]
  if {$launch ne "" && [dict exists $domain_of $launch] && [dict get $domain_of $launch] ne $source} {
    dict set first_stages $flop 1
    puts "synchronizer first stage [$flop getName] on $source, from [$launch getName]"
  }
}
puts "[dict size $first_stages] synchronizer first stages"

# Order the main clock's flops along a serpentine
set band [dbu $scan_band]
set main_clock ""
dict for {source flops} $domains {
  if {$main_clock eq "" || [llength $flops] > [llength [dict get $domains $main_clock]]} {
    set main_clock $source
  }
}
set sequence [serpentine [dict get $domains $main_clock] $band]
set total [dict size $domain_of]
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend sizes [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}

# Put each other clock's flops inside a chain, between main-clock flops, so that
# no scan port meets a crossing
set chain 0
set chain_start 0
foreach source [lsort [dict keys $domains]] {
  if {$source eq $main_clock} {
    continue
  }
  set part [serpentine [dict get $domains $source] $band]
  set chain_end [expr {$chain_start + [lindex $sizes $chain]}]
  set best_position [expr {$chain_start + 1}]
  set best_distance ""
  for {set position [expr {$chain_start + 1}]} {$position < $chain_end - [llength $part]} {incr position} {
    set previous [lindex $sequence [expr {$position - 1}]]
    set gap [expr {min([distance $previous [lindex $part 0]], [distance $previous [lindex $part end]])}]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best_distance $gap
      set best_position $position
    }
  }
  set previous [lindex $sequence [expr {$best_position - 1}]]
  if {[distance $previous [lindex $part end]] < [distance $previous [lindex $part 0]]} {
    set part [lreverse $part]
  }
  set sequence [linsert $sequence $best_position {*}$part]
  set chain_start $chain_end
  incr chain
}

# Cut the sequence into chains of equal length, give or take one
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [lindex $sizes $chain]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep synchronizer first stages off the chain ends
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && [dict exists $first_stages [lindex $members $index]]} {incr index -1} {}
  if {$index < 0} {
    fail "chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set member [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $member
  }
  lappend chains $members
}

# Follow each synchronizer first stage by its own second stage
# A first stage may feed nothing but the next flop of its synchronizer, so the
# chain runs from it straight into that flop, whatever the serpentine gave.
set second_stages [dict create]
dict for {flop source} $domain_of {
  set launch [source_flop [$flop findITerm D]]
  if {$launch ne "" && [dict exists $first_stages $launch] && [dict get $domain_of $launch] eq $source} {
    dict set second_stages $launch $flop
  }
}
dict for {first second} $second_stages {
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set index [lsearch -exact $members $second]
    if {$index >= 0} {
      lset chains $chain [lreplace $members $index $index]
    }
  }
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set index [lsearch -exact $members $first]
    if {$index >= 0} {
      lset chains $chain [linsert $members [expr {$index + 1}] $second]
      puts "synchronizer [$first getName] followed by [$second getName] in chain $chain"
    }
  }
}
puts "[dict size $second_stages] synchronizers kept together on their chains"

# Wire each chain from its scan input to its scan output
set chain_file [open $build_dir/6_stitch.chains w]
set removed_ties 0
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
  set latches 0
  foreach flop $members {
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      # Hold the data half a cycle with a latch on the launching clock
      set latch [add_cell $lockup_latch "scan_lockup_${chain}_$latches" $previous]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [net_of $latch Q]
      lappend names [$latch getName]
      incr latches
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [net_of $flop QN]
    set previous $flop
    lappend names [$flop getName]
  }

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
