# BTB way 0 turned with its pins away from the channel

set expected_failure "has its pins on the west side, away from its channel"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Undo the mirror of the outer west column's top macro
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_btb*u_way0*u_macro [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_def $::env(BAD_DEF)
