# Layout settings

# Design and files
set design sirente_bpu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/sirente_bpu.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Kit views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_tags {L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_cells {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46}
set macro_lefs {}
foreach cell $macro_cells {
  lappend macro_lefs $lef_dir/$cell.lef
}

# Corner libraries, LVT first since it sets the units
set corners {SS TT FF}
set corner_libs [dict create]
foreach corner $corners {
  set libs {}
  foreach tag {LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  # Give the macros their single view at every corner
  foreach cell $macro_cells {
    lappend libs $lib_dir/$cell.lib
  }
  dict set corner_libs $corner $libs
}

# Cells kept out of repairs
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# Floorplan
set start_utilization 0.52
set die_aspect 1.5
# Rows and sites of a core kept from an earlier release, 0 to size it from the cells
set core_rows 0
set core_sites 0
set core_margin 1.08
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set west_strip 16.2
set macro_channel 22.0
set macro_halo 2.16
set ftq_macro_lift 5.4

# Macro plan: instance pattern, column and row from the north
set macro_plan {
  {u_btb*u_way0*u_macro      west_outer 0}
  {u_btb*u_way1*u_macro      west_inner 0}
  {u_btb*u_way2*u_macro      west_outer 1}
  {u_btb*u_way3*u_macro      west_inner 1}
  {u_ittage*u_table1*u_macro west_outer 2}
  {u_ittage*u_table2*u_macro west_inner 2}
  {u_tage*u_table1*u_macro   east_inner 0}
  {u_tage*u_table2*u_macro   east_outer 0}
  {u_tage*u_table3*u_macro   east_inner 1}
  {u_tage*u_table4*u_macro   east_outer 1}
  {u_tage*u_base*u_macro     east_inner 2}
  {u_sc*u_table*u_macro      east_outer 2}
  {u_ftq*u_meta*u_macro      center     south}
}

# Pins by port prefix, the west edge from south to north with the clock in the middle
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {scan_in* reg_wdata* reg_addr* reg_write reg_req reg_clk reg_rst_n clk rst_n scan_en reg_ack reg_rdata* scan_out* reg_* scan_*}
set north_pins {fetch_*}
set south_pins {be_*}

# Power grid
# Rails are fed from M9 pairs. With M1 and M2 in parallel (28 ohm/um) and one row of
# cells at 2 uW/um2 on each rail (0.77 uA/um at 0.7 V), a rail fed every P um drops
# 0.77e-6 * 28 * P^2 / 8 V at its middle. Half of the 2% limit (7 mV) gives P up to
# 51 um. The pitch of 32.4 um (60 rows) leaves 2.8 mV (0.4%) on the rails, so most of
# the limit stays for the straps, the vias and the level above.
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_layers {M8 M9}
# Macros take M8 for their own stacks, so the M8 pairs run in the gaps between macro
# rows and tie the M9 pairs together. Each M8 strap lies on a rail of its own net,
# narrow enough that the stacks of the rails beside it pass.
set m8_width 0.1
set m8_spacing 0.71
set m8_clearance 0.54
set m8_straps pairs
set m9_width 0.4
set m9_spacing 1.2
set m9_pitch 32.4
# Stacks pass M5 on the free tracks within this reach of a strap's middle, so that
# their single cuts stay inside the strap's M4 and M6 bars
set m9_track_reach 0.168
set m5_min_column 0.084
set landing_inset 0.064
# Space the cuts of every stacked via for the V6 and V8 spacing rules
set stack_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Manufacturing rules
set padding_min_signal_pins 5
set padding_sites 1
set reserved_track_layers {M5 M6}
set reserved_track_step 4
set reserved_track_index 3
set signal_layers M2-M7
set clock_trunk_layers M6-M7
set clock_ports {clk reg_clk}

# Placement
set place_density 0.62
set place_seed 1
# Regions held under a density at global placement: x1 y1 x2 y2 in um and percent
set placement_density_caps {}

# Spare cells, none unless an outline variant plans them (flow/spares.tcl)
set spare_logic {}
set spare_hold {}

# Scan
set scan_chain_count 12
set scan_band 5.4
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_flop_target {SDFHx%s_ASAP7_75t_%s}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 32
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Leaves of one gate that the tree clocks within this many ps of each other are
# ordered by location, the rest latest first
set scan_leaf_window 5

# Clock tree
set repair_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 70
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_lead 30
# Clock buffer sizes that bring a macro's clock to the lead, or none to move
# its buffer up a level of the tree alone, and the estimated skew at which
# the sizing stops the stage
set macro_clock_sizes {}
set macro_clock_max_skew 70
# Clock nets shorter than this, in um of their pins' box, lose the tree's
# non-default rule, or 0 to keep it on every net
set clock_ndr_min_span 0

# Timing repair after the tree
set setup_margin 20
set hold_margin 3
set hold_buffer_percent 40
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Buffer for a port whose own buffer a setup repair took out
set port_buffer_cell BUFx2_ASAP7_75t_SL
# Farthest reach in um of an input port's one buffer, kept from repair from
# the clock tree on, or 0 to let repair take port buffers out
set port_buffer_reach 0
# Ports whose own buffer is of another cell, as a list of port and cell
set port_buffer_sizes {}

# Routing
set route_seed 1
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Routed repair
set eco_setup_margin 0
set eco_hold_margin 5
set trunk_route_rounds 3

# Constraints views
# Replace a shift view's reference registers behind a clock gate by ungated ones
# (flow/shift_view_reference.py). Off for the released configurations, whose
# views must not change.
set shift_view_ungated_reference 0

# GDS merge
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
# The kit's SRAM and register file models have no layout
set empty_gds_cells {fakeram* fakeregfile*}

# Settings of an outline variant over these
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  source [file join [file dirname [info script]] outline_$::env(FLOW_OUTLINE).tcl]
}
