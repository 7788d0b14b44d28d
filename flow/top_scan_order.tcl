# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so neighbours in
# a chain often hang on different leaves, 40 to 50 ps apart at the fast
# corner, and every such link needs hold cells in shift mode. Once the tree
# is built, each chain keeps its flops and its path across the die, but the
# flops of one leaf net follow each other, so that only the links between
# leaves see skew.
proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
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

set scan_chain_file [open $out/scan_chains.txt w]
puts $scan_chain_file "# chain flops scan_in scan_out; every flop inverts, so the chain inverts when its length is odd"
set scan_leaf_links 0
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

  # Leaves in the order the chain first meets them
  set rank {}
  set position 0
  set keyed {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
    lappend keyed [list [dict get $rank $leaf] $position $flop]
    incr position
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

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

  set leaves [dict size $rank]
  incr scan_leaf_links [expr {$leaves - 1}]
  puts $scan_chain_file "$index [llength $ordered] $port ${scan_out_port}\[$index\]"
  foreach flop $ordered {
    puts $scan_chain_file "  [$flop getName]"
  }
  puts "scan order: chain $index, [llength $ordered] flops on $leaves leaves"
}
close $scan_chain_file

# Buffers with no loads left
set removed 1
set scan_buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} {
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
puts "scan order: $scan_leaf_links links between leaves, $scan_buffers_removed idle buffers removed"
