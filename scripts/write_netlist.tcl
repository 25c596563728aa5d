# Netlist of a layout

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
puts "wrote $::env(CHECK_NETLIST) from $::env(CHECK_DEF)"
