# Metal-only ECO on the spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set eco_name $::env(ECO_NAME)
set eco_prefix eco_${eco_name}_

# Read the mapped cone: each gate as {instance cell {pin net ...}}
proc read_cone {path top} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  if {![regexp "module\\s+$top\\s*\\(" $text]} {
    fail "ECO: no module $top in $path"
  }
  if {[regexp {\massign\M} $text]} {
    fail "ECO: the cone netlist $path has an assign, which no spare can carry"
  }
  set gates {}
  foreach {whole cell name pins} [regexp -all -inline {(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);} $text] {
    if {$cell in {module input output wire}} {
      continue
    }
    set connections {}
    foreach {item pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      if {[regexp {'b} $net]} {
        fail "ECO: cone gate $name ties $pin to a constant"
      }
      lappend connections $pin $net
    }
    lappend gates [list $name $cell $connections]
  }
  if {[llength $gates] == 0} {
    fail "ECO: no gates in $path"
  }
  return $gates
}

# Location of a pin's cell, in DBU
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Spares that are still free: the planned logic types with an open output
proc free_spares {} {
  set free [dict create]
  set types {}
  foreach {type count} [concat $::spare_logic $::spare_hold] {
    lappend types $type
  }
  foreach inst [spare_cells] {
    set master [[$inst getMaster] getName]
    if {$master ni $types} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict lappend free $master $inst
    }
  }
  return $free
}

set ::clock_tree_built 1
set_thread_count $threads
read_libraries $repair_corners
read_db $::env(ECO_START)
read_constraints
apply_layer_rules
check_spares
source eco/$eco_name/cut.tcl
set registers [register_names]
set cone [read_cone $::env(CONE_NETLIST) $cone_top]
set cells_before [lsort [lmap inst [[block] getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]]

# Ports of the cone in the database: inputs on their registers' nets, outputs
# on new nets that take the loads at the cut
set port_net [dict create]
set fixed_pins [dict create]
foreach {port name pin} $cone_inputs {
  set iterm [register_pin $registers $name $pin]
  dict set port_net $port [$iterm getNet]
  dict set fixed_pins $port [list [pin_place $iterm]]
}
foreach {port name pin} $cone_outputs {
  set iterm [register_pin $registers $name $pin]
  set loads [cut_loads [$iterm getNet]]
  if {[llength $loads] == 0} {
    fail "ECO: $name has no load to move"
  }
  dict set fixed_pins $port [lmap load $loads {pin_place $load}]
  dict set cut_of $port [list [$iterm getNet] $loads]
}

# Each cone net with the gates and fixed places on it
set net_gates [dict create]
set need [dict create]
foreach gate $cone {
  lassign $gate name cell connections
  dict incr need $cell
  foreach {pin net} $connections {
    dict lappend net_gates $net $name
  }
}

# Count the free spares of each type within reach of the cone's fixed pins
set xs {}
set ys {}
dict for {port places} $fixed_pins {
  foreach place $places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
}
# A bad-input case narrows the reach to see the stage stop
if {[info exists ::env(SPARE_REACH)]} {
  set spare_reach $::env(SPARE_REACH)
}
set reach [dbu $spare_reach]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
set free [free_spares]
set in_reach [dict create]
dict for {cell spares} $free {
  foreach inst $spares {
    lassign [$inst getLocation] x y
    if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
      dict lappend in_reach $cell $inst
    }
  }
}
set short {}
dict for {cell count} $need {
  set have [expr {[dict exists $in_reach $cell] ? [llength [dict get $in_reach $cell]] : 0}]
  puts [format "ECO: %-24s %3d needed, %3d free within reach" $cell $count $have]
  if {$have < $count} {
    lappend short "$count $cell with $have free"
  }
}
puts [format "ECO: reach (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $box {microns $value}]]
if {[llength $short] > 0} {
  fail "ECO: the cone needs more spares than are free within reach: [join $short {; }]"
}

# Find where each gate would go: the mean of its neighbours' places, the
# fixed pins held and the gates moved in turn
proc ideal_places {cone placed} {
  global net_gates fixed_pins
  set place [dict create]
  foreach gate $cone {
    set name [lindex $gate 0]
    dict set place $name [expr {[dict exists $placed $name] ? [dict get $placed $name] : {}}]
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach gate $cone {
      lassign $gate name cell connections
      if {[dict exists $placed $name]} {
        continue
      }
      set sx 0.0
      set sy 0.0
      set count 0
      foreach {pin net} $connections {
        if {[dict exists $fixed_pins $net]} {
          foreach point [dict get $fixed_pins $net] {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
            incr count
          }
        }
        foreach other [dict get $net_gates $net] {
          if {$other ne $name && [dict get $place $other] ne ""} {
            set sx [expr {$sx + [lindex [dict get $place $other] 0]}]
            set sy [expr {$sy + [lindex [dict get $place $other] 1]}]
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set place $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
  return $place
}

# Give each gate, in order, the free spare of its type nearest its ideal place,
# the place taken again from the spares already chosen
proc choose_spares {cone order available} {
  set placed [dict create]
  set chosen [dict create]
  foreach name $order {
    set gate [lsearch -inline -index 0 $cone $name]
    set cell [lindex $gate 1]
    lassign [dict get [ideal_places $cone $placed] $name] x y
    set best ""
    set best_cost ""
    foreach inst [dict get $available $cell] {
      lassign [$inst getLocation] sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    dict set chosen $name $best
    dict set available $cell [lsearch -all -inline -not -exact [dict get $available $cell] $best]
    dict set placed $name [$best getLocation]
  }
  return $chosen
}

# Connect the cone to its spares, freeing their tied inputs
proc connect_cone {cone chosen} {
  global port_net eco_prefix
  foreach gate $cone {
    lassign $gate name cell connections
    set inst [dict get $chosen $name]
    foreach {pin net} $connections {
      if {![dict exists $port_net $net]} {
        set db_net [[block] findNet $eco_prefix$net]
        if {$db_net eq "NULL"} {
          set db_net [odb::dbNet_create [block] $eco_prefix$net]
        }
        dict set port_net $net $db_net
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "ECO: $cell has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [dict get $port_net $net]
    }
  }
}

# Put the spares back on their ties
proc disconnect_cone {cone chosen ties} {
  foreach gate $cone {
    set inst [dict get $chosen [lindex $gate 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        $iterm connect [dict get $ties [$inst getName] [[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
}

# Tie net of each spare input, to undo a trial connection
set ties [dict create]
dict for {cell spares} $in_reach {
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set ties [$inst getName] [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
  }
}

# Net pins before the edit, to find the nets to route again
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]
global_route -start_incremental

# Free the spares and their ties for the edit
foreach inst [spare_cells] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match spare_* [[$iterm getNet] getName]]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# Move the loads at the cut onto the cone's outputs
foreach {port name pin} $cone_outputs {
  lassign [dict get $cut_of $port] from loads
  set net [odb::dbNet_create [block] $eco_prefix[string map {[ _ ] {}} $port]]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  dict set port_net $port $net
  puts "ECO: moved [llength $loads] loads of [$from getName] to [$net getName]"
}

# Worst setup slack at the cone's outputs
proc cone_slack {cone chosen} {
  set worst ""
  foreach gate $cone {
    set inst [dict get $chosen [lindex $gate 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Slack of each cone net, at its driver
proc net_slacks {cone chosen} {
  global port_net
  set slacks [dict create]
  foreach gate $cone {
    lassign $gate name cell connections
    set inst [dict get $chosen $name]
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {![dict exists $slacks $net] || $slack < [dict get $slacks $net]} {
        dict set slacks $net $slack
      }
    }
  }
  return $slacks
}

# Weight of each net by its slack: 1 with 50 ps or more, and one more for
# every 10 ps below that
proc net_weights {slacks {previous {}}} {
  set weights [dict create]
  dict for {net slack} $slacks {
    set weight [expr {1.0 + max(0.0, 50.0 - $slack) / 10.0}]
    if {[dict exists $previous $net]} {
      set weight [expr {max($weight, [dict get $previous $net])}]
    }
    dict set weights $net $weight
  }
  return $weights
}

# Middle of a spare, in DBU
proc spare_middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Weighted half-perimeter of a cone net with its gates where a choice puts them
proc net_cost {net chosen weights} {
  global net_gates fixed_pins
  set xs {}
  set ys {}
  if {[dict exists $fixed_pins $net]} {
    foreach point [dict get $fixed_pins $net] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  foreach name [dict get $net_gates $net] {
    lassign [spare_middle [dict get $chosen $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set weight [expr {[dict exists $weights $net] ? [dict get $weights $net] : 1.0}]
  return [expr {$weight * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Move gates to other spares of their type, or swap two gates of one type,
# while that shortens the weighted wires of the cone
proc improve_choice {cone chosen available weights} {
  set nets_of [dict create]
  set cell_of [dict create]
  foreach gate $cone {
    lassign $gate name cell connections
    dict set cell_of $name $cell
    dict set nets_of $name [lsort -unique [dict values $connections]]
  }
  set moves 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set occupant [dict create]
    dict for {name inst} $chosen {
      dict set occupant $inst $name
    }
    set improved 0
    foreach gate $cone {
      set name [lindex $gate 0]
      set current [dict get $chosen $name]
      set best_delta -1.0
      set best ""
      foreach inst [dict get $available [dict get $cell_of $name]] {
        if {$inst eq $current} {
          continue
        }
        set other [expr {[dict exists $occupant $inst] ? [dict get $occupant $inst] : ""}]
        set nets [dict get $nets_of $name]
        if {$other ne ""} {
          set nets [lsort -unique [concat $nets [dict get $nets_of $other]]]
        }
        set before 0.0
        foreach net $nets {
          set before [expr {$before + [net_cost $net $chosen $weights]}]
        }
        set trial [dict replace $chosen $name $inst]
        if {$other ne ""} {
          dict set trial $other $current
        }
        set after 0.0
        foreach net $nets {
          set after [expr {$after + [net_cost $net $trial $weights]}]
        }
        if {$after - $before < $best_delta} {
          set best_delta [expr {$after - $before}]
          set best [list $inst $other]
        }
      }
      if {$best ne ""} {
        lassign $best inst other
        if {$other ne ""} {
          dict set chosen $other $current
          dict set occupant $current $other
        } else {
          dict unset occupant $current
        }
        dict set chosen $name $inst
        dict set occupant $inst $name
        incr moves
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  puts "ECO: $moves moves in [expr {$pass + 1}] passes shorten the cone's weighted wires"
  return $chosen
}

# Choose the spares from the inputs forward, each near its place among the
# spares chosen before, then move them in rounds to shorten the cone's wires,
# the nets weighted by the slack of the round before. The best round is kept.
set forward [lmap gate $cone {lindex $gate 0}]
set chosen [choose_spares $cone $forward $in_reach]
connect_cone $cone $chosen
estimate_parasitics -placement
set best_slack [cone_slack $cone $chosen]
set best_choice $chosen
puts [format "ECO: setup %.1f ps with the spares chosen forward" $best_slack]
set weights {}
for {set round 1} {$round <= $choice_rounds} {incr round} {
  set weights [net_weights [net_slacks $cone $chosen] $weights]
  disconnect_cone $cone $chosen $ties
  set chosen [improve_choice $cone $chosen $in_reach $weights]
  connect_cone $cone $chosen
  estimate_parasitics -placement
  set slack [cone_slack $cone $chosen]
  puts [format "ECO: setup %.1f ps after round %d of moves" $slack $round]
  if {$slack > $best_slack} {
    set best_slack $slack
    set best_choice $chosen
  }
}
if {$best_choice ne $chosen} {
  disconnect_cone $cone $chosen $ties
  set chosen $best_choice
  connect_cone $cone $chosen
}

# Gates of the cone on its worst path, from the start
proc worst_path_gates {cone chosen} {
  set gate_of [dict create]
  set pins {}
  dict for {name inst} $chosen {
    dict set gate_of [$inst getName] $name
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
  set gates {}
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst ne "NULL" && [dict exists $gate_of [get_full_name $inst]]} {
      lappend gates [dict get $gate_of [get_full_name $inst]]
    }
  }
  return [lsort -unique $gates]
}

# Parasitics of a trial choice. The seventh attempt's placement estimate read
# the cone 40 ps worse than its routed extraction, and found its worst path
# elsewhere, so the timing moves can take them from the incremental global
# route of the changed nets instead.
proc estimate_trial {} {
  if {$::timing_move_parasitics eq "global_routing"} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Score of a choice: the worst setup slack at the cone's gates, and the total
# negative slack of the design, which the cone's several near-critical outputs
# all add to
proc cone_score {cone chosen} {
  return [list [cone_slack $cone $chosen] [sta::total_negative_slack -max]]
}

# A score is better with more worst slack, or with the same worst slack and
# less negative slack in total
proc better_score {trial best} {
  lassign $trial trial_worst trial_total
  lassign $best best_worst best_total
  if {$trial_worst > $best_worst + 0.5} {
    return 1
  }
  return [expr {$trial_worst >= $best_worst - 0.05 && $trial_total > $best_total + $::timing_move_total_gain}]
}

# Gates of the cone on its worst path, and those whose output slack lies
# within the ECO's timing_move_window of the worst
proc critical_gates {cone chosen} {
  set gates [worst_path_gates $cone $chosen]
  set worst [cone_slack $cone $chosen]
  foreach gate $cone {
    set name [lindex $gate 0]
    set inst [dict get $chosen $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "INF" && $slack <= $worst + $::timing_move_window} {
          lappend gates $name
        }
      }
    }
  }
  return [lsort -unique $gates]
}

# Try each critical gate on the nearest other spares of its type, swapping
# with a cone gate that holds one, and take the move with the best score,
# until no move betters it
proc timing_moves {cone chosen available ties} {
  global net_gates fixed_pins
  estimate_trial
  set score [cone_score $cone $chosen]
  for {set step 0} {$step < $::timing_move_steps} {incr step} {
    set start [clock milliseconds]
    set best_score $score
    set best ""
    set occupant [dict create]
    dict for {name inst} $chosen {
      dict set occupant $inst $name
    }
    set gates [critical_gates $cone $chosen]
    foreach name $gates {
      set gate [lsearch -inline -index 0 $cone $name]
      set placed [dict create]
      dict for {other inst} $chosen {
        if {$other ne $name} {
          dict set placed $other [spare_middle $inst]
        }
      }
      lassign [dict get [ideal_places $cone $placed] $name] x y
      set current [dict get $chosen $name]
      set near {}
      foreach inst [dict get $available [lindex $gate 1]] {
        if {$inst ne $current} {
          lassign [spare_middle $inst] sx sy
          lappend near [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
        }
      }
      foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$::timing_move_candidates - 1}]] {
        set inst [lindex $item 1]
        set trial [dict replace $chosen $name $inst]
        if {[dict exists $occupant $inst]} {
          dict set trial [dict get $occupant $inst] $current
        }
        disconnect_cone $cone $chosen $ties
        connect_cone $cone $trial
        estimate_trial
        set trial_score [cone_score $cone $trial]
        disconnect_cone $cone $trial $ties
        connect_cone $cone $chosen
        if {[better_score $trial_score $best_score]} {
          set best_score $trial_score
          set best $trial
        }
      }
    }
    if {$best eq ""} {
      estimate_trial
      break
    }
    disconnect_cone $cone $chosen $ties
    set chosen $best
    connect_cone $cone $chosen
    estimate_trial
    set score $best_score
    puts [format "ECO: timing move %d: setup %.1f ps, total %.1f ps, %d gates tried in %.1f s" [expr {$step + 1}] \
      {*}$score [llength $gates] [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
  return $chosen
}

# Each cone net with the gates on it
proc cone_net_gates {cone} {
  set gates [dict create]
  foreach gate $cone {
    lassign $gate name cell connections
    foreach {pin net} $connections {
      dict lappend gates $net $name
    }
  }
  return $gates
}

# Time a copy of an inverter that takes a group of its loads, on a free spare
# inverter at the mean of the group and the input's driver, and put the cone
# back: the score, the cone and choice with the copy, and the spare
proc copy_trial {cone chosen name input output group inverter available ties} {
  global net_gates port_net eco_prefix
  set sx 0.0
  set sy 0.0
  set points 0
  foreach load $group {
    set sx [expr {$sx + [lindex $load 2]}]
    set sy [expr {$sy + [lindex $load 3]}]
    incr points
  }
  if {[dict exists $::fixed_pins $input]} {
    foreach point [dict get $::fixed_pins $input] {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
      incr points
    }
  }
  foreach other [lsort -unique [dict get $net_gates $input]] {
    lassign [lsearch -inline -index 0 $cone $other] other_name other_cell other_connections
    if {[dict exists $other_connections Y] && [dict get $other_connections Y] eq $input} {
      lassign [spare_middle [dict get $chosen $other]] ix iy
      set sx [expr {$sx + $ix}]
      set sy [expr {$sy + $iy}]
      incr points
    }
  }
  set x [expr {$sx / $points}]
  set y [expr {$sy / $points}]
  set used [dict values $chosen]
  set best ""
  set best_distance ""
  foreach inst [dict get $available $inverter] {
    if {$inst in $used} {
      continue
    }
    lassign [spare_middle $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "ECO: no free $inverter to copy $name"
    return ""
  }
  set copy ${name}_copy
  set copy_net ${output}_copy
  set trial_cone {}
  foreach item $cone {
    lassign $item other other_cell other_connections
    foreach load $group {
      if {[lindex $load 0] eq $other} {
        dict set other_connections [lindex $load 1] $copy_net
      }
    }
    lappend trial_cone [list $other $other_cell $other_connections]
  }
  lappend trial_cone [list $copy $inverter [list A $input Y $copy_net]]
  set trial_chosen [dict replace $chosen $copy $best]
  disconnect_cone $cone $chosen $ties
  connect_cone $trial_cone $trial_chosen
  estimate_trial
  set score [cone_score $trial_cone $trial_chosen]
  disconnect_cone $trial_cone $trial_chosen $ties
  connect_cone $cone $chosen
  set net [[block] findNet $eco_prefix$copy_net]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  dict unset port_net $copy_net
  estimate_trial
  return [list $score $trial_cone $trial_chosen $best]
}

# Split the loads of a slow inverter near the worst slack: a free spare inverter
# with the same input takes the loads that lie nearer the farthest load than
# the inverter, or the others. The better copy stays if it betters the score
# as a timing move does.
proc clone_inverters {cone chosen available ties} {
  global net_gates port_net eco_prefix
  set inverter $::spare_clone_inverter
  set count 0
  foreach name [critical_gates $cone $chosen] {
    set gate [lsearch -inline -index 0 $cone $name]
    lassign $gate name cell connections
    if {$cell ne $inverter} {
      continue
    }
    set output [dict get $connections Y]
    set input [dict get $connections A]
    if {[dict exists $::fixed_pins $output]} {
      continue
    }
    set loads {}
    foreach other [lsort -unique [dict get $net_gates $output]] {
      if {$other eq $name} {
        continue
      }
      lassign [lsearch -inline -index 0 $cone $other] other_name other_cell other_connections
      foreach {pin net} $other_connections {
        if {$net eq $output} {
          lassign [spare_middle [dict get $chosen $other]] lx ly
          lappend loads [list $other $pin $lx $ly]
        }
      }
    }
    puts "ECO: inverter $name drives [llength $loads] cone inputs"
    if {[llength $loads] < $::clone_min_loads} {
      continue
    }
    lassign [spare_middle [dict get $chosen $name]] dx dy
    set far [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
      list [expr {abs([lindex $load 2] - $dx) + abs([lindex $load 3] - $dy)}] $load}]] 0 1]
    lassign $far far_name far_pin fx fy
    set group {}
    foreach load $loads {
      lassign $load other pin lx ly
      if {abs($lx - $fx) + abs($ly - $fy) < abs($lx - $dx) + abs($ly - $dy)} {
        lappend group $load
      }
    }
    if {[llength $group] == 0 || [llength $group] == [llength $loads]} {
      puts "ECO: the loads of $name lie in one group"
      continue
    }
    set rest {}
    foreach load $loads {
      if {$load ni $group} {
        lappend rest $load
      }
    }

    # Try the copy on either group of loads, and keep the better if it betters
    # the score
    set before [cone_score $cone $chosen]
    set best_trial ""
    foreach split [list $group $rest] {
      set trial [copy_trial $cone $chosen $name $input $output $split $inverter $available $ties]
      if {$trial eq ""} {
        continue
      }
      lassign $trial after trial_cone trial_chosen spare
      puts [format "ECO: a copy of %s on %s with %d of %d loads: setup %.1f ps, total %.1f ps, against %.1f and %.1f" \
        $name [$spare getName] [llength $split] [llength $loads] {*}$after {*}$before]
      if {[better_score $after $before] && ($best_trial eq "" || [better_score $after [lindex $best_trial 0]])} {
        set best_trial $trial
      }
    }
    if {$best_trial ne ""} {
      lassign $best_trial after cone chosen spare
      disconnect_cone $cone $chosen $ties
      connect_cone $cone $chosen
      estimate_trial
      set net_gates [cone_net_gates $cone]
      puts "ECO: the copy of $name on [$spare getName] stays"
      incr count
    }
  }
  return [list $cone $chosen $count]
}

set chosen [timing_moves $cone $chosen $in_reach $ties]
puts [format "ECO: setup %.1f ps after the timing moves" [cone_slack $cone $chosen]]
if {$spare_clone_inverter ne ""} {
  lassign [clone_inverters $cone $chosen $in_reach $ties] cone chosen copies
  if {$copies > 0} {
    set net_gates [cone_net_gates $cone]
    set chosen [timing_moves $cone $chosen $in_reach $ties]
    puts [format "ECO: setup %.1f ps after %d inverter copies and the timing moves" [cone_slack $cone $chosen] $copies]
  }
}
foreach gate $cone {
  lassign $gate name cell
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  puts [format "ECO: %-8s %-22s on %s at (%.2f %.2f)" $name $cell [$inst getName] [microns $x] [microns $y]]
}

# Route the nets whose pins changed, with fill and every cell left in place
proc route_changed {before stage} {
  set after [net_pins]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[[block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO: $touched nets to route"
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $::build_dir/$stage.drc.rpt \
    -or_seed $::route_seed \
    -verbose 1
  detailed_route -check_only -output_drc $::build_dir/$stage.check.rpt
}
route_changed $before 12_eco

# Report the slowest paths through the cone
proc cone_paths {chosen} {
  set pins {}
  dict for {name inst} $chosen {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach corner $::repair_corners {
    report_checks -corner $corner -path_delay max -through $pins -format full_clock_expanded -digits 1
    report_checks -corner $corner -path_delay min -through $pins -format full_clock_expanded -digits 1
  }
}
extract_parasitics -ext_model_file $rcx_rules -for_timing
cone_paths $chosen
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ECO: setup %.1f ps, hold %.1f ps on the routed cone" $setup $hold]

# Take the loads that have slack to spare off the loaded stages of the failing
# paths, behind a free spare buffer near the stage's driver, so that the driver
# sees only the loads on the path. A stage qualifies with 20 ps of delay or
# more and two loads or more, and a load moves with the ECO's
# spare_side_slack of slack or more.
proc spare_buffer_paths {margin round} {
  global eco_prefix
  set drivers {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[sta::pin_direction $pin] eq "output" && ($previous eq "" || $arrival - $previous >= 20)} {
        lappend drivers $pin
      }
      set previous $arrival
    }
  }
  set by_name [dict create]
  foreach driver $drivers {
    dict set by_name [get_full_name $driver] $driver
  }
  set free [free_spares]
  set buffers [expr {[dict exists $free $::spare_repair_buffer] ? [dict get $free $::spare_repair_buffer] : {}}]
  set count 0
  foreach name [lsort [dict keys $by_name]] {
    set driver [dict get $by_name $name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set side {}
    foreach load $loads {
      if {[get_property $load slack_max] >= $::spare_side_slack} {
        lappend side $load
      }
    }
    if {[llength $loads] < 2 || [llength $side] == 0 || [llength $side] == [llength $loads]} {
      continue
    }

    # Nearest free buffer to the driver, within the reach
    set driver_term [sta::sta_to_db_pin $driver]
    lassign [pin_place $driver_term] x y
    set best ""
    set best_distance ""
    foreach buffer $buffers {
      lassign [spare_middle $buffer] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > [dbu $::spare_buffer_reach]} {
      puts "ECO: no free spare buffer within [format %.1f $::spare_buffer_reach] um of $name"
      continue
    }
    set buffers [lsearch -all -inline -not -exact $buffers $best]

    # Put the buffer between the net and the side loads
    set net [$driver_term getNet]
    set branch [odb::dbNet_create [block] ${eco_prefix}side_${round}_$count]
    foreach load $side {
      set iterm [sta::sta_to_db_pin $load]
      lappend ::undo $iterm $net
      $iterm disconnect
      $iterm connect $branch
    }
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ::undo $iterm [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        lappend ::undo $iterm NULL
        $iterm connect $branch
      }
    }
    $best setDoNotTouch 0
    puts [format "ECO: %s takes %d of %d loads of %s, %.1f um from it" [$best getName] [llength $side] [llength $loads] $name [microns $best_distance]]
    incr count
  }
  return $count
}
# Undo a round that loses slack, and route its nets back
for {set round 1} {$round <= $spare_repair_rounds && $setup < $eco_setup_margin} {incr round} {
  set before [net_pins]
  set undo {}
  global_route -start_incremental
  set count [spare_buffer_paths $eco_setup_margin $round]
  if {$count == 0} {
    global_route -end_incremental
    break
  }
  route_changed $before 12_eco_repair_$round
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set round_setup [sta::worst_slack -max]
  set round_hold [sta::worst_slack -min]
  puts [format "ECO: setup %.1f ps, hold %.1f ps after %d spare buffers in round %d" $round_setup $round_hold $count $round]
  if {$round_setup > $setup && $round_hold >= $metal_eco_hold_margin} {
    set setup $round_setup
    set hold $round_hold
    continue
  }
  set before [net_pins]
  global_route -start_incremental
  set pairs {}
  foreach {iterm net} $undo {
    set pairs [linsert $pairs 0 [list $iterm $net]]
  }
  foreach pair $pairs {
    lassign $pair iterm net
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  foreach net [[block] getNets] {
    if {[string match ${eco_prefix}side_${round}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  route_changed $before 12_eco_undo_$round
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO: round %d undone, setup %.1f ps, hold %.1f ps" $round $setup $hold]
  break
}
cone_paths $chosen
if {$setup < $eco_setup_margin || $hold < $metal_eco_hold_margin} {
  set message [format "ECO: setup %.1f ps or hold %.1f ps misses its margin of %.1f or %.1f ps after the spare buffers" \
    $setup $hold $eco_setup_margin $metal_eco_hold_margin]
  if {![info exists eco_miss_listed] || !$eco_miss_listed} {
    fail $message
  }
  puts "$message, a miss that the ECO lists as open: the database is written for sign-off"
}

# Hold the base layers: the same cells, in the same places, fill included
set cells_after [lsort [lmap inst [[block] getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]]
if {$cells_after ne $cells_before} {
  fail "ECO: the cells differ from the base's"
}
check_spares

# Route again each clock trunk net that the router took off the trunk layers
set strays [trunk_strays [clock_trunk_nets]]
if {[llength $strays] > 0} {
  fail "ECO: [llength $strays] clock trunk shapes leave the trunk layers beyond a landing, first on [[lindex $strays 0 0] getName]"
}
puts "trunk nets: every landing within its window"

# Save the database and its DEF
save_stage 12_eco 1
write_db $build_dir/final.odb
write_def $build_dir/final.def
report_stage 12_eco
