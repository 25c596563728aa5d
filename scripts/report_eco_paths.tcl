# Failing setup paths of an ECO'd layout

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
foreach name {PATHS_DEF PATHS_SPEF PATHS_CORNER PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "report_eco_paths: $name is not set"
  }
}
set corner $::env(PATHS_CORNER)
foreach file [list $::env(PATHS_DEF) $::env(PATHS_SPEF)] {
  if {![file exists $file]} {
    fail "report_eco_paths: no file $file"
  }
}

# Read the layout with the sign-off run's parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
read_libraries $corner
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(PATHS_SPEF)
set out [open $::env(PATHS_OUT) w]
puts "paths of $::env(PATHS_DEF) at $corner with $::env(PATHS_SPEF)"

# Clock arrival at the register that launches a path, in ps
proc launch_clock {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL"} {
    return 0
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set clock_pin [$pins next]
    if {[get_property $clock_pin is_register_clock]} {
      $pins finish
      return [get_property $clock_pin arrival_max_rise]
    }
  }
  $pins finish
  fail "report_eco_paths: [get_full_name $inst] launches a path without a clock pin"
}

# Write each point of the worst path to every endpoint under a slack
proc write_paths {label slack_max} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
  set start_pins {}
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    lappend start_pins $start_pin
    puts $::out [join [list path $label $endpoint [get_full_name $start_pin] [$end slack] [$end data_required_time]] \t]
    foreach point $points {
      set pin [get_property $point pin]
      set inst [$pin instance]
      set master [expr {$inst eq "NULL" ? "port" : [get_full_name [$inst liberty_cell]]}]
      set instance [expr {$inst eq "NULL" ? "" : [get_full_name $inst]}]
      set direction [sta::pin_direction $pin]
      set fanout 0
      if {$direction eq "output"} {
        set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      }
      puts $::out [join [list point $label $endpoint [get_full_name $pin] $instance $master $direction [get_property $point arrival] $fanout] \t]
    }
  }

  # Query the clock pins only now, since that drops the paths found above
  foreach pin [lsort -unique $start_pins] {
    puts $::out [join [list launch $label [get_full_name $pin] [launch_clock $pin]] \t]
  }
  return [llength $ends]
}

# SLVT twin of an LVT cell, or nothing
# Clock gates and hold cells have their twins under dont_use, so they keep their flavor.
proc faster_cell {inst} {
  set name [file tail [get_full_name [$inst liberty_cell]]]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}

# Report the failing paths as they stand
set failing [write_paths layout 0]
puts [format "layout: worst setup %.1f ps, %d failing endpoints" [sta::worst_slack -max] $failing]
puts $out [join [list summary layout [sta::worst_slack -max] $failing 0 [sta::worst_slack -min]] \t]

# Swap the LVT cells of the worst failing path to SLVT, path by path, until no
# failing path has an LVT cell left
set swapped [dict create]
while {1} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set cells {}
  foreach end [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] {
    foreach point [get_property [lindex $end 1] points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || [dict exists $swapped [get_full_name $inst]]} {
        continue
      }
      set twin [faster_cell $inst]
      if {$twin ne ""} {
        lappend cells $inst $twin
      }
    }
    if {[llength $cells] > 0} {
      break
    }
  }
  if {[llength $cells] == 0} {
    break
  }
  foreach {inst twin} $cells {
    dict set swapped [get_full_name $inst] [list [get_full_name [$inst liberty_cell]] [get_full_name $twin]]
    replace_cell $inst $twin
  }
}
puts [format "swapped %d cells, worst setup %.1f ps, %d failing endpoints" [dict size $swapped] [sta::worst_slack -max] \
  [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
dict for {name change} $swapped {
  puts $out [join [list swap $name {*}$change] \t]
}
set failing [write_paths swapped 0]
puts [format "every LVT cell on them swapped: %d cells, worst setup %.1f ps, %d failing endpoints, worst hold %.1f ps" \
  [dict size $swapped] [sta::worst_slack -max] $failing [sta::worst_slack -min]]
puts $out [join [list summary swapped [sta::worst_slack -max] $failing [dict size $swapped] [sta::worst_slack -min]] \t]
close $out
