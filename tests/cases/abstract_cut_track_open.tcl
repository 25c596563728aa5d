# A reserved M6 track cut in the layout but left open in the abstract

set expected_failure "tracks open in the abstract are cut in the layout"
set inputs "ABSTRACT_DEF=bad.def"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Put a short VSS wire on the reserved M6 track nearest the die's middle
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M6]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set die [$block getDieArea]
set index [expr {(([$die yMin] + [$die yMax]) / 2 - $origin) / $step}]
set index [expr {$index - $index % $reserved_track_step + $reserved_track_index}]
set y [expr {$origin + $index * $step}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set half [expr {[$layer getWidth] / 2}]
set swire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $swire $layer $x [expr {$y - $half}] [expr {$x + 200}] [expr {$y + $half}] STRIPE
puts "put an M6 VSS wire on reserved track $index at y [expr {$y / 1000.0}] um"
write_def $::env(CASE_DIR)/bad.def
