# SCAN STITCH
# The scan flops are split by height into equal horizontal bands, one a
# chain, the lowest band first; each chain runs west to east, from its
# scan_in pin at the west end of the south edge to scan_out at the east.
proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# A chain walks the flops of one clock gate in a row, from the point of the
# band where their mean lies, so that a scan link seldom joins two gated
# branches: such a zero-logic link between branches that part at the root
# needs hold cells for the on-chip variation of both.
proc gate_order {flops} {
  set items {}
  set gated {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend gated [$net getName] $inst
    } else {
      lappend items [list [lindex [$inst getLocation] 0] [list $inst]]
    }
  }
  dict for {name group} $gated {
    set total 0
    foreach inst $group {
      incr total [lindex [$inst getLocation] 0]
    }
    lappend items [list [expr {$total / [llength $group]}] [lsort -command by_x $group]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $items] {
    lappend ordered {*}[lindex $item 1]
  }
  return $ordered
}

# Spare flops join the chain of their band at its end, after the design's
# flops, so that no design register's scan input is reached from a spare
# through a hold buffer; equivalence then leaves the spares out of every
# compared cone.
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[spare_is $inst]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
set scan_flops [lsort -command by_y $scan_flops]
set flop_count [llength $scan_flops]
set band_tops {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set next [lindex $scan_flops [expr {($chain + 1) * $flop_count / $scan_chains}]]
  lappend band_tops [lindex [$next getLocation] 1]
}
set spares_of {}
foreach inst $spare_flops {
  set chain 0
  foreach top $band_tops {
    if {[lindex [$inst getLocation] 1] >= $top} {
      incr chain
    }
  }
  dict lappend spares_of $chain $inst
}

# Each band then takes as many design flops as keep every chain's length,
# spares included, within one of the others.
set all_count [expr {$flop_count + [llength $spare_flops]}]
set firsts {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend firsts $first
  set spares [expr {[dict exists $spares_of $chain] ? [llength [dict get $spares_of $chain]] : 0}]
  set length [expr {($chain + 1) * $all_count / $scan_chains - $chain * $all_count / $scan_chains}]
  incr first [expr {$length - $spares}]
}
lappend firsts $flop_count
if {$first != $flop_count} {
  error "scan stitch: bands take $first of $flop_count design flops"
}

set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# chain flops scan_in scan_out; every flop inverts, so the chain inverts when its length is odd"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [lindex $firsts $chain]
  set last [expr {[lindex $firsts [expr {$chain + 1}]] - 1}]
  set members [gate_order [lrange $scan_flops $first $last]]
  if {[dict exists $spares_of $chain]} {
    lappend members {*}[lsort -command by_x [dict get $spares_of $chain]]
  }

  set in_port [$block findBTerm "${scan_in_port}\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
    $in_port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # A chain that ends on a spare flop gets a buffer before its port, since
  # repair leaves a kept cell's net alone.
  if {[spare_is [lindex $members end]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$chain"]
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_buffer${chain}_out"]
    [$buffer findITerm Y] connect $previous
  }

  # The RTL ties each scan output low; the tie cell goes once the chain's
  # last flop drives the port.
  set out_port [$block findBTerm "${scan_out_port}\[$chain\]"]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    set readers 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_port connect $previous
  puts $chain_file "$chain [llength $members] ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\]"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
puts "scan stitch: $flop_count flops and [llength $spare_flops] spare flops in $scan_chains chains"
