source [file join [file dirname [info script]] top_read.tcl]
set out $::env(OUT)

read_db $out/2_floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
repair_for_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
spare_keep $block 1
write_db $out/3_1_global.odb

# REPAIR
# Scan enable, the reset and the long spine nets get their buffers here.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
spare_fix $block

# TIMING REPAIR
# Most top paths are wires along the spine and the channels, which the
# placer's own sizing leaves far short; they get their repeaters here
# rather than after the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
