# A gated clock wired into a logic gate

set expected_failure "faults in the clock network"
set inputs "CLOCK_GATING_DEF=bad.def"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Take the F2 stage clock
set gate [$block findInst u_predict_pipe.u_f2_gate.u_icg]
if {$gate eq "NULL"} {
  puts "no F2 stage gate"
  exit 1
}
set clock [[$gate findITerm GCLK] getNet]

# Feed it to the first input of a NAND2
set victim ""
foreach inst [$block getInsts] {
  if {[string match NAND2x* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no NAND2 in the layout"
  exit 1
}
set pin [$victim findITerm A]
$pin disconnect
$pin connect $clock
puts "wired [$clock getName] to [$victim getName]/A"

# The check must name that pin
set handle [open $::env(CASE_DIR)/expected w]
puts $handle "clock reaches pin A of [$victim getName]"
close $handle
write_def $::env(CASE_DIR)/bad.def
