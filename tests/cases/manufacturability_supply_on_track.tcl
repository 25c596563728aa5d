# A VDD via pad moved onto a reserved M5 track

set expected_failure "FAIL: supply on tracks: 1 violations"
set inputs "MANUFACTURABILITY_DEF=bad.def"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Add a short M5 wire to VDD on the reserved track nearest the die's middle
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set die [$block getDieArea]
set index [expr {(([$die xMin] + [$die xMax]) / 2 - $origin) / $step}]
set index [expr {$index - $index % $reserved_track_step + $reserved_track_index}]
set x [expr {$origin + $index * $step}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {[$layer getWidth] / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $layer [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + 200}] STRIPE
puts "put an M5 VDD wire on reserved track $index at x [expr {$x / 1000.0}] um"
write_def $::env(CASE_DIR)/bad.def
