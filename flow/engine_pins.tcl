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
  -exclude left:* -exclude right:* -exclude top:* -corner_avoidance 2 \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks

# TECHNOLOGY VALUES OF THE STRIP
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer $pin_layer_vertical]
set pin_width [$pin_layer getWidth]
set found [list [expr {double([$pin_layer getArea]) / $pin_width / $dbu}] \
  [expr {double([$pin_layer getSpacing [expr {2 * $pin_width}] 0]) / $dbu}] \
  [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]]
foreach value $found limit [list $pin_length $wide_spacing $track_pitch_m4] name {{pin length} {wide spacing} {M4 pitch}} {
  if {$value > $limit + 0.0005} {
    error "$name of the technology is $value um, the pin strip assumes $limit um"
  }
}

# PIN ACCESS STRIP
# M4 is blocked along the whole edge. M5 is blocked only where no pin lies
# within the wide spacing, because a blockage counts as a wide shape. Between
# two neighbouring pins an M5 wire could only end in the strip.
set depth [expr {round($pin_strip_depth * $dbu)}]
set die_right [$die xMax]
odb::dbObstruction_create $block [$tech findLayer M4] 0 0 $die_right $depth
set keep [expr {round($wide_spacing * $dbu) + $pin_width / 2}]
set pin_centres {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer_vertical && [$box yMin] == 0} {
        lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set open_from 0
set strip_blockages 1
foreach centre [concat [lsort -integer $pin_centres] [expr {$die_right + $keep}]] {
  set open_to [expr {$centre - $keep}]
  if {$open_to - $open_from >= $pin_width} {
    odb::dbObstruction_create $block $pin_layer $open_from 0 $open_to $depth
    incr strip_blockages
  }
  set open_from [expr {max($open_from, $centre + $keep)}]
}
puts [format "pin strip %.3f um deep: %d pins on %s, %d blockages" $pin_strip_depth [llength $pin_centres] \
  $pin_layer_vertical $strip_blockages]
