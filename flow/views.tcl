# Hand-off view steps

# Put the make target into a written view's first line, in place of the
# writer's own comment line there
proc stamp_view {file comment} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set first [lindex [split $text "\n"] 0]
  if {[string match "/\\**\\*/" [string trim $first]] || [string match "#*" $first]} {
    set text [string range $text [expr {[string length $first] + 1}] end]
  }
  set handle [open $file w]
  puts -nonewline $handle "$comment\n$text"
  close $handle
}

# The clock gate between a register's clock pin and the clock port, or an
# empty string when only buffers and inverters lie between them
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        set input $other
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set iterm $input
  }
  fail "the clock path of [[$iterm getInst] getName] is over 64 cells deep"
}

# The late rising clock arrival at a register's clock pin, in seconds
proc rising_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [$path arrival]
}

# Write the late rising clock arrival of every register of the layout, with
# the clock gate on its clock path, one register a line
proc write_clock_arrivals {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  puts $handle "# register clock pin, clock, clock gate or -, late rising arrival (ps)"
  set count 0
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      fail "register $name is not in the layout"
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [rising_clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "register $name has [llength $clocks] clocks, expected one"
    }
    set gate [clock_gate_of [$inst findITerm [file tail $name]]]
    puts $handle [format "%s %s %s %.3f" $name [get_name $clocks] [expr {$gate eq "" ? "-" : $gate}] [expr {$arrival * 1e12}]]
    incr count
  }
  close $handle
  puts "clock arrivals of $count registers in $file"
}
