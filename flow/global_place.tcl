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

global_placement -timing_driven -density $place_density -random_seed $place_seed

check_supplies

save_stage 5_global
