# Release 2.3: release 2.2's outline, spares and settings for the repaired RTL

source [file join [file dirname [info script]] outline_compact_1ghz.tcl]

# Floorplan
# Keep release 2.2's core of 477 rows of 3,597 sites, so the abstract and pins
# stay those of release 2.2. The repairs add about 420 um2 of cells, which the
# core takes at 61.9% instead of 60.2%.
set core_rows 477
set core_sites 3597
