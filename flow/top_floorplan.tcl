source [file join [file dirname [info script]] top_read.tcl]
set out $::env(OUT)

read_verilog $::env(NETLIST)
link_design nias_prc
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-9)}
}
proc snap_down {value grid} {
  expr {$grid * floor($value / $grid + 1e-9)}
}

# PARTITIONS
# Every instance of the partition master, in index order. Engines 2c and
# 2c+1 share column c, west to east, the even index in the north row and
# the odd one in the south row.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {
  regexp {\[(\d+)} [$a getName] -> index_a
  regexp {\[(\d+)} [$b getName] -> index_b
  expr {$index_a - $index_b}
}}} $partitions]
set partition_count [llength $partitions]
if {$partition_count == 0} {
  error "no instance of $partition_master in the netlist"
}
set columns [expr {($partition_count + 1) / 2}]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
puts [format "%d partitions of %.3f x %.3f um in %d columns" \
  $partition_count $partition_width $partition_height $columns]

# DIE
# Columns are spaced by the channel limit, rounded down to the origin grid,
# so that no gap is wider than the limit.
set column_x [list [snap_up $die_margin $partition_grid_x]]
for {set column 1} {$column < $columns} {incr column} {
  set previous [lindex $column_x end]
  lappend column_x [snap_down [expr {$previous + $partition_width + $channel_width}] $partition_grid_x]
}

# A mirrored copy puts its M6 track k at origin + height - offset - k pitch,
# which lies on a top track when the origin is 2 offset - height modulo the
# pitch. The north row's origin sits on a whole pitch.
set mirrored_phase [expr {fmod(fmod(2 * $m6_offset - $partition_height, $m6_pitch) + $m6_pitch, $m6_pitch)}]
set south_y [expr {[snap_up [expr {$die_margin - $mirrored_phase}] $m6_pitch] + $mirrored_phase}]
set north_y [snap_down [expr {$south_y + $partition_height + $channel_width}] $m6_pitch]
set spine_low [expr {$south_y + $partition_height}]
set spine_high $north_y
set die_width [snap_up [expr {[lindex $column_x end] + $partition_width + $die_margin}] $partition_grid_x]
set die_height [snap_up [expr {$north_y + $partition_height + $die_margin}] $row_height]
puts [format "die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_low $spine_high]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] top_partitions.tcl]
source [file join [file dirname [info script]] top_pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y

source [file join [file dirname [info script]] top_grid.tcl]
source [file join [file dirname [info script]] top_scan_swap.tcl]

report_design_area
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
