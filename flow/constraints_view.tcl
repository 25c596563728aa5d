# Constraints view of one mode

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views.tcl]

set mode $::env(VIEW_MODE)
set_thread_count $threads
read_libraries SS
read_db $build_dir/final.odb

# Read the mode's constraints with the tree built, and write them out flat
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set view_dir $build_dir/views
file mkdir $view_dir
write_sdc $view_dir/${design}_$mode.sdc
stamp_view $view_dir/${design}_$mode.sdc "# Written by make views"
