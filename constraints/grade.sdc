# Speed grade
# CLOCK_GRADE, a Tcl or environment variable, names the grade; without it the
# block is release 1.0's 850 MHz grade. Each grade's period stands in a file of
# its own, grade_NAME.sdc, and only the core clock's functional period and the
# one-period bounds on the register-port crossings follow it.
if {[info exists ::CLOCK_GRADE]} {
    set clock_grade $::CLOCK_GRADE
} elseif {[info exists ::env(CLOCK_GRADE)]} {
    set clock_grade $::env(CLOCK_GRADE)
} else {
    set clock_grade 850mhz
}
set grade_file [file join [file dirname [info script]] grade_$clock_grade.sdc]
if {![file exists $grade_file]} {
    error "no period file for speed grade $clock_grade"
}
source $grade_file
