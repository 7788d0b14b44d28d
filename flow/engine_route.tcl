source [file join [file dirname [info script]] engine_corners.tcl]
set out $::env(OUT)

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The reserved M6 bands are routing obstructions in the database, so the
# router sees their lost capacity without an adjustment of its own. A route
# with overflow goes on, and the detailed router's count judges it.
set_global_routing_layer_adjustment $signal_layers 0.25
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

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds
# nothing to repair; it runs to show that.
puts "antenna violations on global routes: [check_antennas]"

# DETAILED ROUTE
detailed_route -output_drc $out/5_2_route_drc.rpt -verbose 1
puts "antenna violations on detailed routes: [check_antennas]"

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
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/5_route.odb
