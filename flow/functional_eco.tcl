# Functional ECO on a routed database

source [file join [file dirname [info script]] common.tcl]

set eco_name $::env(ECO_NAME)
set eco_start $::env(ECO_START)
set eco_prefix eco_${eco_name}_

# Registers by their RTL name, without the suffix that synthesis gives them
proc eco_registers {} {
  set registers [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set cut [string first "\$" $name]
    if {$cut > 0} {
      dict set registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
  }
  return $registers
}

# Net on a register's output pin, found by the register's RTL name
proc eco_register_output {name} {
  if {![dict exists $::eco_register_names $name]} {
    fail "ECO: no register $name"
  }
  set inst [dict get $::eco_register_names $name]
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "ECO: register $name drives no net"
}

# New cell, with each pin on a given net or on a new one of the given name
# New cells and nets carry the ECO's name, the nets with net_ after it, since a
# netlist can't give a cell and a net one name.
proc eco_gate {name master pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    fail "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [block] $cell $::eco_prefix$name]
  if {$inst eq "NULL"} {
    fail "ECO: cell $::eco_prefix$name exists already"
  }
  foreach {pin net} $pins {
    if {![string match *_p_odb__dbNet $net]} {
      set found [[block] findNet ${::eco_prefix}net_$net]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create [block] ${::eco_prefix}net_$net]
        $found setSigType SIGNAL
      }
      set net $found
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "ECO: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# Move every load of a net to another, except scan inputs and the ECO's own cells
# A register output also feeds the next flop of its scan chain, which must
# keep shifting the register's own value.
proc eco_move_loads {from to} {
  set target [[block] findNet ${::eco_prefix}net_$to]
  if {$target eq "NULL"} {
    fail "ECO: no net ${::eco_prefix}net_$to"
  }
  set moved 0
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin eq "SI" || [string match $::eco_prefix* [$inst getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  if {$moved == 0} {
    fail "ECO: [$from getName] has no load to move"
  }
  puts "ECO: moved $moved loads of [$from getName] to [$target getName]"
}

# Pins of every signal net, to find the nets that an edit touches
# A cell swapped to another threshold voltage keeps its layout, so its nets
# keep their wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Place cells near their logic, with every other cell held where it is
proc eco_place {cells} {
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }

  # Start each new cell at the middle of the cells it connects to
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $new [$neighbour getName]] && ![$neighbour isPlaced]} {
            continue
          }
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      fail "ECO: [$inst getName] connects to nothing placed"
    }
  }

  # Legalize the new cells alone
  set held {}
  foreach inst [[block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  apply_padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the nets whose pins changed, then fill again
proc eco_route {before stage} {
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
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  detailed_route -check_only -output_drc $::build_dir/$stage.check.rpt
}

set ::clock_tree_built 1
set_thread_count $threads
read_libraries $repair_corners
read_db $eco_start
read_constraints
apply_layer_rules
set eco_register_names [eco_registers]
set eco_cells {}

# Edit the netlist, then place and route the new cells
set before [net_pins]
remove_fillers
global_route -start_incremental
source eco/$eco_name/netlist.tcl
puts "ECO: [llength $eco_cells] cells added"
eco_place $eco_cells
eco_route $before 12_eco

# Report the slowest paths through the new cells
proc eco_paths {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[string match $::eco_prefix* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach corner $::repair_corners {
    report_checks -corner $corner -path_delay max -through $pins -format full_clock_expanded -digits 1
    report_checks -corner $corner -path_delay min -through $pins -format full_clock_expanded -digits 1
  }
}
extract_parasitics -ext_model_file $rcx_rules -for_timing
eco_paths

# Repair only what the edit broke, without moving or adding a cell where sizes do
# Setup is repaired by sizing the new cells, then by buffers on the failing
# paths, then by threshold swaps in place, which keep every cell's layout and
# wires. Released cells keep their size and place. Hold repair adds delay cells. The
# new cells are sized for 20 ps of setup slack, since their paths are the ones
# that the edit shortened and the router's extraction reads a little apart
# from sign-off's.
set eco_setup_target 20

# Take the loads that have slack to spare off the loaded stages of the failing
# paths, behind a buffer of their own, so that each stage's driver sees only the
# loads on the path. The repair itself places no buffer while the released
# cells are held in size and place. A stage qualifies with 20 ps of delay or
# more and two loads or more, and a load moves with 40 ps of slack or more.
# Every stage is chosen on the extracted timing before the first buffer goes in,
# and the stages are taken in the order of their names.
set eco_stage_delay 20
set eco_side_slack 40
set eco_side_buffer BUFx2_ASAP7_75t_SL
proc eco_buffer_paths {margin} {
  set drivers {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[sta::pin_direction $pin] eq "output" && ($previous eq "" || $arrival - $previous >= $::eco_stage_delay)} {
        lappend drivers $pin
      }
      set previous $arrival
    }
  }

  # Query the loads only now, since slacks of pins drop the paths found above
  set by_name [dict create]
  foreach driver $drivers {
    dict set by_name [get_full_name $driver] $driver
  }
  set count 0
  foreach name [lsort [dict keys $by_name]] {
    set driver [dict get $by_name $name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set side {}
    foreach load $loads {
      if {[get_property $load slack_max] >= $::eco_side_slack} {
        lappend side $load
      }
    }
    if {[llength $loads] < 2 || [llength $side] == 0 || [llength $side] == [llength $loads]} {
      continue
    }
    insert_buffer -buffer_cell $::eco_side_buffer -load_pins $side \
      -buffer_name ${::eco_prefix}side_buffer -net_name ${::eco_prefix}net_side
    incr count
  }
  puts "ECO: $count buffers take loads with slack off the failing paths"
}

# Swap the LVT cells of the worst failing path to their SLVT twins, path by
# path, until no failing path has an LVT cell left. The repair's own swaps stop
# where its area trade-off says so, though a swap keeps the cell's footprint,
# place and wires. Clock gates and hold cells have their twins under dont_use,
# so they keep their flavor.
proc eco_dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_swap_paths {margin} {
  set swapped 0
  while {1} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set cells {}
    foreach end [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] {
      foreach point [get_property [lindex $end 1] points] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [file tail [get_full_name [$inst liberty_cell]]]
        if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] || [eco_dont_use $twin]} {
          continue
        }
        set cell [lindex [get_lib_cells -quiet */$twin] 0]
        if {$cell ne ""} {
          lappend cells $inst $cell
        }
      }
      if {[llength $cells] > 0} {
        break
      }
    }
    if {[llength $cells] == 0} {
      break
    }
    foreach {inst cell} $cells {
      replace_cell $inst $cell
      incr swapped
    }
  }
  puts [format "ECO: %d cells swapped to SLVT, setup %.1f ps" $swapped [sta::worst_slack -max]]
}
proc eco_misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
  return [list [expr {$setup < $::eco_setup_target}] [expr {$hold < $::eco_hold_margin}] [expr {$limits > 0}]]
}
lassign [eco_misses] setup_miss hold_miss limit_miss
if {$setup_miss || $hold_miss || $limit_miss} {
  set before [net_pins]
  set existing [dict create]
  foreach inst [[block] getInsts] {
    dict set existing [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  if {$setup_miss || $limit_miss} {
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $eco_prefix*]
    repair_design
    repair_timing -setup -setup_margin $eco_setup_target -sequence size -skip_size_down
    unset_dont_touch [get_cells *]
  }
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    eco_buffer_paths $eco_setup_margin
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_delay_cells
  }
  set added {}
  foreach inst [[block] getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "ECO: repair added [llength $added] cells"
  eco_place [concat $eco_cells $added]
  eco_route $before 12_eco_repair
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  lassign [eco_misses] setup_miss hold_miss limit_miss

  # Swap threshold voltages on the routed database, outside an incremental
  # route, since the router takes a swapped cell's nets for changed ones
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    eco_swap_paths $eco_setup_margin
    lassign [eco_misses] setup_miss hold_miss limit_miss
    if {$hold_miss} {
      fail "ECO: the threshold swaps broke hold"
    }
  }
} else {
  puts "ECO: nothing to repair"
}

# Route again each clock trunk net that the router took off the trunk layers
set trunk_nets [clock_trunk_nets]
set strays [trunk_strays $trunk_nets]
if {[llength $strays] > 0} {
  fail "ECO: [llength $strays] clock trunk shapes leave the trunk layers beyond a landing, first on [[lindex $strays 0 0] getName]"
}
puts "trunk nets: every landing within its window"

eco_paths

# Save the database and its DEF
save_stage 12_eco 1
write_db $build_dir/final.odb
write_def $build_dir/final.def
report_stage 12_eco
