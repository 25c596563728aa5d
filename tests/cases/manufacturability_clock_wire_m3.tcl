# A clock trunk wire moved down to M3

set expected_failure "shapes off the trunk layers away from a pin"
set inputs "MANUFACTURABILITY_DEF=bad.def"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Take the net behind the root buffer of clk
set trunk ""
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  set output [$inst findITerm Y]
  if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set trunk [[$output getNet] getName]
  }
}
if {$trunk eq ""} {
  puts "no buffer on clk"
  exit 1
}

# Rename the layer of its first long M6 or M7 segment in the DEF text
set pattern {^(\s*(?:\+ ROUTED|NEW) )(M6|M7)( \( (\d+) (\d+) \) \( (\S+) (\S+) \).*)$}
set input [open $::env(GOOD_DEF)]
set output [open $::env(CASE_DIR)/bad.def w]
set in_net 0
set done 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set in_net [expr {$name eq $trunk}]
  }
  if {$in_net && !$done && [regexp $pattern $line -> head layer tail x1 y1 x2 y2]} {
    set x2 [expr {$x2 eq "*" ? $x1 : $x2}]
    set y2 [expr {$y2 eq "*" ? $y1 : $y2}]
    if {abs($x2 - $x1) + abs($y2 - $y1) > 4 * [$block getDbUnitsPerMicron]} {
      set line "${head}M3$tail"
      set done 1
      puts "moved a $layer wire of $trunk to M3: $line"
    }
  }
  puts $output $line
}
close $input
close $output
if {!$done} {
  puts "no long trunk segment on $trunk"
  exit 1
}

# Expect the moved wire to be named
set handle [open $::env(CASE_DIR)/expected w]
puts $handle "$trunk: 1 of"
close $handle
