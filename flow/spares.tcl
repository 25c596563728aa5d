# Spare cells

# Grid points of the clusters: a column in the middle of each region of rows
# between macro columns, three in one as wide as the center, at the middle of
# each band of the core's height
proc spare_sites {grid_rows column_pitch} {
  set core [[block] getCoreArea]
  set columns {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [microns [$master getHeight]] > 30} {
      set box [$inst getBBox]
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set walls {}
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column low high
    if {[llength $walls] > 0 && $low <= [lindex $walls end 1] + [dbu 0.5]} {
      lset walls end 1 [expr {max($high, [lindex $walls end 1])}]
    } else {
      lappend walls [list $low $high]
    }
  }

  # Spans of rows between the walls, and the rows' reach inside each span
  set bounds [list [$core xMin]]
  foreach wall $walls {
    lappend bounds {*}$wall
  }
  lappend bounds [$core xMax]
  set pitch [dbu $column_pitch]
  set band [expr {[$core dy] / $grid_rows}]
  set sites {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * $band)}]
    for {set span 0} {$span < [llength $bounds] - 1} {incr span} {
      set low [lindex $bounds $span]
      set high [lindex $bounds [expr {$span + 1}]]
      set reach_low ""
      set reach_high ""
      foreach core_row [[block] getRows] {
        set box [$core_row getBBox]
        if {abs([$box yMin] - $y) > $band / 2 || [$box xMax] <= $low || [$box xMin] >= $high} {
          continue
        }
        set from [expr {max([$box xMin], $low)}]
        set to [expr {min([$box xMax], $high)}]
        set reach_low [expr {$reach_low eq "" ? $from : min($reach_low, $from)}]
        set reach_high [expr {$reach_high eq "" ? $to : max($reach_high, $to)}]
      }
      if {$reach_low eq "" || $reach_high - $reach_low < [dbu $::spare_min_reach]} {
        continue
      }

      # Rows that run on from a wider span are that span's
      if {$span % 2 == 1} {
        set wide 0
        foreach core_row [[block] getRows] {
          set box [$core_row getBBox]
          if {abs([$box yMin] - $y) <= $band / 2 && [$box xMin] < $low && [$box xMax] > $low} {
            set wide 1
          }
        }
        if {$wide} {
          continue
        }
      }
      set width [expr {$reach_high - $reach_low}]
      set count [expr {max(1, int(round(double($width) / $pitch)))}]
      set full [expr {$span % 2 == 0}]
      for {set column 0} {$column < $count} {incr column} {
        set x [expr {$reach_low + round(($column + 0.5) * $width / $count)}]
        lappend sites [list $x $y $full]
      }
    }
  }
  return $sites
}

# Free site spans of each row, after fixed cells and macro halos
proc spare_rows {} {
  set rows {}
  foreach core_row [[block] getRows] {
    lappend rows [list $core_row [$core_row getBBox] {}]
  }
  set halo [dbu $::macro_halo]
  foreach inst [[block] getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set x1 [expr {[$box xMin] - $grow}]
    set x2 [expr {[$box xMax] + $grow}]
    set y1 [expr {[$box yMin] - $grow}]
    set y2 [expr {[$box yMax] + $grow}]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_box [lindex $rows $index 1]
      if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
        continue
      }
      set taken [lindex $rows $index 2]
      lappend taken [list $x1 $x2]
      lset rows $index 2 $taken
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_box [lindex $rows $index 1]
      if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      set taken [lindex $rows $index 2]
      lappend taken [list [$box xMin] [$box xMax]]
      lset rows $index 2 $taken
    }
  }
  return $rows
}

# Nearest free start in a row for a cell of a width, with a gap of sites each side
proc spare_fit {row x width gap} {
  lassign $row core_row box taken
  set site [[$core_row getSite] getWidth]
  set origin [$box xMin]
  set need [expr {$width + 2 * $gap * $site}]
  set spans {}
  set from $origin
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval low high
    if {$low > $from} {
      lappend spans [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {[$box xMax] > $from} {
    lappend spans [list $from [$box xMax]]
  }
  set best ""
  foreach span $spans {
    lassign $span low high
    set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    if {$high - $low < $need} {
      continue
    }
    set start [expr {$origin + int(round(double($x - $width / 2 - $gap * $site - $origin) / $site)) * $site}]
    set start [expr {max($low, min($start, $origin + int(floor(double($high - $need - $origin) / $site)) * $site))}]
    set cost [expr {abs($start + $need / 2 - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [expr {$start + $gap * $site}]]
    }
  }
  return $best
}

# Create one cell of a cluster at the nearest free site within a reach, fixed
proc spare_place {rows_name name master_name x y {reach ""}} {
  upvar $rows_name rows
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "spares: no cell $master_name"
  }
  set width [$master getWidth]
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set box [lindex $rows $index 1]
    set dy [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$reach ne "" && $dy > $reach} {
      continue
    }
    set fit [spare_fit [lindex $rows $index] $x $width $::padding_sites]
    if {$fit ne ""} {
      set cost [expr {[lindex $fit 0] + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index [lindex $fit 1]]
      }
    }
  }
  if {$best eq ""} {
    fail "spares: no free site for $name near ([microns $x], [microns $y])"
  }
  lassign $best cost index start
  lassign [lindex $rows $index] core_row box taken
  set inst [odb::dbInst_create [block] $master $name]
  $inst setOrient [$core_row getOrient]
  $inst setLocation $start [$box yMin]
  $inst setPlacementStatus FIRM
  set site [[$core_row getSite] getWidth]
  lappend taken [list [expr {$start - $::padding_sites * $site}] [expr {$start + $width + $::padding_sites * $site}]]
  lset rows $index 2 $taken
  return $inst
}

# Middle of the free row nearest a point
proc spare_anchor {rows x y} {
  set best ""
  foreach row $rows {
    set box [lindex $row 1]
    set middle [expr {[$box yMin] + [$box dy] / 2}]
    set fit [spare_fit $row $x [dbu 2] 0]
    if {$fit eq ""} {
      continue
    }
    set cost [expr {[lindex $fit 0] + abs($middle - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [expr {[lindex $fit 1] + [dbu 1]}] $middle]
    }
  }
  if {$best eq ""} {
    fail "spares: no free row near ([microns $x], [microns $y])"
  }
  return [lrange $best 1 2]
}

# Type of a cell without its library suffix
proc spare_type {master} {
  regsub {_ASAP7_75t_\w+$} $master {}
}

# Insert every cluster, its inputs tied low and its outputs open
proc insert_spares {} {
  set rows [spare_rows]
  set clock_net [[[block] findBTerm [lindex $::clock_ports 0]] getNet]
  set enable_net [[[block] findBTerm $::scan_enable_port] getNet]
  set clusters 0
  set cells 0
  set held {}

  # Registers on a grid of their own, clocked straight from the tree
  # A register behind a gate whose enable is held high passes no edge in a
  # plain OpenSTA session, so the registers take no gate. A fix that needs an
  # enable builds it from spare logic.
  foreach site [spare_sites $::spare_register_rows $::spare_register_pitch] {
    lassign $site x y full
    if {!$full} {
      continue
    }
    set cluster [format "spare_%03d" $clusters]
    incr clusters
    lassign [spare_anchor $rows $x $y] x y
    set reach [dbu $::spare_cluster_reach]
    set register [spare_place rows ${cluster}_[spare_type $::spare_register_cell]_0 $::spare_register_cell $x $y $reach]
    set low [spare_place rows ${cluster}_[spare_type $::spare_tie_cell]_0 $::spare_tie_cell $x $y $reach]
    set tie [odb::dbNet_create [block] ${cluster}_tie_net_0]
    [$low findITerm [lindex $::spare_tie_pin 0]] connect $tie
    [$register findITerm CLK] connect $clock_net
    [$register findITerm SE] connect $enable_net
    [$register findITerm D] connect $tie
    lappend held $low $tie
    incr cells 2
  }

  # Logic clusters on the finer grid, their inputs tied low
  foreach site [spare_sites $::spare_grid_rows $::spare_column_pitch] {
    lassign $site x y full
    set cluster [format "spare_%03d" $clusters]
    incr clusters
    lassign [spare_anchor $rows $x $y] x y
    set ties {}
    for {set index 0} {$index < $::spare_ties} {incr index} {
      set tie [spare_place rows ${cluster}_[spare_type $::spare_tie_cell]_$index $::spare_tie_cell $x $y [dbu $::spare_cluster_reach]]
      set net [odb::dbNet_create [block] ${cluster}_tie_net_$index]
      [$tie findITerm [lindex $::spare_tie_pin 0]] connect $net
      lappend ties $net
      lappend held $tie $net
    }
    set inputs 0

    # Widest first, so that the cluster packs
    set logic {}
    foreach {type count} [concat $::spare_logic $::spare_hold] {
      for {set index 0} {$index < $count} {incr index} {
        lappend logic [list [[[ord::get_db] findMaster $type] getWidth] $type $index]
      }
    }
    foreach item [lsort -integer -decreasing -index 0 $logic] {
      lassign $item width type index
      set inst [spare_place rows ${cluster}_[spare_type $type]_$index $type $x $y [dbu $::spare_cluster_reach]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [next_tie ties inputs]
        }
      }
      lappend held $inst
      incr cells
    }
    incr cells $::spare_ties
  }
  global_connect

  # Keep repair off the logic spares and the ties
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "spares: $cells cells in $clusters clusters"
}

# Next tie net, taking the ties in turn
proc next_tie {ties_name inputs_name} {
  upvar $ties_name ties $inputs_name inputs
  set net [lindex $ties [expr {$inputs % [llength $ties]}]]
  incr inputs
  return $net
}

# Every spare by its name, with its cell as placed
proc spare_cells {} {
  set spares {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Fail unless every spare is still fixed where it was put, in its own cell
proc check_spares {} {
  set count 0
  foreach inst [spare_cells] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![$inst isFixed]} {
      fail "spares: $name is no longer fixed"
    }
    if {[regexp {^spare_\d+_(\w+?)_\d+$} $name -> type] && ![string match ${type}_ASAP7_75t_* $master]} {
      fail "spares: $name is now $master"
    }
    incr count
  }
  set planned 0
  foreach site [spare_sites $::spare_register_rows $::spare_register_pitch] {
    if {[lindex $site 2]} {
      incr planned 2
    }
  }
  foreach site [spare_sites $::spare_grid_rows $::spare_column_pitch] {
    incr planned $::spare_ties
    foreach {type number} [concat $::spare_logic $::spare_hold] {
      incr planned $number
    }
  }
  if {$count != $planned} {
    fail "spares: $count spare cells, $planned planned"
  }
  puts "spares: all $count in place"
}

# Registers by their RTL name, without the suffix that synthesis gives them
proc register_names {} {
  set registers [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set cut [string first "\$" $name]
    if {$cut > 0} {
      dict set registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
  }
  return $registers
}

# A register's output pin, which must be the one that the cut names
proc register_pin {registers name pin} {
  if {![dict exists $registers $name]} {
    fail "ECO: no register $name"
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "ECO: register $name drives no net from $pin"
  }
  return $iterm
}

# Loads that move to the cone: every input on the net but scan inputs
# A register output also feeds the next flop of its scan chain, which must
# keep shifting the register's own value.
proc cut_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}
