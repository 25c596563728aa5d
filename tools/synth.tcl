# Sirente-BPU synthesis

set top sirente_bpu
set out build/synth
set sources $argv
if {[llength $sources] == 0} {
    error "no RTL files given"
}
file mkdir $out/reports

# Read the slow corner, LVT first so it sets the units
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "synth: reading SS libraries"
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}

# Read the macros last, since their views are in ns and pF
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
    read_liberty $nldm/$macro.lib
}

# Bar the platform's weak cells and every flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# Keep every register, its name and its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms
set_reset_inputs {rst_n reg_rst_n}
set_thread_count 4

# Read the RTL and the functional constraints
puts "synth: reading [llength $sources] RTL files"
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Aim 5% past the sign-off derate to leave room for placement
set_layout_estimate -figures {derate 0.05}

# Map at the functional clock
puts "synth: mapping"
synthesize -stages $out/stages

# Write the netlist and the constraints it was built for, in one file
write_netlist $out/$top.v
set mode [open constraints/func.sdc]
set text [read $mode]
close $mode
set shared [open constraints/common.sdc]
set common [read $shared]
close $shared
set start [string first "source \[file join" $text]
if {$start < 0} {
    error "constraints/func.sdc no longer sources constraints/common.sdc"
}
set end [string first "\n" $text $start]
set sdc [open $out/$top.sdc w]
puts -nonewline $sdc "[string range $text 0 [expr {$start - 1}]]$common[string range $text [expr {$end + 1}] end]"
close $sdc

# Write the reports
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_checks -path_count 20 > $out/reports/timing.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/design_rules.rpt

# Count the SLVT share
set total 0
set slvt 0
set flops 0
set buffers 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        continue
    }
    set name [get_property $cell ref_name]
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[string match DFF* $name]} {
        incr flops
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
    }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $out/reports/vt_share.rpt w]
puts $report [format "cells %d\nflops %d\nbuffers_inverters %d\nslvt %d\nslvt_pct %.1f" $total $flops $buffers $slvt $share]
close $report
puts [format "synth: %d cells, %d flops, %d buffers and inverters, SLVT %.1f%%" $total $flops $buffers $share]
if {$share > 35.0} {
    error "SLVT share [format %.1f $share]% is over 35%"
}
