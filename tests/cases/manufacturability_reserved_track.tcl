# A signal wire shifted onto a reserved M5 track

set expected_failure "FAIL: reserved tracks: 1 violations"
set inputs "MANUFACTURABILITY_DEF=bad.def"

source flow/config.tcl

# Find the reserved M5 tracks in the DEF text
set input [open $::env(GOOD_DEF)]
while {[gets $input line] >= 0} {
  if {[regexp {^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M5 ;} $line -> origin count step]} {
    break
  }
}
close $input

# Move the first long vertical M5 wire of a data net onto the nearest reserved track
set pattern {^(\s*NEW M5 \( )(\d+)( (\d+) \) \( \* (\d+) \))( ;)?$}
set input [open $::env(GOOD_DEF)]
set output [open $::env(CASE_DIR)/bad.def w]
set net ""
set done 0
while {[gets $input line] >= 0} {
  regexp {^\s*- (\S+)} $line -> net
  if {!$done && ![string match *clk* $net] && [regexp $pattern $line -> head x tail y1 y2 end] && abs($y2 - $y1) > 2000} {
    set index [expr {($x - $origin) / $step}]
    set index [expr {$index - $index % $reserved_track_step + $reserved_track_index}]
    set line "$head[expr {$origin + $index * $step}]$tail$end"
    set done 1
    puts "moved an M5 wire of $net onto track $index: $line"
  }
  puts $output $line
}
close $input
close $output
if {!$done} {
  puts "no vertical M5 wire to move"
  exit 1
}
