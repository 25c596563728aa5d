# M5 closed over the whole block, as a bloated abstract gives it

set expected_failure "FAIL: M5: 0 reserved tracks open in the abstract"
set inputs "ABSTRACT_LEF=bad.lef"

# Replace the M5 obstructions with one over the die
set input [open $::env(GOOD_LEF)]
set output [open $::env(CASE_DIR)/bad.lef w]
set section ""
set layer ""
set done 0
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set section OBS }
    SIZE { lassign [lrange $words 1 3] width - height }
    LAYER { set layer [lindex $words 1] }
  }
  if {$section eq "OBS" && $layer eq "M5" && [lindex $words 0] eq "RECT"} {
    if {!$done} {
      puts $output "      RECT 0.000 0.000 $width $height ;"
      set done 1
    }
    continue
  }
  puts $output $line
}
close $input
close $output
if {!$done} {
  puts "no M5 obstruction in $::env(GOOD_LEF)"
  exit 1
}
puts "closed M5 over $width by $height um"
