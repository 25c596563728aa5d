# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

# Find the scan enable net
set enable_port [[block] findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  fail "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] $scan_enable_port]
  $enable_port connect $enable_net
}

# Replace each plain flop by its scan twin under the same name
set swapped 0
set counts [dict create]
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    continue
  }
  set target [format $scan_flop_target $drive $vt]
  set scan_master [[ord::get_db] findMaster $target]
  if {$scan_master eq "NULL"} {
    fail "no scan flop $target for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  dict incr counts "$master_name -> $target"
  incr swapped
}
dict for {swap count} $counts {
  puts [format "%6d  %s" $count $swap]
}
puts "swapped $swapped flops to scan flops"

# Check that no plain flop is left
set plain 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    puts "plain register left: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain registers have no scan twin"
}

save_stage 2_scan
