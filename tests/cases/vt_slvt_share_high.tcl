# Two cells in five turned to SLVT

set expected_failure "FAIL: SLVT"
set inputs "VT_DEF=bad.def"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Swap four LVT cells in every ten to their SLVT twins
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} {
    continue
  }
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [incr index] % 10 < 4} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_def $::env(CASE_DIR)/bad.def
