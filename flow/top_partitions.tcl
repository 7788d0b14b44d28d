# PARTITION PLACEMENT
# Engines 2c and 2c+1 share column c, because the RTL taps the beat bus,
# the reset stages and the merge chain for them at that column's spine
# registers. The north row stands as drawn with its pin edge facing south;
# the south row is mirrored about the x axis so that its pin edge faces north.
set index 0
foreach inst $partitions {
  set column [expr {$index / 2}]
  if {$index % 2 == 0} {
    set location [list [lindex $column_x $column] $north_y]
    set orientation R0
  } else {
    set location [list [lindex $column_x $column] $south_y]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  incr index
}
