# SCAN STITCH
# The top's chains take the scan ports that no partition drives, in index
# order; the last of them shifts on pclk, the others on clk. The clk flops
# are cut by x into as many strips as there are clk chains, and each
# strip is walked in 10 um bands of height, west to east and back.
proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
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
proc port_index {name} {
  regexp {\[(\d+)\]} $name -> index
  return $index
}
proc serpentine {flops} {
  global dbu
  set bands {}
  foreach inst $flops {
    dict lappend bands [expr {int([lindex [$inst getLocation] 1] / (10.0 * $dbu))}] $inst
  }
  set ordered {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -command by_x [dict get $bands $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Free scan ports
set chain_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match "${scan_in_port}\\\[*" $name]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports [port_index $name]
  }
}
set chain_ports [lsort -integer $chain_ports]
set chains [llength $chain_ports]
if {$chains < 2} {
  error "scan stitch: $chains free scan ports, at least one for each clock needed"
}

# Flops by clock
# The timer's names lack the database's escapes before brackets. Spare
# flops go by their role, since their gates are held shut in function.
set apb_flops {}
foreach cell [all_registers -clock $scan_apb_clock -cells] {
  dict set apb_flops [get_full_name $cell] 1
}
set core_flops {}
set apb_chain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match ${spare_prefix}g*_pff* [$inst getName]] || [dict exists $apb_flops [string map {\\ {}} [$inst getName]]]} {
    lappend apb_chain $inst
  } else {
    lappend core_flops $inst
  }
}
# Spare flops join the chain of their strip at its end, after the design's
# flops (see the scan order after the tree).
proc spares_last {flops} {
  set design {}
  set spares {}
  foreach inst $flops {
    if {[spare_is $inst]} {
      lappend spares $inst
    } else {
      lappend design $inst
    }
  }
  concat [serpentine $design] [serpentine $spares]
}
set core_flops [lsort -command by_x $core_flops]
set core_chains [expr {$chains - 1}]
set members_of {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend members_of [spares_last [lrange $core_flops $first $last]]
}
lappend members_of [spares_last $apb_chain]

set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# chain flops scan_in scan_out; every flop inverts, so the chain inverts when its length is odd"
foreach index $chain_ports members $members_of {
  set in_name "${scan_in_port}\[$index\]"
  set out_name "${scan_out_port}\[$index\]"
  set in_port [$block findBTerm $in_name]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $in_port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # A chain that ends on a spare flop gets a buffer before its port, since
  # repair leaves a kept cell's net alone.
  if {[spare_is [lindex $members end]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$index"]
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_buffer${index}_out"]
    [$buffer findITerm Y] connect $previous
  }

  # The RTL ties each of these outputs low; the tie cell goes once the
  # chain's last flop drives the port.
  set out_port [$block findBTerm $out_name]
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
  puts $chain_file "$index [llength $members] $in_name $out_name"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
puts "scan stitch: [llength $core_flops] clk flops in $core_chains chains, [llength $apb_chain] pclk flops in one"
