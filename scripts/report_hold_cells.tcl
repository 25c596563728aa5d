# Hold cell report

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

# Hold repair names its cells hold<N>. The pattern stays here so that a
# database from another repair fails below rather than reporting none.
set hold_name_pattern {^hold[0-9]+$}

proc fail_run {message} {
  puts "ERROR: $message"
  puts "hold cell report: FAIL"
  exit 1
}

# Read the layout, a database or a DEF
if {[info exists ::env(CHECK_ODB)]} {
  set layout $::env(CHECK_ODB)
  if {![file exists $layout]} {
    fail_run "no database at $layout"
  }
  read_db $layout
} else {
  set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]
  if {![file exists $layout]} {
    fail_run "no layout at $layout"
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
puts "reading $layout"

proc area {master} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
}

# Count the placed cells and find the hold cells
set cells 0
set cell_area 0.0
set hold_cells [dict create]
set hold_area 0.0
set delay_cells_unnamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp $hold_name_pattern [$inst getName]]} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      fail_run "hold cell [$inst getName] ([$master getName]) is not a single-input buffer"
    }
    dict set hold_cells $inst [lindex $outputs 0]
    set hold_area [expr {$hold_area + [area $master]}]
  } elseif {[string match HB* [$master getName]]} {
    incr delay_cells_unnamed
  }
}
if {$cells == 0} {
  fail_run "no placed cells in $layout"
}
if {[dict size $hold_cells] == 0} {
  fail_run "no hold cells in $layout"
}
puts [format "%d hold cells of %d placed cells" [dict size $hold_cells] $cells]

# Find the driver of a net, an instance pin or a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Walk a clock pin up to its leaf driver and to its clock gate or port
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return {none none}
  }
  set leaf ""
  set net [$pin getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $leaf none]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [expr {$leaf eq "" ? [$driver getName] : $leaf}] [$driver getName]]
    }
    set source [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$source getName]
    }
    if {[[$source getMaster] findMTerm GCLK] ne "NULL"} {
      return [list $leaf [$source getName]]
    }
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return [list $leaf none]
    }
    set net [$input getNet]
  }
  return [list $leaf none]
}

# Find the cell that launches into a scan input, through hold cells and buffers
proc chain_source {iterm} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return $inst
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Follow each hold cell to the pins at the end of its chain
proc chain_ends {inst} {
  set ends {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set net [[dict get $::hold_cells $current] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $::hold_cells [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return $ends
}

proc end_class {end} {
  if {[string match *dbBTerm* $end]} {
    return functional
  }
  set master [[$end getInst] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[[$end getMTerm] getName] eq "SI" && [$master isSequential]} {
    return scan
  }
  return functional
}

# Class each hold cell by the pins that its chain ends at
set classes [dict create scan 0 sram 0 functional 0]
set class_area [dict create scan 0.0 sram 0.0 functional 0.0]
set scan_ends [dict create]
set other_ends [dict create]
set ended 0
dict for {inst output} $hold_cells {
  set kinds {}
  foreach end [chain_ends $inst] {
    set kind [end_class $end]
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    if {$kind eq "scan"} {
      dict set scan_ends $end 1
    } else {
      dict set other_ends $end $kind
    }
  }
  if {[llength $kinds] == 0} {
    fail_run "hold cell [$inst getName] reaches no pin"
  }
  # Class a cell that serves pins of two classes as shared, naming both
  set kind [join [lsort $kinds] +]
  if {![dict exists $class_area $kind]} {
    dict set class_area $kind 0.0
  }
  dict incr classes $kind
  dict set class_area $kind [expr {[dict get $class_area $kind] + [area [$inst getMaster]]}]
  incr ended
  if {$ended % 5000 == 0} {
    puts "classed $ended hold cells"
  }
}

# Sort the delayed scan hops by what lies between their two clock pins
set hop_kinds [dict create]
dict for {end unused} $scan_ends {
  set source [chain_source $end]
  if {$source eq ""} {
    fail_run "no launching cell found for [[$end getInst] getName]/SI"
  }
  if {[string match *dbBTerm* $source]} {
    dict incr hop_kinds "from a scan input port"
    continue
  }
  if {![[$source getMaster] isSequential]} {
    dict incr hop_kinds "from logic"
    continue
  }
  lassign [clock_of $source] source_leaf source_gate
  lassign [clock_of [$end getInst]] end_leaf end_gate
  if {[string match scan_lockup_* [$source getName]]} {
    set kind "from a lockup latch"
  } elseif {$source_leaf eq $end_leaf} {
    set kind "within one leaf cluster"
  } elseif {$source_gate eq $end_gate} {
    set kind "between leaf clusters of one gate or clock"
  } else {
    set kind "between clock gates or clocks"
  }
  dict incr hop_kinds $kind
}

# Sort the other delayed inputs by what launches into them
set source_kinds [dict create]
dict for {end kind} $other_ends {
  set source [chain_source $end]
  if {$source eq ""} {
    fail_run "no launching cell found for a delayed $kind input"
  }
  if {[string match *dbBTerm* $source]} {
    set from "from an input port"
  } elseif {[[$source getMaster] isSequential]} {
    set from "straight from a flop"
  } else {
    set from "through logic"
  }
  dict incr source_kinds "[expr {$kind eq "sram" ? "SRAM" : $kind}] inputs $from"
}

# Print the figures
puts [format "placed cells       %6d  %9.1f um2" $cells $cell_area]
puts [format "hold cells         %6d  %9.1f um2  %4.1f%% of cells  %4.1f%% of area" [dict size $hold_cells] $hold_area \
  [expr {100.0 * [dict size $hold_cells] / $cells}] [expr {100.0 * $hold_area / $cell_area}]]
set labels [dict create scan "scan hops" functional "functional hops" sram "SRAM inputs"]
dict for {kind count} $classes {
  set label [expr {[dict exists $labels $kind] ? [dict get $labels $kind] : "shared $kind"}]
  puts [format "  %-24s %6d  %9.1f um2" $label $count [dict get $class_area $kind]]
}
puts [format "delayed scan inputs %5d" [dict size $scan_ends]]
dict for {kind count} $hop_kinds {
  puts [format "  %-42s %6d" $kind $count]
}
puts [format "delayed functional and SRAM inputs %d" [dict size $other_ends]]
foreach kind [lsort [dict keys $source_kinds]] {
  puts [format "  %-42s %6d" $kind [dict get $source_kinds $kind]]
}
puts [format "delay cells not named as hold cells %d" $delay_cells_unnamed]
puts "hold cell report: DONE"
