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
# Every switching port meets a buffer of its own beside its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# CLOCK TREE
# The clock pin sits at the north edge's centre, so the trunk runs down
# the middle column to the spine and along it to the partitions' clock
# pins. Their timing views give each partition's insertion delay, which
# the tree takes as the sink's own latency, so the top's registers are
# clocked with the partitions' registers rather than with their pins.
set_wire_rc -clock -layer M5
set clock_buffers [list BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -no_inverters -max_skew 25 -max_slew 50
global_connect
detailed_placement
source [file join [file dirname [info script]] top_scan_order.tcl]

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
