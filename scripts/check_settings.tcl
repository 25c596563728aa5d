# Settings of each configuration

set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(SETTINGS_ROOT)]} {
  set root $::env(SETTINGS_ROOT)
}
set failures 0

# Released configurations keep every later setting off, releases 2.2 to 2.4 have them on
set cases {
  "" off
  compact off
  compact_spares off
  compact_rehearsal off
  compact_1ghz on
  compact_repaired on
}
foreach {outline wanted} $cases {
  set ::env(FLOW_OUTLINE) $outline
  set values [apply {{root} {
    source $root/flow/config.tcl
    return [list [llength $macro_clock_sizes] $port_buffer_reach [expr {[llength $placement_density_caps] / 5}]]
  }} $root]
  lassign $values sizes reach caps
  set on [expr {$sizes > 0 && $reach > 0 && $caps > 0}]
  set off [expr {$sizes == 0 && $reach == 0 && $caps == 0}]
  set name [expr {$outline eq "" ? "released outline" : $outline}]
  if {($wanted eq "on" && $on) || ($wanted eq "off" && $off)} {
    puts "pass: settings: $name has the later settings $wanted ($sizes macro clock sizes, port reach $reach, $caps density caps)"
  } else {
    puts "FAIL: settings: $name should have the later settings $wanted ($sizes macro clock sizes, port reach $reach, $caps density caps)"
    incr failures
  }
}
# Released configurations keep their port buffers' cell, releases 2.3 and 2.4 size rst_n's
foreach {outline wanted} {"" 0 compact 0 compact_spares 0 compact_rehearsal 0 compact_1ghz 0 compact_repaired 1} {
  set ::env(FLOW_OUTLINE) $outline
  set sizes [apply {{root} {
    source $root/flow/config.tcl
    return [dict size $port_buffer_sizes]
  }} $root]
  set name [expr {$outline eq "" ? "released outline" : $outline}]
  if {$sizes == $wanted} {
    puts "pass: settings: $name sizes $sizes port buffers apart"
  } else {
    puts "FAIL: settings: $name sizes $sizes port buffers apart, should be $wanted"
    incr failures
  }
}
exit [expr {$failures > 0}]
