# PINS
# Every signal pin is on the south edge. The clock pin is fixed at the
# middle; the rest are spread within their end of the edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set die [$block getDieArea]
set die_width_um [expr {double([$die xMax]) / $dbu}]
set middle [expr {$grid * round($die_width_um / 2 / $grid)}]
foreach name [port_names $clock_pins] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary
}

set west_end [expr {$pin_group_share * $die_width_um}]
set east_start [expr {(1 - $pin_group_share) * $die_width_um}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region bottom:0-$west_end
set_io_pin_constraint -pin_names [port_names $east_pins] -region bottom:$east_start-$die_width_um
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude top:* -corner_avoidance 2
