# Route guides of a global-routed stage

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_groute"}]
set out_file $::env(GUIDES_OUT)

# Read the stage
read_db $build_dir/$stage.odb
set handle [open $out_file w]

# Write the gcell grid, the layers' pitches and the macros
set grid [[block] getGCellGrid]
puts $handle "gridx [$grid getGridX]"
puts $handle "gridy [$grid getGridY]"
set die [[block] getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  puts $handle "layer $name [string tolower [$layer getDirection]] [$layer getPitch]"
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Write every guide of every net
set total 0
foreach net [[block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $handle "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr total
  }
}
close $handle
if {$total == 0} {
  fail "no route guides in $stage"
}
puts "wrote $total guides to $out_file"
