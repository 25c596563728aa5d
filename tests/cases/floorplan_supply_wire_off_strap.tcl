# VDD wire on M5 away from every strap

set expected_failure "VDD has a wire on M5"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Add a short M5 wire to the VDD grid in the middle of the die, off the straps
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set layer [[[ord::get_db] getTech] findLayer M5]
foreach sbox [$swire getWires] {
  if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox xMin] <= $x && [$sbox xMax] >= $x} {
    set x [expr {[$sbox xMax] + 2000}]
  }
}
odb::dbSBox_create $swire $layer [expr {$x - 12}] $y [expr {$x + 12}] [expr {$y + 200}] STRIPE
write_def $::env(BAD_DEF)
