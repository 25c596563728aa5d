# Rehearsal base: release 1.0's function on the compact outline with spares

source [file join [file dirname [info script]] outline_compact_spares.tcl]
