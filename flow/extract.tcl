# Parasitics of a routed database

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "10_route"}]
set_thread_count $threads
read_libraries SS
read_db $build_dir/$stage.odb

# Extract with the kit's rules, one set for every corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
