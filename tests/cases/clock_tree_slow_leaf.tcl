# One leaf net of clk with a hundred times its wire resistance

set expected_failure "FAIL: SS: skew"
set inputs "CLOCK_TREE_SPEF=bad.spef"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Extract the good parasitics
set good_spef $::env(CASE_DIR)/good.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $good_spef

# Pick the leaf net of clk with the most loads
set best ""
set best_loads 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [$net getITermCount] > $best_loads} {
    set best [$net getName]
    set best_loads [$net getITermCount]
  }
}
if {$best eq ""} {
  puts "no leaf net of clk"
  exit 1
}
puts "slowing $best with $best_loads pins"

# Find its name in the SPEF's name map
set input [open $good_spef]
set key ""
while {[gets $input line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && $name eq $best} {
    set key $id
    break
  }
}
close $input
if {$key eq ""} {
  set key $best
}

# Scale the resistances of that net
set input [open $good_spef]
set output [open $::env(CASE_DIR)/bad.spef w]
set section ""
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    set section [expr {$name eq $key ? "net" : ""}]
  } elseif {$section ne "" && [string match "\*RES*" $line]} {
    set section res
  } elseif {$section eq "res" && [string match "\*END*" $line]} {
    set section ""
  } elseif {$section eq "res" && [llength $line] == 4} {
    lassign $line index from to value
    set line "$index $from $to [expr {$value * 100.0}]"
    incr scaled
  }
  puts $output $line
}
close $input
close $output
puts "scaled $scaled resistors"
if {$scaled == 0} {
  exit 1
}
