source [file join [file dirname [info script]] engine_read.tcl]
set out $::env(OUT)

read_verilog $::env(NETLIST)
link_design nias_engine
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA AFTER SCAN
# The core is sized for the cells as they stand once every flop is a scan
# flop, so the swap after the floorplan does not raise utilization.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [master_area $scan_master]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap_area [master_area [[ord::get_db] findMaster $tap_master]]

# CORE SIZE
# The macro row needs six macros and three channels; the taps are counted
# as one per two tap distances in each row, plus the two end caps.
set macro_view [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_view getWidth]) / $dbu}]
set macro_height [expr {double([$macro_view getHeight]) / $dbu}]
set macro_row_width [expr {6 * $macro_width + 3 * $macro_channel}]
set grid $floorplan_grid
lassign $frozen_core core_width core_height
if {$core_width < $macro_row_width + 2 * $macro_channel} {
  error [format "the macro row needs %.3f um, the frozen core is %.3f um wide" \
    [expr {$macro_row_width + 2 * $macro_channel}] $core_width]
}
set rows [expr {$core_height / $row_height}]
set taps [expr {$rows * ($core_width / (2.0 * $tap_distance) + 2)}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, about %d taps; core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area [expr {round($taps)}] $core_width $core_height [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "%.1f%% utilization in the frozen core, outside %.0f%% +- %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# FLOORPLAN
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] engine_macros.tcl]
source [file join [file dirname [info script]] engine_pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source [file join [file dirname [info script]] engine_grid.tcl]
source [file join [file dirname [info script]] engine_bands.tcl]
source [file join [file dirname [info script]] engine_scan_swap.tcl]

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
