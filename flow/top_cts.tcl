source [file join [file dirname [info script]] top_corners.tcl]
set out $::env(OUT)

read_db $out/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
repair_for_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PORT BUFFERS
# Every switching port meets a buffer of its own beside its pin. A chain
# may end on a spare flop, which must be free here to get its port buffer.
source [file join [file dirname [info script]] spare_rules.tcl]
spare_keep $block 0
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
spare_keep $block 1

# CLOCK GATE COPIES
# The registers behind one descriptor queue slot's gate lie spread over the
# spine, both channels and the margins, and routing stretched the long upper
# wires of such a gated branch: in run t16 four slot branches arrived 8 to
# 31 ps late at FF and took most internal hold cells. A gate whose registers
# spread that far gets a copy for each region that they fill, placed among
# them, and the tree balances each short branch with the rest, so the mean
# arrival stays where it is. Regions are cut by the partitions' edges and
# then into pieces of at most region_length; one with few registers joins
# the nearest.
set gate_spread [expr {200.0 * $dbu}]
set region_length [expr {60.0 * $dbu}]
set region_registers 12

proc region_cuts {edges length} {
  set cuts [list [lindex $edges 0]]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set pieces [expr {max(1, int(ceil(double($high - $low) / $length)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend cuts [expr {$low + ($high - $low) * $piece / $pieces}]
    }
  }
  return $cuts
}

proc region_index {cuts value} {
  set index 0
  foreach cut $cuts {
    if {$value >= $cut} {
      incr index
    }
  }
  return $index
}

proc region_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set die [$block getDieArea]
set x_edges [list [$die xMin] [$die xMax]]
set y_edges [list [$die yMin] [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend x_edges [$box xMin] [$box xMax]
    lappend y_edges [$box yMin] [$box yMax]
  }
}
set x_cuts [region_cuts [lsort -integer -unique $x_edges] $region_length]
set y_cuts [region_cuts [lsort -integer -unique $y_edges] $region_length]

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [spare_is $gate]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= $gate_spread} {
    continue
  }

  # Registers by region, the fullest first
  set regions {}
  foreach iterm $sinks x $xs y $ys {
    dict lappend regions "[region_index $x_cuts $x],[region_index $y_cuts $y]" $iterm
  }
  set regions [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $regions]]
  set kept [list [lindex $regions 0]]
  set few {}
  foreach members [lrange $regions 1 end] {
    if {[llength $members] >= $region_registers} {
      lappend kept $members
    } else {
      lappend few $members
    }
  }
  foreach members $few {
    lassign [region_centre $members] x y
    set nearest 0
    set nearest_distance ""
    set position 0
    foreach group $kept {
      lassign [region_centre $group] group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $position
        set nearest_distance $distance
      }
      incr position
    }
    lset kept $nearest [concat [lindex $kept $nearest] $members]
  }

  # The gate keeps the fullest region, each other region gets a copy
  $gate setLocation {*}[region_centre [lindex $kept 0]]
  set copy 0
  foreach members [lrange $kept 1 end] {
    incr copy
    set name "[$gate getName]_region$copy"
    set twin [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_region$copy"]
    [$twin findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    $twin setLocation {*}[region_centre $members]
    $twin setPlacementStatus PLACED
    incr gate_copies
  }
  puts "clock gate [$gate getName]: [llength $sinks] registers, spread [expr {$spread / $dbu}] um, [llength $kept] regions"
}
puts "clock gate copies: $gate_copies"
detailed_placement

# The copies' enables reach across the die, so they get their buffers
# before the tree, which otherwise bends its skew towards setup paths that
# it sees unbuffered. Without this it put u_seg_core.s1_data about 10 ps
# behind the ingress slots that feed it (run t17c1).
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREE
# The clock pin sits on M5 at the north edge above the west channel, so
# the trunk runs down that channel to the spine and along it to the
# partitions' clock pins. Their timing views give each partition's insertion delay, which
# the tree takes as the sink's own latency, so the top's registers are
# clocked with the partitions' registers rather than with their pins.
set_wire_rc -clock -layer M5
set clock_buffers [list BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L]
spare_keep $block 0
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -no_inverters -max_skew 25 -max_slew 50
global_connect
detailed_placement
source [file join [file dirname [info script]] top_scan_order.tcl]
spare_keep $block 1

# Later repair may take a port buffer out and leave the port on logic, as it
# did to two descriptor inputs in run t17, so each port's own buffer is kept
# from here on. The scan order above still moves the scan outputs' buffers.
set kept_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept_port_buffers
    }
  }
}
puts "$kept_port_buffers port buffers kept"

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are
# read again before repair, at the slow and the fast corner together.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
repair_design
repair_timing -setup_margin 10 -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/4_cts.odb
write_def $out/4_cts.def

# REPORTS
report_cts
report_clock_skew
report_clock_skew -hold
report_clock_latency
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk"] {
  puts "partition clock pin [get_full_name $pin]"
  report_arrival -scene [lindex $corners 0] $pin
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max
report_design_area
