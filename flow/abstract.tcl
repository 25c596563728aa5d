# Abstract and netlist views

source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_libraries SS
read_db $build_dir/final.odb

set view_dir $build_dir/views
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_verilog $view_dir/$design.v
