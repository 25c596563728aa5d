# SLVT share check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]

# Target of the specification
set slvt_limit 0.35

proc fail_run {message} {
  puts "ERROR: $message"
  puts "vt check: FAIL"
  exit 1
}

# Read the layout
if {![file exists $def_file]} {
  fail_run "no layout at $def_file"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "checking $def_file"

# Count cells by flavor, leaving out macros, taps, fill and decap
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set skipped [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {BLOCK CORE_WELLTAP CORE_SPACER}} {
    dict incr skipped $type
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavor]} {
    fail_run "cell [$inst getName] has master $name of no known flavor"
  }
  dict incr counts $flavor
  incr total
}
dict for {type count} $skipped {
  puts [format "left out %6d  %s" $count $type]
}
dict for {flavor count} $counts {
  puts [format "flavor %-4s %6d cells" $flavor $count]
}
if {$total == 0} {
  fail_run "no standard cells in $def_file"
}

# Hold the SLVT share to the target
set share [expr {double([dict get $counts SL]) / $total}]
set line [format "SLVT %d of %d cells, %.2f%% (limit %.0f%%)" [dict get $counts SL] $total [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  puts "FAIL: $line"
  puts "vt check: FAIL"
  exit 1
}
puts "pass: $line"
puts "vt check: PASS"
