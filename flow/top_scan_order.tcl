# SCAN ORDER BY CLOCK TREE
# The chains were stitched by place before the tree existed, so neighbours in
# a chain often hang on branches that part near the root. Such a link sees the
# skew of two long branches and their on-chip variation at the fast corner,
# and needs hold cells in shift mode. Once the tree is built, each chain keeps
# its flops and ports, but walks them in the tree's own order: the flops of a
# leaf net follow each other, and the leaves of one branch follow each other,
# so that most links part only at the last buffers.
# Repair also splits a link with an inverter pair, as on s1_tag[17]'s in the
# first placement with spares, so a walk along a chain passes inverters too.
proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_driver_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![scan_is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The scan input that a net reaches through buffers, or "".
proc scan_next_flop {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {[scan_is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Clock nets from the root down to a net, through buffers and clock gates
set scan_clock_paths {}
proc scan_clock_path {net} {
  global scan_clock_paths
  set name [$net getName]
  if {[dict exists $scan_clock_paths $name]} {
    return [dict get $scan_clock_paths $name]
  }
  set path [list $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {A CLK} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set path [concat [scan_clock_path [$input getNet]] [list $name]]
        break
      }
    }
  }
  dict set scan_clock_paths $name $path
  return $path
}

proc scan_location {inst} {
  return [$inst getLocation]
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Entries {clock_path flop} at one depth of the tree: the flops on this net
# keep their order, and each branch below is taken whole, the nearest first.
proc scan_tree_order {entries depth} {
  global scan_position
  set here {}
  set branches {}
  foreach entry $entries {
    set path [lindex $entry 0]
    if {[llength $path] <= $depth + 1} {
      lappend here [lindex $entry 1]
    } else {
      dict lappend branches [lindex $path [expr {$depth + 1}]] $entry
    }
  }
  set ordered $here
  if {[llength $here] > 0} {
    set scan_position [scan_location [lindex $here end]]
  }
  while {[dict size $branches] > 0} {
    set best ""
    foreach {branch members} $branches {
      set x 0.0
      set y 0.0
      foreach entry $members {
        lassign [scan_location [lindex $entry 1]] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
      }
      set count [llength $members]
      set distance [scan_distance $scan_position [list [expr {$x / $count}] [expr {$y / $count}]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    lappend ordered {*}[scan_tree_order [dict get $branches $best] [expr {$depth + 1}]]
    set branches [dict remove $branches $best]
  }
  return $ordered
}

# Links whose flops' clock paths part above the drivers of their leaf buffers
proc scan_deep_links {flops} {
  set count 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set from_path [scan_clock_path [[$from findITerm CLK] getNet]]
    set to_path [scan_clock_path [[$to findITerm CLK] getNet]]
    set common 0
    while {$common < [llength $from_path] && [lindex $from_path $common] eq [lindex $to_path $common]} {
      incr common
    }
    if {[llength $from_path] - $common > 2 || [llength $to_path] - $common > 2} {
      incr count
    }
  }
  return $count
}

set scan_chain_file [open $out/scan_chains.txt w]
puts $scan_chain_file "# chain flops scan_in scan_out; every flop inverts, so the chain inverts when its length is odd"
set scan_leaf_links 0
set scan_deep_links 0
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
    continue
  }
  set in_net [[$block findBTerm $port] getNet]
  if {$in_net eq "NULL"} {
    continue
  }
  set head_pin ""
  set flops {}
  set flop [scan_next_flop $in_net]
  while {$flop ne ""} {
    if {[llength $flops] == 0} {
      set head_pin [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    set flop [scan_next_flop [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] == 0} {
    continue
  }

  # Tree order, from the first flop on
  # Spare flops stay at the chain's end, after the design's flops, so that
  # no design register's scan input is reached from a spare through a hold
  # buffer; equivalence then leaves the spares out of every compared cone.
  set design_entries {}
  set spare_entries {}
  foreach flop $flops {
    set entry [list [scan_clock_path [[$flop findITerm CLK] getNet]] $flop]
    if {[spare_is $flop]} {
      lappend spare_entries $entry
    } else {
      lappend design_entries $entry
    }
  }
  set scan_position [scan_location [lindex $flops 0]]
  set ordered [scan_tree_order $design_entries 0]
  lappend ordered {*}[scan_tree_order $spare_entries 0]
  set leaves [llength [lsort -unique [lmap flop $ordered {[[$flop findITerm CLK] getNet] getName}]]]
  set links [scan_deep_links $ordered]

  # The last flop's output reaches the scan output through buffers. Walking
  # back from the port, the first buffer whose input net feeds anything
  # else, or comes from the old last flop, moves to the new last flop. A
  # buffer nearer the flop may also drive functional loads, which must keep
  # their driver.
  set out_port [$block findBTerm "${scan_out_port}\[$index\]"]
  set old_tail [[[lindex $flops end] findITerm QN] getNet]
  set tail_load ""
  set net [$out_port getNet]
  while {$tail_load eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![scan_is_buffer $driver]} {
      error "scan order: chain $index reaches its port from [expr {$driver eq "" ? "no driver" : [$driver getName]}]"
    }
    set input [$driver findITerm A]
    set before [$input getNet]
    set loads 0
    foreach iterm [$before getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$before eq $old_tail || $loads > 1 || [llength [$before getBTerms]] > 0} {
      set tail_load $input
    }
    set net $before
  }
  if {[scan_driver_net [$tail_load getNet]] ne $old_tail} {
    error "scan order: chain $index reaches its port from [[$tail_load getNet] getName], not from its last flop"
  }

  # Stitch again: the first flop keeps the net that the port drives, each
  # other flop takes its predecessor's output net, and buffers that fed
  # only scan inputs are left without loads and removed below.
  set previous $head_pin
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_load connect $previous

  incr scan_leaf_links [expr {$leaves - 1}]
  incr scan_deep_links $links
  puts $scan_chain_file "$index [llength $ordered] $port ${scan_out_port}\[$index\]"
  foreach flop $ordered {
    puts $scan_chain_file "  [$flop getName]"
  }
  puts "scan order: chain $index, [llength $ordered] flops on $leaves leaves, $links links part above the leaf buffers' drivers"
}
close $scan_chain_file

# Buffers with no loads left
set removed 1
set scan_buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst] || [[$inst getMaster] getType] ne "CORE" || [spare_is $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr scan_buffers_removed
      set removed 1
    }
  }
}
puts "scan order: $scan_leaf_links links between leaves, $scan_deep_links of them part above the leaf buffers' drivers, $scan_buffers_removed idle buffers removed"
