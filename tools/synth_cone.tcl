# Metal-only ECO cone synthesis

lassign $argv cone_rtl cone_sdc
set out $::env(CONE_OUT)
source flow/config.tcl
if {[llength $spare_logic] == 0} {
    error "the outline $::env(FLOW_OUTLINE) plans no spare cells"
}

# Read the slow corner of every flavor the spares use
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavors {}
foreach {type count} $spare_logic {
    regexp {_ASAP7_75t_(\w+)$} $type -> tag
    dict set flavors [dict get {L LVT SL SLVT R RVT} $tag] 1
}
foreach flavor [dict keys $flavors] {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
    }
}

# Map onto the spare logic types alone
set_dont_use *
set types {}
foreach {type count} $spare_logic {
    lappend types $type
}
unset_dont_use $types
puts "cone: mapping onto [join $types {, }]"

read_rtl $cone_rtl
read_sdc $cone_sdc
synthesize
write_netlist $out/cone.v
