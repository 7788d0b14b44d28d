source [file join [file dirname [info script]] engine_read.tcl]
set out $::env(OUT)

read_db $out/2_floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] engine_scan_stitch.tcl]
spare_keep $block 1
write_db $out/3_1_global.odb

# REPAIR
# Scan enable and the other high-fanout nets get their buffer trees here.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
spare_fix $block
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max

# Buffers from repair need their supply pins joined to the grid.
global_connect

# FLOW CHECKS
# The run stops on a gap in the constraints, an unconnected supply shape or
# an illegal placement; check_placement above covers the macros too.
check_setup -verbose > $out/3_place_constraints.txt
if {[file size $out/3_place_constraints.txt] > 0} {
  error "constraint gaps, see $out/3_place_constraints.txt"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
