source [file join [file dirname [info script]] engine_corners.tcl]
set out $::env(OUT)

read_db $out/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# Sign-off's own extraction of the last layout is read where a run left
# one, so that the repair sees the paths that sign-off failed.
set spef_folder [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {$spef_folder ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef_folder/$corner.spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Setup is repaired to 50 ps, so that sign-off's slack at SS stays above
# 40 ps: re-placing one netlist moved it by 16 ps (runs b4 and b6). Hold
# repair also pads ends that meet hold by less than the tool's allowance
# for coupling, since sign-off reads hold about 5 ps tighter than this
# extraction. The routes of the touched nets are redone and every other
# wire stays.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 50}]
global_route -start_incremental
repair_design
repair_timing -setup_margin $eco_setup_margin -hold_margin 5 -few_cells
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/5_3_eco.odb
