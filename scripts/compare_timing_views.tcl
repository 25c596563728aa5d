# Port timing of the block against its Liberty view

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(COMPARE_DIR)
file mkdir $out_dir
puts "comparing the $side at $corner"

# Name each port's clock
proc port_clock {name} {
  return [expr {[string match reg_* $name] ? "reg_clk" : "clk"}]
}

# Read the block flat, or the view inside a wrapper of the same ports
if {$side eq "block"} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $view_dir/$design.v
  link_design $design
  read_spef $view_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $root/constraints/$::env(COMPARE_MODE).sdc
} else {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $view_dir/${design}_$corner.lib

  # Copy the port declarations of the netlist into a wrapper
  set netlist [open $view_dir/$design.v]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $out_dir/wrapper.v w]
  puts $wrapper "module view_top ([join $names {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  $declaration"
  }
  puts $wrapper "  $design u_block ([join [lmap name $names {string cat ".$name\($name\)"}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out_dir/wrapper.v
  link_design view_top

  # Take the mode's clocks, case analysis, drivers, loads and derates, as a
  # top level sets them, and leave the exceptions to the view
  set commands {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_propagated_clock}
  if {[info exists ::env(COMPARE_DERATES)] && $::env(COMPARE_DERATES)} {
    lappend commands set_timing_derate
  }
  foreach name [list $::env(COMPARE_MODE).sdc common.sdc] {
    set handle [open $root/constraints/$name]
    foreach line [split [read $handle] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] in $commands && ![string match {*$*} $line]} {
        eval $line
      }
    }
    close $handle
  }
}

# Record each port's worst setup and hold slack
proc record_ports {file} {
  set handle [open $file w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk}} {
      continue
    }
    set direction [get_property $port direction]
    foreach {check delay} {setup max hold min} {
      set slack [get_property $port slack_$delay]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      } else {
        set slack [format %.2f $slack]
      }
      puts $handle "$name $direction $check $slack"
    }
  }
  close $handle
}

# Record the port slack against the mode's budgets, on the block only
if {$side eq "block"} {
  record_ports $out_dir/${side}_${corner}_budget.txt
}

# Count every port from its clock port's edge, so that both sides see the same boundary
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} {
    continue
  }
  set clock [get_clocks [port_clock $name]]
  if {[get_property $port direction] eq "input"} {
    catch {unset_input_delay $port}
    set_input_delay -clock $clock 0 $port
  } else {
    catch {unset_output_delay $port}
    set_output_delay -clock $clock 0 $port
  }
}
record_ports $out_dir/${side}_${corner}_edge.txt
puts "wrote $out_dir/${side}_${corner}_edge.txt"
