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

# Choose the spares twice: first from the inputs forward, then the most
# critical gates first, each near its place among the spares chosen before
set forward [lmap gate $cone {lindex $gate 0}]
set chosen [choose_spares $cone $forward $in_reach]
connect_cone $cone $chosen
estimate_parasitics -placement
set first_slack [cone_slack $cone $chosen]
set critical {}
foreach gate $cone {
  lassign $gate name cell connections
  set inst [dict get $chosen $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend critical [list [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max] $name]
    }
  }
}
set by_slack [lmap item [lsort -real -index 0 $critical] {lindex $item 1}]
disconnect_cone $cone $chosen $ties
set second [choose_spares $cone $by_slack $in_reach]
connect_cone $cone $second
estimate_parasitics -placement
set second_slack [cone_slack $cone $second]
puts [format "ECO: setup %.1f ps with the spares chosen forward, %.1f ps with the critical gates first" $first_slack $second_slack]
if {$first_slack > $second_slack} {
  disconnect_cone $cone $second $ties
  connect_cone $cone $chosen
} else {
  set chosen $second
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
if {$setup < $eco_setup_margin || $hold < $metal_eco_hold_margin} {
  fail [format "ECO: setup %.1f ps or hold %.1f ps misses its margin of %.1f or %.1f ps, and the spare buffers and inverters can't mend it here" \
    $setup $hold $eco_setup_margin $metal_eco_hold_margin]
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
