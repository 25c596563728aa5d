# Compact outline with spare cells

source [file join [file dirname [info script]] outline_compact.tcl]

# Spare cells
# Logic clusters sit on a grid of twelve bands, one column to each region of
# rows and one to every 14 um of the center's width, so that a fix's gates
# find spares within a few um of where they are needed. The registers sit on
# a coarser grid of their own, 36 of them, three to each scan chain, clocked
# with no gate. Logic spares are SLVT, since a metal-only fix can't swap their
# threshold later.
set spare_grid_rows 12
set spare_column_pitch 14.0
set spare_register_rows 6
set spare_register_pitch 24.0
set spare_min_reach 5.0
set spare_cluster_reach 2.2
set spare_logic {
  XNOR2x2_ASAP7_75t_SL 1
  AOI22x1_ASAP7_75t_SL 2
  MAJx2_ASAP7_75t_SL 1
  AOI21x1_ASAP7_75t_SL 1
  OAI21x1_ASAP7_75t_SL 1
  NAND2x1_ASAP7_75t_SL 2
  NOR2x1_ASAP7_75t_SL 1
  BUFx2_ASAP7_75t_SL 2
  INVx2_ASAP7_75t_SL 3
}
set spare_hold {HB1xp67_ASAP7_75t_L 1}
set spare_register_cell SDFHx1_ASAP7_75t_L
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_ties 2

# Clock tree
# The tree builder piles the 32 FTQ entry gates and their root buffers on one
# spot over the FTQ macro's M9 straps, and the double-spacing rule on their
# short hops takes the tracks that the trunk landings need (runs/25).
set clock_ndr_min_span 5.0

# Metal-only ECO
# A cone takes spares within this reach of its fixed pins, the farthest
# register's distance from a cluster with a margin.
set spare_reach 30.0
set metal_eco_hold_margin 5
set spare_repair_buffer BUFx2_ASAP7_75t_SL
set spare_repair_rounds 2

# Routed repair
# The router read hold at FF 4 ps better than sign-off on release 2.0's layout,
# so the repair keeps that and 5 ps for a metal-only fix's reroutes.
set eco_hold_margin 9
