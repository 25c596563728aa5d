# Compact outline with spare cells

source [file join [file dirname [info script]] outline_compact.tcl]

# Spare cells
# Clusters sit on a grid of six bands, one column to each region of rows and
# one to every 24 um of the center's width. Logic spares are SLVT, since a
# metal-only fix can't swap their threshold later.
set spare_grid_rows 6
set spare_column_pitch 24.0
set spare_min_reach 5.0
set spare_cluster_reach 2.2
set spare_logic {
  XOR2x2_ASAP7_75t_SL 1
  XNOR2x2_ASAP7_75t_SL 1
  AOI22x1_ASAP7_75t_SL 3
  MAJx2_ASAP7_75t_SL 2
  AOI21x1_ASAP7_75t_SL 2
  OAI21x1_ASAP7_75t_SL 2
  NAND2x1_ASAP7_75t_SL 3
  NOR2x1_ASAP7_75t_SL 3
  BUFx2_ASAP7_75t_SL 2
  INVx2_ASAP7_75t_SL 6
}
set spare_hold {HB1xp67_ASAP7_75t_L 1}
set spare_register_cell SDFHx1_ASAP7_75t_L
set spare_gate_cell ICGx1_ASAP7_75t_L
set spare_high_cell TIEHIx1_ASAP7_75t_L
set spare_high_pin H
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_ties 4

# Metal-only ECO
# A cone takes spares within this reach of its fixed pins, the farthest
# register's distance from a cluster with a margin. Its outputs are due earlier
# by the cost of a stage that crosses to the next cluster.
set spare_reach 30.0
set cone_wire_margin 20
set metal_eco_hold_margin 5

# Routed repair
# The router read hold at FF 4 ps better than sign-off on release 2.0's layout,
# so the repair keeps that and 5 ps for a metal-only fix's reroutes.
set eco_hold_margin 9
