source [file join [file dirname [info script]] top_corners.tcl]
set out $::env(ECO_OUT)
file mkdir $out

read_db $::env(ROUTED)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fillers leave the rows for the repair and come back after it.
remove_fillers

# REPAIR ON EXTRACTED WIRES
# Each round routes its changed nets and is taken back if it loses.
# Setup is repaired to 60 ps, so that sign-off's slack at SS stays above
# 50 ps with room for the difference between this extraction and its own.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 60}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
routed_timing_repair -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $out/6_eco_route_drc.rpt]

# ROUTER VIOLATIONS
# A violation that routing leaves is a crowded spot whose pins the router
# cannot reach, as at two AOI221 cells in the spine of the first top build
# without the empty-margin spares, where three rounds of routing again only
# moved an M2 short between their nets. The cells within 1 um of it get a
# site of padding on each side and are legalized again, and every signal
# net of a cell that moved, or of the spot, is routed again; clock nets keep
# their wires. At most three rounds.
proc violation_cells {report} {
  global block dbu
  set channel [open $report]
  set text [read $channel]
  close $channel
  set margin [expr {round(1.0 * $dbu)}]
  set cells {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2] ||
          [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} {
        continue
      }
      if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

for {set round 1} {$round <= 3} {incr round} {
  detailed_route -check_only -output_drc $out/6_eco_check_drc.rpt
  set crowded [violation_cells $out/6_eco_check_drc.rpt]
  puts "router violations after the repair, round $round: [llength $crowded] cells near them"
  if {[llength $crowded] == 0} {
    break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set_placement_padding -instances [lmap inst $crowded {$inst getName}] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [lmap inst $crowded {$inst getName}] -left 0 -right 0
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $crowded $inst] < 0 && (![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
      }
    }
  }
  puts "round $round: [llength $rerouted] nets routed again"
  global_route -start_incremental
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/6_eco_reroute_drc.rpt -verbose 1
}

# PIN ACCESS WITHIN THE STRIP
# The router may land on a partition pin deeper than the pin strip, on the
# pin's own metal behind it, as on a leaf clock net of run t26 (0.555 um into
# a partition on M5). Such nets are routed again with M4 and M5 blocked inside
# every partition beyond its strip; the blockages go again after routing.
proc deep_pin_access_nets {strip layers} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_south [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $nets $net] >= 0} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$shape getTechLayer] getName]]
        }
        set on_strip_layer 0
        foreach name $shape_layers {
          if {$name in $layers} {
            set on_strip_layer 1
          }
        }
        if {!$on_strip_layer || [$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] ||
            [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
          continue
        }
        set depth [expr {$pins_south ? [$shape yMax] - [$box yMin] : [$box yMax] - [$shape yMin]}]
        if {$depth > $strip} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# The partition's strip depth, from its settings.
set partition_pin_strip_depth 0.240
set partition_pin_layers {M4 M5}
set strip [expr {round($partition_pin_strip_depth * $dbu)}]
set deep_nets [deep_pin_access_nets $strip $partition_pin_layers]
puts "nets into a partition beyond its pin strip: [llength $deep_nets] ([lmap net $deep_nets {$net getName}])"
if {[llength $deep_nets] > 0} {
  set tech [[ord::get_db] getTech]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set area [list [$box xMin] [expr {[$box yMin] + $strip}] [$box xMax] [$box yMax]]
    } else {
      set area [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $strip}]]
    }
    foreach name $partition_pin_layers {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] {*}$area]
    }
  }
  global_route -start_incremental
  foreach net $deep_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $out/6_eco_pin_access_drc.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "nets into a partition beyond its pin strip after routing them again: [llength [deep_pin_access_nets $strip $partition_pin_layers]]"
}

# FILL
filler_placement [list FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*]
global_connect

# CHECKS
check_placement -verbose
detailed_route -check_only -output_drc $out/6_final_drc.rpt
set channel [open $out/6_final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "router violations: $router_violations"
puts "wiring faults: [wiring_faults]"

# OUTPUTS
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/6_final.v

# REPORTS
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "no extraction: $message"
  estimate_parasitics -global_routing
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
