# Metal-only ECO cone budgets

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set eco_name $::env(ECO_NAME)
set ::clock_tree_built 1
read_libraries SS
read_db $::env(ECO_START)
read_constraints
apply_layer_rules
extract_parasitics -ext_model_file $rcx_rules -for_timing
source eco/$eco_name/cut.tcl
set registers [register_names]

# Time each port of the cone against the clock's period
# Inputs arrive when their registers launch, and outputs are due when the
# loads that move to them need their values. The spares' wires come on top of
# what synthesis estimates, so the outputs are due earlier by a margin.
set period [get_property [get_clocks [lindex $clock_ports 0]] period]
set lines [list "create_clock -name cone_clock -period [format %.1f $period]"]
foreach {port name pin} $cone_inputs {
  set iterm [register_pin $registers $name $pin]
  set sta_pin [get_pins [[$iterm getInst] getName]/$pin]
  set arrival [expr {max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}]
  lappend lines [format "set_input_delay %.1f -clock cone_clock \[get_ports {%s}\]" $arrival $port]
}
foreach {port name pin} $cone_outputs {
  set iterm [register_pin $registers $name $pin]
  set required ""
  foreach load [cut_loads [$iterm getNet]] {
    set sta_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set arrival [expr {max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}]
    set due [expr {$arrival + [get_property $sta_pin slack_max]}]
    set required [expr {$required eq "" ? $due : min($required, $due)}]
  }
  if {$required eq ""} {
    fail "ECO: $name has no load to move"
  }
  set delay [expr {$period - $required + $cone_wire_margin}]
  lappend lines [format "set_output_delay %.1f -clock cone_clock \[get_ports {%s}\]" $delay $port]
}
set handle [open $::env(CONE_SDC) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
