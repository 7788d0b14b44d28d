source [file join [file dirname [info script]] top_corners.tcl]
set out $::env(OUT)

read_db $::env(ROUTED)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set block [ord::get_db_block]

# FILL
# Plain fillers only: decap cells placed after routing can break spacing
# to the wires above them.
filler_placement [list FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*]
global_connect

# FINAL CHECKS
check_placement -verbose
detailed_route -check_only -output_drc $out/6_final_drc.rpt
set channel [open $out/6_final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "router violations: $router_violations"
puts "wiring faults: [wiring_faults]"
puts "antenna violations: [check_antennas]"
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out fill and tap cells.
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
write_sdc $out/6_final.sdc

# Extraction refuses a layout with shorts; the outputs above stand, and
# the reports then read estimated wires.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "no extraction: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $out/6_final.spef
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# REPORTS
report_clock_skew
report_clock_skew -hold
report_clock_latency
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
