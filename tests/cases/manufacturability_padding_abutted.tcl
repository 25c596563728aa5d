# A padded cell with its right neighbor abutted

set expected_failure "FAIL: padding: 1 violations"
set inputs "MANUFACTURABILITY_DEF=bad.def"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Find a padded cell in the middle of the core whose right neighbor is a plain small cell
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    dict lappend row_cells [[$inst getBBox] yMin] $inst
  }
}
set moved ""
foreach y [lsort -integer [dict keys $row_cells]] {
  if {$y < $middle_y} {
    continue
  }
  set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $row_cells $y]]
  for {set index 0} {$index < [llength $cells] - 2} {incr index} {
    lassign [lrange $cells $index [expr {$index + 2}]] padded neighbor beyond
    if {[signal_pin_count [$padded getMaster]] >= $padding_min_signal_pins
        && [signal_pin_count [$neighbor getMaster]] < $padding_min_signal_pins
        && [signal_pin_count [$beyond getMaster]] < $padding_min_signal_pins} {
      set moved $neighbor
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  puts "no padded cell with plain neighbors found"
  exit 1
}

# Slide the neighbor left against the padded cell
lassign [$moved getLocation] x y
$moved setLocation [[$padded getBBox] xMax] $y
puts "moved [$moved getName] against [$padded getName]"
write_def $::env(CASE_DIR)/bad.def
