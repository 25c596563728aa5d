# Timing views of one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views.tcl]

set corner $::env(VIEW_CORNER)
set_thread_count $threads
read_libraries $corner
read_db $build_dir/final.odb

# Copy the constraints without their port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, which then reads better hold at the top than flat timing does.
set view_dir $build_dir/views
set sdc_dir $view_dir/model_sdc
file mkdir $sdc_dir
foreach path [glob constraints/*.sdc] {
  set name [file tail $path]
  set source [open $path]
  set copy [open $sdc_dir/$name w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# Extract, and read the written parasitics back
# The extraction alone does not reach the timer, so the model would see no wires.
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# Write the timing model
set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
stamp_view $model "/* Written by make views */"

# Clock arrivals at the registers, from which the shift constraints view takes
# its ungated reference registers (flow/shift_view_reference.py)
set arrivals $view_dir/clock_arrivals_$corner.txt
file delete $arrivals
if {$shift_view_ungated_reference} {
  write_clock_arrivals $arrivals
}
