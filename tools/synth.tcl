# Sirente-BPU synthesis

set top sirente_bpu
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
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
# Each "source [file join [file dirname [info script]] NAME]" line gives way to
# the file it names, the speed grade's period file for grade.sdc
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc inline_sources {path grade} {
    set pattern {^source \[file join \[file dirname \[info script\]\] (\S+)\]$}
    set lines {}
    foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
        if {[regexp $pattern $line -> name]} {
            if {$name eq "grade.sdc"} {
                lappend lines [string trimright [read_text constraints/grade_$grade.sdc] "\n"]
            } else {
                lappend lines [inline_sources [file join [file dirname $path] $name] $grade]
            }
        } else {
            lappend lines $line
        }
    }
    return [join $lines "\n"]
}
set grade [expr {[info exists ::env(CLOCK_GRADE)] ? $::env(CLOCK_GRADE) : "850mhz"}]
set sdc_text [inline_sources constraints/func.sdc $grade]
if {[string first "source \[file join" $sdc_text] >= 0 || [string first "set clk_period" $sdc_text] < 0} {
    error "constraints/func.sdc no longer sources grade.sdc and common.sdc as expected"
}
set sdc [open $out/$top.sdc w]
puts $sdc $sdc_text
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
