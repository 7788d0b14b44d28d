# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Each group gets a stretch of its edge long enough for its pins at two
# tracks of the coarser layer, on two layers, with a fifth to spare.
proc pin_stretch {count centre layers} {
  global pin_spacing_tracks dbu
  set pitch 0.0
  foreach layer $layers {
    set layer_object [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {max($pitch, double([$layer_object getPitch]) / $dbu)}]
  }
  set half [expr {0.6 * $count * $pin_spacing_tracks * $pitch / [llength $layers]}]
  list [expr {$centre - $half}] [expr {$centre + $half}]
}

set west [port_names $west_pins]
set east [port_names $east_pins]
set north [port_names $north_pins]
set grouped [concat $west $east $north]
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_name $port]] < 0} {
    error "port [get_name $port] has no pin group"
  }
}

# The north group sits over the middle channel, or over the middle
# partition where the column count is odd.
set spine_centre [expr {($spine_low + $spine_high) / 2}]
if {$columns % 2 == 0} {
  set middle_column [expr {$columns / 2}]
  set north_centre [expr {([lindex $column_x [expr {$middle_column - 1}]] + $partition_width + [lindex $column_x $middle_column]) / 2}]
} else {
  set north_centre [expr {[lindex $column_x [expr {$columns / 2}]] + $partition_width / 2}]
}
lassign [pin_stretch [llength $west] $spine_centre $side_pin_layers] west_low west_high
lassign [pin_stretch [llength $east] $spine_centre $side_pin_layers] east_low east_high
lassign [pin_stretch [llength $north] $north_centre $north_pin_layers] north_low north_high
puts [format "pins: west %d over %.1f-%.1f, east %d over %.1f-%.1f, north %d over %.1f-%.1f um" \
  [llength $west] $west_low $west_high [llength $east] $east_low $east_high \
  [llength $north] $north_low $north_high]

# The clock enters at the centre of the north edge, on M5, where the trunk
# down the middle column to the spine begins.
set clock_port clk
set north [lsearch -all -inline -exact -not $north $clock_port]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name $clock_port -layer M5 -location [list [expr {$die_width / 2}] $die_top] \
  -force_to_die_boundary

set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $west_low $west_high]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $east_low $east_high]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $north_low $north_high]
place_pins -hor_layers $side_pin_layers -ver_layers $north_pin_layers \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks -exclude bottom:*
