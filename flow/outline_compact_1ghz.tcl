# Release 2.2: the compact outline with spare cells at the 1ghz grade

source [file join [file dirname [info script]] outline_compact_spares.tcl]

# Placement
# The east inner column's 305 um2 of rows ran at 73.6% in release 2.1, so
# 10 um2 of repair moves it 3 points. Starting it at the center's density
# leaves the repair room there.
set placement_density_caps {141.90 1.08 158.62 129.87 68}

# Clock tree
# A macro buffer that shares a leaf with clock gates lies a whole upper level
# below the net above it, so the size of its own buffer sets the lead instead
# (runs/28).
set macro_clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Port buffers
# A buffer input and 3 um of wire keep a pin under release 1.0's largest redirect load.
set port_buffer_reach 3.0

# Routed repair
# On release 2.1's routed layout the router read one endpoint's hold at FF
# 7.63 ps better than sign-off, so the repair keeps 5 ps over that gap.
set eco_hold_margin 13
