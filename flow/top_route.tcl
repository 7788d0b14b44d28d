source [file join [file dirname [info script]] top_corners.tcl]
set out $::env(OUT)

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
repair_for_limits_only
set_wire_rc -clock -layer M5
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Signals stay on M2 to M7; M8 and M9 carry the grid alone. Over a
# partition the abstract closes M1 to M5 and M6 outside its bands, so a
# bus crosses it on an open M6 band or on M7. A quarter of M2 and M3 stays
# for the cells' pins and a tenth or less of the upper layers; with a
# quarter on every layer the spine overflowed by over 1,400 tracks.
# LONG NETS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $long_net_span * $dbu} {
    lappend long_nets $net
  }
}
puts "[llength $long_nets] nets longer than $long_net_span um on $long_net_layers"
route_nets_on_layers $long_net_layers [get_nets [lmap net $long_nets {$net getName}]]

set route_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.10 M6 0.05 M7 0.05}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/5_1_congestion.rpt -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin 5 -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $out/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $out/5_1_grt.odb
if {[info exists ::env(GLOBAL_ONLY)]} {
  exit
}

# DETAILED ROUTE
detailed_route -output_drc $out/5_2_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
routed_timing_repair -hold_margin 5 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $out/5_2_route_drc.rpt]
global_connect

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/5_route.odb
