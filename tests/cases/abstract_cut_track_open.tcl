# An M6 obstruction left out where a reserved track is cut

set expected_failure "tracks open in the abstract are cut in the layout"
set inputs "ABSTRACT_LEF=bad.lef"

source flow/config.tcl

# Drop the first M6 obstruction wider than the gap between two whole tracks,
# which must cover a cut reserved track
set input [open $::env(GOOD_LEF)]
set output [open $::env(CASE_DIR)/bad.lef w]
set section ""
set layer ""
set dropped ""
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set section OBS }
    LAYER { set layer [lindex $words 1] }
  }
  if {$dropped eq "" && $section eq "OBS" && $layer eq "M6" && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    if {$y2 - $y1 > 0.064 * $reserved_track_step} {
      set dropped $line
      continue
    }
  }
  puts $output $line
}
close $input
close $output
if {$dropped eq ""} {
  puts "no M6 obstruction covers a cut track in $::env(GOOD_LEF)"
  exit 1
}
puts "dropped$dropped"
