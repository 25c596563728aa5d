# Parasitics of the routed layout

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
puts "extracting $def_file"

# Extract with the platform's rules, which hold one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "wrote $spef_file"
