# SPARE CELLS
# Created after global placement, so that the reach is measured from the
# placed logic, and before the scan stitch, so that spare flops join the
# chains. The next detailed placement legalizes them; spare_fix then fixes
# them in place.
source [file join [file dirname [info script]] spare_rules.tcl]

set spare_pitch_dbu [expr {round($spare_pitch * $dbu)}]
set spare_reach_dbu [expr {round($spare_reach * $dbu)}]
set core [$block getCoreArea]

# FREE ROWS
set spare_rows {}
set spare_row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
  set spare_row_height [expr {[$box yMax] - [$box yMin]}]
}
set spare_row_base [tcl::mathfunc::min {*}[dict keys $spare_rows]]

set spare_blocked {}
lassign $spare_keepout keep_x keep_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_blocked [list [expr {[$box xMin] - round($keep_x * $dbu)}] [expr {[$box yMin] - round($keep_y * $dbu)}] \
      [expr {[$box xMax] + round($keep_x * $dbu)}] [expr {[$box yMax] + round($keep_y * $dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The row that holds y, or "" where no row stands or a block covers x, y.
# Points nearer than 2 um to a row's end or a block count as taken, so that
# a group in a 12 um channel still finds its sites over a few rows.
proc spare_row_at {x y} {
  global spare_rows spare_row_base spare_row_height spare_blocked dbu
  set key [expr {$spare_row_base + $spare_row_height * int(floor(double($y - $spare_row_base) / $spare_row_height))}]
  if {![dict exists $spare_rows $key]} {
    return ""
  }
  set margin [expr {round(2.0 * $dbu)}]
  set inside 0
  foreach range [dict get $spare_rows $key] {
    lassign $range low high
    if {$x - $margin >= $low && $x + $margin <= $high} {
      set inside 1
    }
  }
  if {!$inside} {
    return ""
  }
  foreach box $spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 && $y <= $y1} {
      return ""
    }
  }
  return $key
}

# The free point nearest x, y within a radius, or ""
proc spare_free_point {x y radius} {
  global dbu
  set step [expr {round(1.0 * $dbu)}]
  set rings [expr {$radius / $step}]
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {-$ring + abs($dx)}] [expr {$ring - abs($dx)}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[spare_row_at $px $py] ne ""} {
          return [list $px $py]
        }
      }
    }
  }
  return ""
}

# GRID
# Every other point of the pitch grid, alternating row by row: no point of
# the plane lies farther than one pitch from a group in Manhattan distance,
# as on the full grid, with half its groups.
set spare_points {}
set row 0
for {set y [expr {[$core yMin] + $spare_pitch_dbu / 2}]} {$y < [$core yMax]} {incr y $spare_pitch_dbu} {
  set start [expr {[$core xMin] + $spare_pitch_dbu / 2 + ($row % 2) * $spare_pitch_dbu}]
  incr row
  for {set x $start} {$x < [$core xMax]} {incr x [expr {2 * $spare_pitch_dbu}]} {
    set point [spare_free_point $x $y [expr {$spare_pitch_dbu / 2}]]
    if {$point ne ""} {
      lappend spare_points $point
    }
  }
}
set spare_grid_groups [llength $spare_points]

# REACH
# Each cell of the design farther than the reach from every group gets a
# group at the free point nearest to it, the farthest first, until none is
# left. Global placement leaves some cells over the macros, which
# legalization moves to the nearest free rows; they count from there.
proc spare_nearest {x y points} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spare_far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [spare_is $inst]} {
    continue
  }
  lassign [spare_centre $inst] x y
  if {[spare_row_at $x $y] eq ""} {
    set point [spare_free_point $x $y [expr {4 * $spare_reach_dbu}]]
    if {$point eq ""} {
      error "spares: no free row near the cell [$inst getName] at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
    }
    lassign $point x y
  }
  set distance [spare_nearest $x $y $spare_points]
  if {$distance eq "" || $distance > $spare_reach_dbu} {
    lappend spare_far [list $x $y $distance]
  }
}
while {[llength $spare_far] > 0} {
  set spare_far [lsort -decreasing -integer -index 2 $spare_far]
  lassign [lindex $spare_far 0] x y
  set point [spare_free_point $x $y $spare_reach_dbu]
  if {$point eq ""} {
    error "spares: no free row within reach of the cell at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  lappend spare_points $point
  set left {}
  foreach entry [lrange $spare_far 1 end] {
    lassign $entry x y distance
    set new [spare_nearest $x $y [list $point]]
    if {$new > $spare_reach_dbu} {
      lappend left [list $x $y [expr {$distance eq "" ? $new : min($distance, $new)}]]
    }
  }
  set spare_far $left
}

# SECOND CLOCK
# Groups within reach of a register of another clock than the first hold
# flops of that clock too; a register of it that no such group reaches
# gives the nearest group within reach such flops, or gets a group.
set spare_second_points {}
foreach clock [lrange $spare_clocks 1 end] {
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set register_points {}
  foreach inst [$block getInsts] {
    if {[dict exists $registers [string map {\\ {}} [$inst getName]]]} {
      lappend register_points [spare_centre $inst]
    }
  }
  set index 0
  foreach point $spare_points {
    lassign $point px py
    set near [spare_nearest $px $py $register_points]
    if {$near ne "" && $near <= $spare_reach_dbu} {
      dict set spare_second_points $index $clock
    }
    incr index
  }
  foreach register $register_points {
    lassign $register x y
    set served 0
    set nearest ""
    set nearest_distance ""
    set index 0
    foreach point $spare_points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance <= $spare_reach_dbu && [dict exists $spare_second_points $index]} {
        set served 1
      }
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    if {$served} {
      continue
    }
    if {$nearest ne "" && $nearest_distance <= $spare_reach_dbu} {
      dict set spare_second_points $nearest $clock
    } else {
      set point [spare_free_point $x $y $spare_reach_dbu]
      if {$point eq ""} {
        error "spares: no free row near the $clock register at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
      }
      lappend spare_points $point
      dict set spare_second_points [expr {[llength $spare_points] - 1}] $clock
    }
  }
}

# GROUPS
set spare_scan_net [[$block findBTerm $scan_enable_port] getNet]

proc spare_create {name master_name x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
}

# The gate's functional enable is held low in function by scan enable, as
# its test enable is. A tie cell there would hold it low for the timer in
# shift too, since the timer ignores a clock gate's test enable once the
# enable is constant: the spare flops would be unclocked in every mode and
# every scan link after them untimed.
proc spare_clock_branch {group prefix gate_role flop_roles clock masters low x y} {
  global block spare_scan_net
  set clock_net [[$block findBTerm $clock] getNet]
  set gated [odb::dbNet_create $block "spare_g${group}_${prefix}gclk"]
  $gated setSigType CLOCK
  set gate [spare_create "spare_g${group}_$gate_role" [dict get $masters $gate_role] $x $y]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $spare_scan_net
  [$gate findITerm SE] connect $spare_scan_net
  [$gate findITerm GCLK] connect $gated
  foreach role $flop_roles {
    set flop [spare_create "spare_g${group}_$role" [dict get $masters $role] $x $y]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $spare_scan_net
  }
}

set spare_kept_nets {}
set group 0
foreach point $spare_points {
  lassign $point x y
  set y [spare_row_at $x $y]
  set low [odb::dbNet_create $block "spare_g${group}_lo"]
  lappend spare_kept_nets $low
  set tie [spare_create "spare_g${group}_tielo" $spare_tie_low $x $y]
  [$tie findITerm L] connect $low
  spare_clock_branch $group "" icg {ff0 ff1} [lindex $spare_clocks 0] $spare_group_cells $low $x $y
  if {[dict exists $spare_second_points $group]} {
    spare_clock_branch $group p picg {pff0 pff1} [dict get $spare_second_points $group] $spare_second_clock_cells $low $x $y
  }
  foreach {role master} $spare_group_cells {
    if {[$block findInst "spare_g${group}_$role"] ne "NULL"} {
      continue
    }
    set inst [spare_create "spare_g${group}_$role" $master $x $y]
    spare_tie_inputs $inst $low
  }
  incr group
}

# PORT SPARES
# In the partition each spare input meets a buffer with an open output, and
# each spare output is driven by a buffer with its input tied low. At the
# top the same stands on the other side of each partition's spare pins.
proc spare_port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc spare_outside {box x y} {
  global dbu
  set step [expr {round(2.0 * $dbu)}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $middle} {
    return [list $x [expr {[$box yMin] - $step}]]
  }
  return [list $x [expr {[$box yMax] + $step}]]
}

set spare_port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)\[\d+\]$} $name -> base] || [lsearch -exact $spare_port_pins $base] < 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {round(2.0 * $dbu)}]
  set index [spare_port_index $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    set buffer [spare_create "spare_port_in$index" $spare_port_buffer $x $y]
    [$buffer findITerm A] connect $net
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set low [$block findNet spare_port_lo]
    if {$low eq "NULL"} {
      set low [odb::dbNet_create $block spare_port_lo]
      lappend spare_kept_nets $low
      [[spare_create spare_port_tielo $spare_tie_low $x $y] findITerm L] connect $low
    }
    set buffer [spare_create "spare_port_out$index" $spare_port_buffer $x $y]
    [$buffer findITerm A] connect $low
    [$buffer findITerm Y] connect $net
  }
  lappend spare_kept_nets $net
  incr spare_port_count
}

set partition 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm "[lindex $spare_port_pins 0]\[0\]"] eq "NULL"} {
    continue
  }
  regexp {\[(\d+)\\?\]} [$inst getName] -> partition
  set low ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index] || [lsearch -exact $spare_port_pins $base] < 0} {
      continue
    }
    set pin [$iterm getBBox]
    lassign [spare_outside [$inst getBBox] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]] x y
    if {[$iterm isInputSignal]} {
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old
        }
      }
      if {$low eq ""} {
        set low [odb::dbNet_create $block "spare_e${partition}_lo"]
        lappend spare_kept_nets $low
        [[spare_create "spare_e${partition}_tielo" $spare_tie_low $x $y] findITerm L] connect $low
      }
      set net [odb::dbNet_create $block "spare_e${partition}_in${index}_net"]
      set buffer [spare_create "spare_e${partition}_in$index" $spare_port_buffer $x $y]
      [$buffer findITerm A] connect $low
      [$buffer findITerm Y] connect $net
      $iterm connect $net
    } else {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "spare_e${partition}_out${index}_net"]
        $iterm connect $net
      }
      set buffer [spare_create "spare_e${partition}_out$index" $spare_port_buffer $x $y]
      [$buffer findITerm A] connect $net
    }
    lappend spare_kept_nets $net
    incr spare_port_count
  }
}

# Ties and port nets are kept at once; the database refuses new pins on a
# kept net or cell, so spare flops are kept only once they are chained.
global_connect
foreach net $spare_kept_nets {
  $net setDoNotTouch 1
}
spare_keep $block 0
puts [format "spares: %d groups (%d on the %.0f um grid, %d for the reach), %d with a second clock, %d port spares, %d cells" \
  $group $spare_grid_groups $spare_pitch [expr {$group - $spare_grid_groups}] [dict size $spare_second_points] \
  $spare_port_count [llength [spare_instances $block]]]
