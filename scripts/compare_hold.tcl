# Hold at FF on the router's extraction against sign-off's, endpoint by endpoint

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
set signoff_spef $::env(SIGNOFF_SPEF)
set window $::env(HOLD_WINDOW)
if {![file readable $signoff_spef]} {
  fail "no sign-off parasitics at $signoff_spef"
}

# Time the routed layout at FF on the router's own extraction
set ::clock_tree_built 1
open_stage final FF
extract_parasitics -ext_model_file $rcx_rules -for_timing

proc hold_slacks {window} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $window] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
# Collect further out than the window, so that an endpoint inside it in one
# reading has a slack in the other
set reach [expr {$window + 30.0}]
set router [hold_slacks $reach]
puts [format "router: %d endpoints under %.1f ps, worst %.2f ps" [dict size $router] $reach \
  [tcl::mathfunc::min {*}[dict values $router]]]

# Time it again on sign-off's parasitics
read_spef $signoff_spef
set signoff [hold_slacks $reach]
puts [format "sign-off: %d endpoints under %.1f ps, worst %.2f ps" [dict size $signoff] $reach \
  [tcl::mathfunc::min {*}[dict values $signoff]]]

# Compare every endpoint that either reading puts in the window
set rows {}
set unmatched 0
foreach endpoint [lsort -unique [concat [dict keys $router] [dict keys $signoff]]] {
  if {![dict exists $router $endpoint] || ![dict exists $signoff $endpoint]} {
    incr unmatched
    continue
  }
  set router_slack [dict get $router $endpoint]
  set signoff_slack [dict get $signoff $endpoint]
  if {min($router_slack, $signoff_slack) < $window} {
    lappend rows [list $endpoint $router_slack $signoff_slack [expr {$router_slack - $signoff_slack}]]
  }
}
if {[llength $rows] == 0} {
  fail "no endpoint under $window ps in either reading"
}
set rows [lsort -real -decreasing -index 3 $rows]
puts [format "%d endpoints under %.1f ps in either reading, the router better by up to %.2f ps" \
  [llength $rows] $window [lindex $rows 0 3]]
foreach row [lrange $rows 0 9] {
  puts [format "  %-60s router %7.2f  sign-off %7.2f  gap %6.2f ps" {*}$row]
}
puts "$unmatched endpoints read under [format %.1f $reach] ps in one reading only"
