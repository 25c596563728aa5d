# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

open_stage 7_place $repair_corners
apply_padding
apply_layer_rules

# Buffer the ports, the outputs alone where the inputs have theirs at the pins
if {$port_buffer_reach > 0} {
  buffer_ports -outputs
} else {
  buffer_ports
}
estimate_parasitics -placement

# Put a buffer of its own in front of each macro's clock pins
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers. Behind a kept buffer they join the register tree,
# balanced as a gate is.
set clock_net [[block] findNet clk]
set macros {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros $inst "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
set macro_buffers {}
set macro_nets {}
dict for {inst names} $macros {
  lassign [[[block] findITerm [lindex $names 0]] getAvgXY] ok pin_x pin_y
  set name [string map {. _} [$inst getName]]_clock
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $names \
    -location [list [microns $pin_x] [microns $pin_y]] \
    -buffer_name ${name}_buffer -net_name $name]
  set_dont_touch $buffer
  lappend macro_buffers [get_full_name $buffer]
  lappend macro_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}
set_cts_config -skip_nets $macro_nets
puts "put [llength $macro_buffers] macro clock buffers on clk"
apply_padding
detailed_placement
estimate_parasitics -placement

# Build both trees
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -no_inverters \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# Take the tree's non-default rule off short clock nets
# The rule doubles the spacing on every layer, also on the hop from a gate to
# its root buffer, which is a cell long. Where the tree piles gates on one spot,
# those hops take the tracks that the trunk landings need.
if {$clock_ndr_min_span > 0} {
  set plain 0
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set x1 ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    if {$x1 ne "" && [$net getBTermCount] == 0 && $x2 - $x1 + $y2 - $y1 < [dbu $clock_ndr_min_span]} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "took the non-default rule off $plain clock nets shorter than $clock_ndr_min_span um"
}

# Find the registers' mean clock arrival
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"] {
  if {![[[[block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
puts [format "clk reaches %d register pins at %.1f ps on average" $count $register_mean]

# Bring each macro's clock the lead ahead of the registers
# Macro inputs need about 50 ps of hold, and their read paths are long, so an
# early macro clock saves hold buffers and gives the outputs time.
if {[llength $macro_clock_sizes] > 0} {
  # Choose each macro buffer's size and level, in its place or a level up,
  # that lands nearest the lead within a window around it. One level of the
  # tree can be a large part of its upper half, where the tree builder puts a
  # macro buffer in a gates' cluster, so the move alone may overshoot.
  set aim [expr {$register_mean - $macro_clock_lead}]
  set earliest_allowed [expr {$register_mean - 1.5 * $macro_clock_lead}]
  set latest_allowed [expr {$register_mean - $macro_clock_lead / 2.0}]
  puts [format "macro clocks aim at %.1f ps, within %.1f to %.1f ps" $aim $earliest_allowed $latest_allowed]

  proc macro_trial {buffer output_pin cell} {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    return [get_property $output_pin arrival_max_rise]
  }
  proc sink_arrivals {net skip} {
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $skip} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    return $arrivals
  }

  foreach name $macro_buffers {
    set buffer [[block] findInst $name]
    set input [$buffer findITerm A]
    set leaf_net [$input getNet]
    set driver [[$leaf_net getFirstOutput] getInst]
    set output_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
    set arrival [get_property $output_pin arrival_max_rise]
    set first [[$buffer getMaster] getName]
    if {$arrival >= $earliest_allowed && $arrival <= $latest_allowed} {
      puts [format "%s at %.1f ps" [get_full_name $output_pin] $arrival]
      continue
    }
    set neighbours [sink_arrivals $leaf_net $name]
    unset_dont_touch [get_cells $name]

    # Time every size in place, then a level up
    set trials {}
    foreach cell $macro_clock_sizes {
      lappend trials [list $cell 0 [macro_trial $buffer $output_pin $cell]]
    }
    set upper ""
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set upper [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $upper
      foreach cell $macro_clock_sizes {
        lappend trials [list $cell 1 [macro_trial $buffer $output_pin $cell]]
      }
      $input disconnect
      $input connect $leaf_net
    }

    # Keep the trial nearest the aim inside the window, else the one in place nearest the window
    set best ""
    foreach trial $trials {
      lassign $trial cell moved time
      if {$time >= $earliest_allowed && $time <= $latest_allowed &&
          ($best eq "" || abs($time - $aim) < abs([lindex $best 2] - $aim))} {
        set best $trial
      }
    }
    if {$best eq ""} {
      foreach trial $trials {
        lassign $trial cell moved time
        set outside [expr {max($earliest_allowed - $time, $time - $latest_allowed)}]
        if {!$moved && ($best eq "" || $outside < [lindex $best 3])} {
          set best [list $cell $moved $time $outside]
        }
      }
    }
    lassign $best cell moved
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set leaf_gone 0
    if {$moved} {
      $input disconnect
      $input connect $upper
      if {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
        puts "took out [$driver getName], which drove $name alone"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
        set leaf_gone 1
      }
    }
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement

    # Report the macro and how far its former neighbours moved
    set shift 0.0
    if {!$leaf_gone} {
      foreach before $neighbours after [sink_arrivals $leaf_net $name] {
        if {$after ne "" && $before ne ""} {
          set shift [expr {max($shift, abs($after - $before))}]
        }
      }
    }
    puts [format "%s from %.1f to %.1f ps, %s to %s%s, its leaf's other sinks moved up to %.1f ps" \
      [get_full_name $output_pin] $arrival [get_property $output_pin arrival_max_rise] $first $cell \
      [expr {$moved ? " on [$upper getName]" : ""}] $shift]
  }

  # Stop on a tree whose macros leave too little of the skew limit
  set latest_register 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"] {
    if {![[[[block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
    }
  }
  set earliest_macro ""
  foreach name $macro_buffers {
    set output_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
    set time [get_property $output_pin arrival_max_rise]
    if {$earliest_macro eq "" || $time < $earliest_macro} {
      set earliest_macro $time
    }
  }
  set skew [expr {$latest_register - $earliest_macro}]
  puts [format "macro clocks: latest register %.1f ps, earliest macro %.1f ps, skew %.1f ps" $latest_register $earliest_macro $skew]
  if {$skew > $macro_clock_max_skew} {
    fail [format "the macro clocks leave a skew of %.1f ps, over %.1f ps" $skew $macro_clock_max_skew]
  }
} else {
  # Move each macro buffer up a level of the tree when it comes later than the lead allows
  foreach name $macro_buffers {
    set buffer [[block] findInst $name]
    set input [$buffer findITerm A]
    set output_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
    set arrival [get_property $output_pin arrival_max_rise]
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {$arrival > $register_mean - $macro_clock_lead / 2.0 && [string match BUF* [[$driver getMaster] getName]]} {
      set upper [[$driver findITerm A] getNet]
      set leaf_net [$input getNet]
      unset_dont_touch [get_cells $name]
      $input disconnect
      $input connect $upper
      set_dont_touch [get_cells $name]

      # Take out the leaf buffer if the macro was its only load
      if {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
        puts "took out [$driver getName], which drove $name alone"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
      }
      estimate_parasitics -placement
      set moved [get_property $output_pin arrival_max_rise]
      puts [format "%s from %.1f to %.1f ps, on %s" [get_full_name $output_pin] $arrival $moved [$upper getName]]
    } else {
      puts [format "%s at %.1f ps" [get_full_name $output_pin] $arrival]
    }
  }
}

# Give reg_clk a buffer if the tree builder left its port driving the loads
set register_clock [[block] findNet reg_clk]
set buffered 0
foreach iterm [$register_clock getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffered 1
  }
}
if {!$buffered} {
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net reg_clk -buffer_name reg_clk_buffer -net_name reg_clk_tree
  puts "reg_clk had no tree: buffered its port"
}

# Time the built tree with port budgets that follow it
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Find each scan flop's clock, gate, leaf buffer and clock arrival
set flops {}
set domain_of [dict create]
set gate_of [dict create]
set leaf_of [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  lappend flops $inst
  dict set domain_of $inst [clock_source $clock_pin]
  dict set gate_of $inst [clock_gate $clock_pin]
  dict set leaf_of $inst [expr {$leaf eq "" ? [$clock_pin getNet] : [$leaf getInst]}]
}
set arrival_of [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set inst [[block] findInst [get_full_name [get_property $pin instance]]]
  dict set arrival_of $inst [get_property $pin arrival_max_rise]
}
foreach flop $flops {
  if {[dict get $domain_of $flop] eq "" || [dict get $gate_of $flop] eq "" || ![dict exists $arrival_of $flop]} {
    fail "no clock, gate or arrival found for [$flop getName]"
  }
}
lassign [find_synchronizers $domain_of] first_stages second_of

# Order each chain's gate segments by leaf buffer and wire them again
set chains [trace_chains $flops]
set orders {}
set totals {0 0 0 0}
set removed 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [dict get [lindex $chains $chain] members]
  set ordered [order_chain $members $gate_of $leaf_of $arrival_of $second_of $scan_leaf_window]
  set ordered [end_off_first_stage $ordered $first_stages $second_of]
  if {[lsort $ordered] ne [lsort $members]} {
    fail "chain $chain holds other cells after ordering"
  }
  lassign [crossings $members $gate_of $leaf_of] gates_before leaves_before
  lassign [crossings $ordered $gate_of $leaf_of] gates_after leaves_after
  set totals [lmap total $totals add [list $gates_before $leaves_before $gates_after $leaves_after] {expr {$total + $add}}]
  incr removed [rewire_chain [lindex $chains $chain] $ordered]
  lappend orders $ordered
  puts [format "chain %2d: %5d cells, %3d gate and %4d leaf crossings, before %3d and %4d" \
    $chain [llength $ordered] $gates_after $leaves_after $gates_before $leaves_before]
}
lassign $totals gates_before leaves_before gates_after leaves_after
puts "scan order: $gates_after gate and $leaves_after leaf crossings, before $gates_before and $leaves_before, $removed idle buffers taken out"

# Read the chains back and write their order
set traced {}
foreach chain_data [trace_chains $flops] {
  lappend traced [dict get $chain_data members]
}
if {$traced ne $orders} {
  fail "the chains read back differ from the order wired"
}
check_chain_rules $traced $domain_of $first_stages $second_of
write_chains $build_dir/8_cts.chains $traced
estimate_parasitics -placement

# Repair at the slow and fast corners
# Take in the ports under case analysis, since scan_en must be buffered for shift.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Free the delay cells for hold repair
# The weak cells are barred for their slow edges, the delay cells with them,
# yet macro inputs, input ports and some flop-to-flop hops need hold delay.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells

# Legalize with padding
apply_padding
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report at the slow and fast corners
estimate_parasitics -placement
foreach corner $repair_corners {
  report_clock_latency -corner $corner -digits 1
}
report_stage 8_cts
if {[llength $spare_logic] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  check_spares
}

save_stage 8_cts 1
