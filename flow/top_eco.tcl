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
