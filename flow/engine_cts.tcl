source [file join [file dirname [info script]] engine_corners.tcl]
set out $::env(OUT)

read_db $out/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PORT BUFFERS
# Every input port drives a buffer of its own, so that no port meets logic
# directly; clock and constant inputs are left out.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before
# the registers around them; their clock pins leave the net here and join
# the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clock_pins] macro clock pins taken off the tree"

# CLOCK TREE
# Tree wires are estimated on M5, where the router puts the trunks; the
# platform's clock wire value has about three times M5's resistance and
# gives a deeper, later tree.
set_wire_rc -clock -layer M5
set clock_buffers [list BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L]
source [file join [file dirname [info script]] spare_rules.tcl]
spare_keep $block 0
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -no_inverters -max_skew 25 -max_slew 50
spare_keep $block 1

# Each macro gets a strong buffer of its own beside its clock pin. One
# buffer with a single light load is faster than a level of the register
# tree, so it is fed from two levels above the nearest leaf buffer, and the
# macro is clocked with the registers around it. Only nets reached from the
# macro's own clock net through tree buffers count, never a gated branch.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc buffered_nets {root} {
  set found [list $root]
  for {set next 0} {$next < [llength $found]} {incr next} {
    foreach iterm [[lindex $found $next] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
          lappend found $output
        }
      }
    }
  }
  return $found
}
proc leaf_buffers {root} {
  set found {}
  foreach net [buffered_nets $root] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend found $driver
    }
  }
  return $found
}
proc input_net {buffer} {
  [$buffer findITerm A] getNet
}

set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name of [[$iterm getInst] getName] is gone after the tree"
  }
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach buffer [leaf_buffers $root] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer under $root_name for [[$iterm getInst] getName]"
  }
  set parent [input_net $best]
  foreach iterm_above [$parent getITerms] {
    set driver [$iterm_above getInst]
    if {[$iterm_above isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set parent [input_net $driver]
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clock: buffer %s on %s beside leaf buffer %s" \
    [[$iterm getInst] getName] [$buffer getName] [$parent getName] [$best getName]]
  incr index
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are
# read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
repair_design

# Hold keeps 10 ps in hand, which flat timing at the top takes from paths
# inside the partition; the macro inputs' own hold is in their Liberty.
# Setup is repaired to 0 ps here: the ECO repairs it to 50 ps on extracted
# wires with few cells, and a margin here took the tree's repair past
# +50 ps for 0.4% more area on the first build with spares.
repair_timing -setup_margin 0 -hold_margin 10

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
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name == clk"] {
  puts "macro clock pin [get_full_name $pin]"
  report_arrival -scene [lindex $corners 0] $pin
}
report_checks -path_delay max -from [lindex [get_cells -filter "ref_name == $macro_master"] 0] -format full_clock_expanded -fields {capacitance slew fanout}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
