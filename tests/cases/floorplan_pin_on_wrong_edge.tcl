# Fetch pin moved to the west edge

set expected_failure "port fetch_valid is on the left edge, planned for the top edge"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Move the pin to the middle of the west edge
set die [[ord::get_db_block] getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2 / 1000.0}]
place_pin -pin_name fetch_valid -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
write_def $::env(BAD_DEF)
