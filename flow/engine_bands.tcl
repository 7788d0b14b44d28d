# M6 BANDS
# Tracks 0 to 27 of every 84, counted from the die's first M6 track, are
# routing blockages; the top level's buses use them across the partition.
set die_top [[$block getDieArea] yMax]
set die_right [[$block getDieArea] xMax]
set bands 0
for {set start 0} {$first_track + $start * $track_pitch < $die_top} {incr start $band_period_tracks} {
  set low [expr {max(0, $first_track + $start * $track_pitch - $track_pitch / 2)}]
  set high [expr {min($die_top, $first_track + ($start + $band_reserved_tracks - 1) * $track_pitch + $track_pitch / 2)}]
  odb::dbObstruction_create $block $band_layer_object 0 $low $die_right $high
  incr bands
}
puts "$bands reserved $band_layer bands"
