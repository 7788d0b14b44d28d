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
set north_west [port_names $north_west_pins]
set north_east [port_names $north_east_pins]
foreach bus $north_split_pins {
  set bits [lsort -dictionary [port_names [list "$bus\[*\]"]]]
  set half [expr {([llength $bits] + 1) / 2}]
  lappend north_west {*}[lrange $bits 0 [expr {$half - 1}]]
  lappend north_east {*}[lrange $bits $half end]
}
set grouped [concat $west $east $north_west $north_east]
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_name $port]] < 0} {
    error "port [get_name $port] has no pin group"
  }
}

# The north groups sit over the channel nearest the die's centre on each
# side; a die of two columns has one channel, which both share.
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set channel_centres {}
for {set column 1} {$column < $columns} {incr column} {
  lappend channel_centres [expr {([lindex $column_x [expr {$column - 1}]] + $partition_width + [lindex $column_x $column]) / 2}]
}
set west_channel [lindex [lsort -real [lmap x $channel_centres {expr {$x <= $die_width / 2 ? $x : [continue]}}]] end]
set east_channel [lindex [lsort -real [lmap x $channel_centres {expr {$x > $die_width / 2 ? $x : [continue]}}]] 0]
if {$west_channel eq ""} {
  set west_channel $east_channel
}
if {$east_channel eq ""} {
  set east_channel $west_channel
}
lassign [pin_stretch [llength $west] $spine_centre $side_pin_layers] west_low west_high
lassign [pin_stretch [llength $east] $spine_centre $side_pin_layers] east_low east_high
lassign [pin_stretch [llength $north_west] $west_channel $north_pin_layers] north_west_low north_west_high
lassign [pin_stretch [llength $north_east] $east_channel $north_pin_layers] north_east_low north_east_high
puts [format "pins: west %d over %.1f-%.1f, east %d over %.1f-%.1f, north %d over %.1f-%.1f and %d over %.1f-%.1f um" \
  [llength $west] $west_low $west_high [llength $east] $east_low $east_high \
  [llength $north_west] $north_west_low $north_west_high [llength $north_east] $north_east_low $north_east_high]

# The clock enters on M5 at the middle of the west channel, above the
# trunk down to the spine.
set clock_port clk
set north_west [lsearch -all -inline -exact -not $north_west $clock_port]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name $clock_port -layer M5 -location [list $west_channel $die_top] -force_to_die_boundary

set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $west_low $west_high]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $east_low $east_high]
set_io_pin_constraint -pin_names $north_west -region [format "top:%.3f-%.3f" $north_west_low $north_west_high]
set_io_pin_constraint -pin_names $north_east -region [format "top:%.3f-%.3f" $north_east_low $north_east_high]
place_pins -hor_layers $side_pin_layers -ver_layers $north_pin_layers \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks -exclude bottom:*
