# Clock tree at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set check_corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set result_file $::env(CHECK_RESULT)
set clock_name clk

# Targets of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0

proc fail_run {message} {
  puts "ERROR: $message"
  exit 1
}

# Read the corner's libraries, the layout and its parasitics
if {![dict exists $corner_libs $check_corner]} {
  fail_run "no libraries for corner $check_corner"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $corner_libs $check_corner] {
  read_liberty $lib
}
read_def $def_file
utl::teeStringBegin
read_spef $spef_file
set spef_messages [utl::teeStringEnd]
if {[string match -nocase {*warning*} $spef_messages] || [string match -nocase {*error*} $spef_messages]} {
  fail_run "the parasitics did not read cleanly: [lindex [split [string trim $spef_messages] \n] 0]"
}

# Time the built tree with the functional constraints
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# Restore the settings, since the constraints set globals of their own
source $root/flow/config.tcl
set_propagated_clock [all_clocks]

# Collect the sinks of clk: registers, latches and the SRAM clock pins
set clock [get_clocks $clock_name]
set sinks [all_registers -clock $clock_name -clock_pins]
set known [dict create]
foreach pin $sinks {
  dict set known [get_full_name $pin] 1
}
set macros {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macro_cells} {
    lappend macros $cell
  }
}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![dict exists $known [get_full_name $pin]] && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  fail_run "no sinks of $clock_name"
}
puts "[llength $sinks] sinks of $clock_name"

# Find clock nets that carry no parasitics
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::redirectStringEnd] "\n"]
set found 0
set unannotated 0
foreach line $annotation {
  if {[regexp {^Found (\d+) } $line]} {
    incr found
    continue
  }
  set name [lindex [string trim $line] 0]
  if {$name eq ""} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0 && [lsearch -exact [get_property [lindex $pins 0] clocks] $clock] >= 0} {
    incr unannotated
  }
}
if {$found == 0} {
  fail_run "the parasitics annotation report did not parse"
}

puts "$unannotated clock drivers without parasitics"

# Take the late arrival of the rising edge at every sink
# Arrivals count from the clock's edge at the port's driving cell and carry the
# constraints' late derate, which is the stricter reading of both targets.
set earliest ""
set latest ""
set macro_sinks 0
set groups [dict create registers {} SRAMs {}]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail_run "no arrival at [get_full_name $pin]"
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} {
    incr macro_sinks
    dict lappend groups SRAMs $arrival
  } else {
    dict lappend groups registers $arrival
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Report the corner
set lines {}
lappend lines [format "%s: %d sinks of %s (%d SRAM clock pins)" $check_corner [llength $sinks] $clock_name $macro_sinks]
lappend lines [format "%s: earliest %.1f ps at %s" $check_corner {*}$earliest]
lappend lines [format "%s: latest %.1f ps at %s" $check_corner {*}$latest]
dict for {group arrivals} $groups {
  if {[llength $arrivals] == 0} {
    fail_run "no $group among the sinks of $clock_name"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  lappend lines [format "%s: %s, %d clock pins: least %.1f ps, greatest %.1f ps, mean %.1f ps" $check_corner $group \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}]]
}
set verdicts {}
if {$insertion > $insertion_limit} {
  lappend verdicts [format "FAIL: %s: insertion delay %.1f ps, limit %.0f ps" $check_corner $insertion $insertion_limit]
} else {
  lappend verdicts [format "pass: %s: insertion delay %.1f ps, limit %.0f ps" $check_corner $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend verdicts [format "FAIL: %s: skew %.1f ps, limit %.0f ps" $check_corner $skew $skew_limit]
} else {
  lappend verdicts [format "pass: %s: skew %.1f ps, limit %.0f ps" $check_corner $skew $skew_limit]
}
if {$unannotated > 0} {
  lappend verdicts "FAIL: $check_corner: $unannotated clock drivers carry no parasitics"
}
set handle [open $result_file w]
foreach line [concat $lines $verdicts] {
  puts $line
  puts $handle $line
}
close $handle
