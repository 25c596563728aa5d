# One FTQ entry gate removed and its flops put on the ungated clock

set expected_failure "FAIL: gated"
set inputs "CLOCK_GATING_DEF=bad.def"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Pick the gate of FTQ entry 5
set gate [$block findInst {u_ftq.g_entry\[5\].u_gate.u_icg}]
if {$gate eq "NULL"} {
  puts "no gate for FTQ entry 5"
  exit 1
}
set source [[$gate findITerm CLK] getNet]
set gated [[$gate findITerm GCLK] getNet]

# Count the flops below it, through any tree buffers
set flops 0
set pending [list $gated]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $gate} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [$term getNet]
        }
      }
    }
  }
}
puts "gate [$gate getName] clocks $flops flops"
if {$flops == 0} {
  exit 1
}

# Move its loads to the gate's own clock and remove the gate
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $source
  }
}
odb::dbInst_destroy $gate
odb::dbNet_destroy $gated

# The check must also name the flops that lost their gate
set handle [open $::env(CASE_DIR)/expected w]
puts $handle "FAIL: $flops ungated flops with no reason listed"
close $handle
write_def $::env(CASE_DIR)/bad.def
