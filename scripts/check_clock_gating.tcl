# Clock gating check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]

# Ungated registers and the reason that each has no gate. A pattern is matched
# against the flop's name without its bit index and synthesis suffix.
set ungated_reasons {
  {"synchronizer stage, samples the other clock on every edge"
    {u_control.u_request_sync.* u_reg_port.u_acknowledge_sync.*}}
  {"valid or pulse bit, whose next value is decided on every cycle"
    {u_predict_pipe.f2_valid u_predict_pipe.f3_valid
     u_predict_pipe.correction_valid u_predict_pipe.restore_q_valid
     u_ftq.fetch_valid u_ftq.commit_pending u_ras.write_valid u_ras.resolved_push
     u_ras.resolved_pop u_btb.fresh u_tage.fresh u_ittage.fresh
     u_control.init_start u_control.event_seen u_update.drop_pulse}}
  {"control state of eight bits or fewer, too small to pay for a gate"
    {u_predict_pipe.booted u_predict_pipe.f1_valid u_predict_pipe.f1_protected u_predict_pipe.epoch_count
     u_btb.forced_miss u_tage.forced_miss u_ittage.forced_miss u_sc.forced_miss
     u_control.held u_control.acknowledge_level u_control.ctrl_enable
     u_update.phase u_update.head u_update.count u_update.init_active u_update.init_row
     u_update.replace_way u_update.alternate_counter u_update.btb_pending
     u_update.direction_pending u_update.sc_pending u_update.ittage_pending
     u_reg_port.reg_ack u_reg_port.request_level u_reg_port.settle_count}}
  {"fetch address on the one-cycle next-address loop, loads on every block, and an enable would lengthen the loop"
    {u_predict_pipe.pc u_predict_pipe.pc_groups_ones}}
  {"queue pointer or its decoded select, moves on every block at full throughput"
    {u_ftq.enqueue_pointer u_ftq.fetch_pointer u_ftq.fetch_after u_ftq.fetch_after_select
     u_ftq.commit_pointer u_ftq.commit_select u_ras.stack_pointer}}
  {"fetch output register, loads on every block that fetch takes, one per cycle at full throughput"
    {u_ftq.fetch_start_address u_ftq.fetch_next_address u_ftq.fetch_taken
     u_ftq.fetch_taken_slot u_ftq.fetch_epoch}}
  {"folded history, steps on every predicted block"
    {u_history.fold u_history.pointer}}
  {"one flop per entry or position, each written on its own cycle, so a gate would serve one flop"
    {u_history.history u_ftq.redirected u_ras.written u_ubtb.valid}}
  {"replacement tree, updated on every micro-BTB hit"
    {u_ubtb.tree}}
  {"sampled on every cycle and used only after its valid bit, not gated in the frozen RTL"
    {u_predict_pipe.correction_index u_predict_pipe.correction_slot
     u_predict_pipe.correction_kind u_predict_pipe.correction_target
     u_predict_pipe.restore_q_boot u_predict_pipe.restore_q_index
     u_predict_pipe.restore_q_select u_predict_pipe.restore_q_cond_select
     u_predict_pipe.restore_q_slot u_predict_pipe.restore_q_kind
     u_predict_pipe.restore_q_taken u_predict_pipe.restore_q_keep
     u_ras.resolved_window u_ras.resolved_offset u_ras.resolved_groups_ones
     u_ras.write_index u_ras.write_address}}
  {"top of stack, loads on calls, returns and restores, not gated in the frozen RTL"
    {u_ras.top_address}}
}

# Ungated registers that only the RTL repairs have
set repaired_outlines {compact_repaired}
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) in $repaired_outlines} {
  lappend ungated_reasons \
    {"synchronizer stage, samples the other clock on every edge"
      {u_control.u_port_reset_sync.*}} \
    {"control state of eight bits or fewer, too small to pay for a gate"
      {u_control.port_running_trail u_ras.read_pointer u_ras.read_live u_ras.below_pointer
       u_ras.below_live u_ras.write_pointer u_ras.committed_pointer u_ras.reload
       u_ras.reload_committed}} \
    {"sampled on every cycle and used only after its valid bit, as the queue write address beside it"
      {u_ras.write_below u_ras.write_below_live}}
}

# Lowest gated share of flops. The specification asks for gating throughout and
# gives no figure, so the bound comes from the list above. Its registers hold
# 931 of the 15,672 flops at FTQ_DEPTH 32 (5.9%), which leaves 94% gated.
set gated_share_limit 0.94

proc fail_run {message} {
  puts "ERROR: $message"
  puts "clock gating check: FAIL"
  exit 1
}

# Read the layout
if {![file exists $def_file]} {
  fail_run "no layout at $def_file"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "checking $def_file"

# Sort the clocked cells by kind
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict set kinds [$inst getName] macro
  } elseif {[string match ICG* $name]} {
    dict set kinds [$inst getName] gate
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    dict set kinds [$inst getName] latch
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        dict set kinds [$inst getName] flop
        break
      }
    }
  }
}

# Whether a cell's input pin sits on a tie cell's output
proc tied_input {name pin} {
  set net [[[ord::get_db_block] findInst $name] findITerm $pin]
  set net [$net getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Walk each clock from its port through buffers, inverters and gates.
# Every sink keeps the innermost gate above it, or the port.
set sink_gate [dict create]
set sink_pins [dict create]
set gate_parent [dict create]
set problems {}
set walked [dict create]
set buffer_count 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail_run "no clock port $port"
  }
  set pending [list [list [$bterm getNet] $port 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net gate inversions
    if {[dict exists $walked [$net getName]]} {
      lappend problems "clock net [$net getName] is reached twice"
      continue
    }
    dict set walked [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      set kind [expr {[dict exists $kinds $inst_name] ? [dict get $kinds $inst_name] : ""}]
      if {$kind eq "" && [regexp {^(BUF|HB|INV|CKINV)} $master -> type]} {
        set output ""
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set output $term
          }
        }
        if {$output eq ""} {
          lappend problems "clock buffer $inst_name drives nothing"
          continue
        }
        incr buffer_count
        set inverted [expr {$inversions + ([string match *INV $type] ? 1 : 0)}]
        lappend pending [list [$output getNet] $gate $inverted]
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        dict set gate_parent $inst_name $gate
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} {
          lappend problems "gate $inst_name drives nothing"
          continue
        }
        lappend pending [list [$output getNet] $inst_name $inversions]
      } elseif {$kind in {flop latch} && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set sink_gate $inst_name $gate
        if {$inversions % 2} {
          lappend problems "$kind $inst_name sees an inverted clock"
        }
      } elseif {$kind eq "macro"} {
        dict set sink_gate $inst_name $gate
        dict lappend sink_pins $inst_name $pin
      } else {
        lappend problems "clock reaches pin $pin of $inst_name ($master)"
      }
    }
  }
}

puts "walked $buffer_count clock buffers and inverters from [join $clock_ports {, }]"

# Find clocked cells that no port reaches
dict for {inst_name kind} $kinds {
  if {$kind eq "gate" && ![dict exists $gate_parent $inst_name]} {
    lappend problems "gate $inst_name has no clock from a port"
  } elseif {$kind ne "gate" && ![dict exists $sink_gate $inst_name]} {
    lappend problems "$kind $inst_name has no clock from a port"
  }
}
foreach problem [lsort $problems] {
  puts "ERROR: $problem"
}

# Name a gate group by its gate, with entry indices as [*]
proc group_name {gate} {
  regsub -all {\\?\[[0-9]+\\?\]} [regsub {\.u_icg$} $gate {}] {[*]}
}

# Name a register by its flop, without bit index and synthesis suffix
proc register_name {flop} {
  set name [regsub {\\?\[[0-9]+\\?\]$} [regsub {\$.*$} $flop {}] {}]
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}
}

# Count flops by gate group, and ungated flops by register
set total 0
set gated 0
set group_flops [dict create]
set group_gates [dict create]
set registers [dict create]
set latches {}
set macros {}
set spares {}
foreach inst_name [lsort [dict keys $sink_gate]] {
  set gate [dict get $sink_gate $inst_name]
  set on [expr {$gate in $clock_ports ? $gate : [group_name $gate]}]
  switch [dict get $kinds $inst_name] {
    latch {
      lappend latches [list $inst_name [string map {\\ {}} [regsub {\.u_icg$} $gate {}]]]
    }
    macro {
      lappend macros [list $inst_name [join [lsort [dict get $sink_pins $inst_name]] ,] $on]
    }
    flop {
      if {[string match spare_* $inst_name] && [tied_input $inst_name D]} {
        lappend spares [list $inst_name [string map {\\ {}} [regsub {\.u_icg$} $gate {}]]]
        continue
      }
      incr total
      if {$gate in $clock_ports} {
        dict lappend registers [list $gate [register_name $inst_name]] $inst_name
      } else {
        incr gated
        dict incr group_flops $on
        dict set group_gates $on $gate 1
      }
    }
  }
}
if {$total == 0} {
  fail_run "no flops in $def_file"
}

# Report the gate groups
puts "gate groups"
puts [format "  %-36s %5s %6s" group gates flops]
foreach group [lsort [dict keys $group_flops]] {
  puts [format "  %-36s %5d %6d" $group [dict size [dict get $group_gates $group]] [dict get $group_flops $group]]
}
puts [format "  %-36s %5d %6d" total [dict size $gate_parent] $gated]
dict for {gate parent} $gate_parent {
  if {$parent ni $clock_ports} {
    puts "  $gate sits behind $parent"
  }
}

# Match each ungated register to its reason
puts "ungated registers"
set unexplained 0
set used [dict create]
set by_reason [dict create]
foreach key [lsort [dict keys $registers]] {
  lassign $key clock register
  set count [llength [dict get $registers $key]]
  set reason ""
  foreach entry $ungated_reasons {
    lassign $entry text patterns
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        set reason $text
        dict set used $pattern 1
        break
      }
    }
    if {$reason ne ""} {
      break
    }
  }
  if {$reason eq ""} {
    set reason "no reason listed"
    incr unexplained $count
  }
  dict incr by_reason $reason $count
  puts [format "  %-38s %4d on %-7s %s" $register $count $clock $reason]
}
puts "ungated flops by reason"
dict for {reason count} $by_reason {
  puts [format "  %5d  %s" $count $reason]
}

# Report the spare registers apart
# A spare register holds no design state while its D input sits on a tie cell,
# so the share counts design flops only. A spare that a fix puts to use leaves
# its tie and is counted with them.
puts "spare registers"
foreach line $spares {
  puts [format "  %-38s on %s" {*}$line]
}
if {[llength $spares] > 0} {
  set all [expr {$total + [llength $spares]}]
  puts [format "with the %d spare registers counted: gated %d of %d flops, %.2f%%" \
    [llength $spares] $gated $all [expr {100.0 * $gated / $all}]]
}

# Report the latches and macros apart
puts "scan lockup latches"
foreach line $latches {
  puts [format "  %-38s on %s" {*}$line]
}
puts "macro clock pins"
foreach line $macros {
  puts [format "  %-38s %-10s on %s" {*}$line]
}

# Hold the walk, the reasons and the share
set failed [expr {[llength $problems] > 0}]
if {$failed} {
  puts "FAIL: [llength $problems] faults in the clock network"
}
foreach entry $ungated_reasons {
  foreach pattern [lindex $entry 1] {
    if {![dict exists $used $pattern]} {
      puts "FAIL: listed register $pattern is not an ungated flop"
      set failed 1
    }
  }
}
if {$unexplained > 0} {
  puts "FAIL: $unexplained ungated flops with no reason listed"
  set failed 1
}
set share [expr {double($gated) / $total}]
set line [format "gated %d of %d flops, %.2f%% (limit %.0f%%)" $gated $total [expr {100 * $share}] [expr {100 * $gated_share_limit}]]
if {$share < $gated_share_limit} {
  puts "FAIL: $line"
  set failed 1
} else {
  puts "pass: $line"
}
if {$failed} {
  puts "clock gating check: FAIL"
  exit 1
}
puts "clock gating check: PASS"
