# Releases 2.3 to 2.5: release 2.2's outline, spares and settings for the repaired RTL

source [file join [file dirname [info script]] outline_compact_1ghz.tcl]

# Floorplan
# Keep release 2.2's core of 477 rows of 3,597 sites, so the abstract and pins
# stay those of release 2.2. The repairs add about 420 um2 of cells, which the
# core takes at 61.9% instead of 60.2%.
set core_rows 477
set core_sites 3597

# Port buffers
# rst_n reaches about 900 flops through a tree that its pin buffer drives, and
# its paths into the early ungated registers were the worst at 1 GHz (-16.2 ps
# at sign-off with a BUFx2). A BUFx8 drives that tree with 0.85 fF on the pin,
# inside release 1.0's 1.3146 fF.
set port_buffer_sizes {rst_n BUFx8_ASAP7_75t_SL}
