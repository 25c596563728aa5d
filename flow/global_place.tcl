# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 4_rules
apply_padding
apply_layer_rules

# Fix the spare cells before the placer spreads the logic around them
if {[llength $spare_logic] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  insert_spares
}

# Put the input ports' buffers at their pins before the logic
if {$port_buffer_reach > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  place_port_buffers $port_buffer_cell $port_buffer_reach
}

# Cap the density of crowded regions while the placer spreads the cells
set caps {}
foreach {x1 y1 x2 y2 percent} $placement_density_caps {
  lappend caps [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $percent]
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Take the caps out, so that repair and legalizing see the rows as they are
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

check_supplies

save_stage 5_global
