# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# BUMPS
# Bumps stand on a square grid centred on the die, VDD and VSS in a
# checkerboard. Under each column and row of bumps runs a VDD and VSS
# strap pair, each strap under its own net's bumps; a second pair runs
# halfway between, so M8 and M9 repeat at half the bump pitch.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set pair_half [expr {$bump_pad / 4}]
set strap_pitch [expr {$bump_pitch / 2}]
set bump_x0 [expr {fmod($die_width / 2, $bump_pitch)}]
set bump_y0 [expr {fmod($die_height / 2, $bump_pitch)}]

# Strap offsets count from the core's edge to the first strap's centre line.
proc first_pair {origin low width} {
  global strap_pitch pair_half
  set centre $origin
  while {$centre - $pair_half - $width / 2 < $low} {
    set centre [expr {$centre + $strap_pitch}]
  }
  expr {$centre - $pair_half - $low}
}
set m9_offset [first_pair $bump_x0 $core_left $m9_strap_width]
set m8_offset [first_pair $bump_y0 $core_bottom $m8_strap_width]
set m9_spacing [expr {2 * $pair_half - $m9_strap_width}]
set m8_spacing [expr {2 * $pair_half - $m8_strap_width}]

set bump_file [open $out/bumps.txt w]
puts $bump_file "# net layer x y (um): feed point on the strap under each bump"
set bumps 0
set sources {VDD {} VSS {}}
for {set column 0} {$bump_x0 + $column * $bump_pitch <= $die_width - $bump_pad / 2} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  if {$x < $bump_pad / 2} {
    continue
  }
  for {set row 0} {$bump_y0 + $row * $bump_pitch <= $die_height - $bump_pad / 2} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {$y < $bump_pad / 2} {
      continue
    }
    if {($column + $row) % 2 == 0} {
      set feed [list VDD [expr {$x - $pair_half}] $y]
    } else {
      set feed [list VSS [expr {$x + $pair_half}] $y]
    }
    lassign $feed net feed_x feed_y
    puts $bump_file [format "%s M9 %.3f %.3f" $net $feed_x $feed_y]
    dict lappend sources $net [format {["M9", %.3f, %.3f]} $feed_x $feed_y]
    incr bumps
  }
}
close $bump_file

# The same points as sign-off's power sources
set source_file [open $out/bumps.toml w]
foreach net {VDD VSS} {
  puts $source_file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $source_file
puts "$bumps bumps at a $bump_pitch um pitch"

# CHANNELS AND DIE
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins

# M7 pairs at a fixed pitch over each column of partitions, and one pair in
# the middle of each channel between columns and at the die's side edges,
# so that every stretch of row reaches both nets.
set m7_pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set core_right [expr {double([$core xMax]) / $dbu}]
set channel_edges [list $core_left]
foreach x $column_x {
  set first [expr {$x + $m7_strap_pitch / 4 - $core_left}]
  set count [expr {int(($partition_width - $m7_strap_pitch / 2 - $m7_pair_width) / $m7_strap_pitch) + 1}]
  add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset [format %.3f $first] -number_of_straps $count
  lappend channel_edges $x [expr {$x + $partition_width}]
}
lappend channel_edges $core_right
foreach {low high} $channel_edges {
  set first [expr {($low + $high - $m7_pair_width + $m7_strap_width) / 2 - $core_left}]
  add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset [format %.3f $first] -number_of_straps 1
}
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_spacing \
  -pitch $strap_pitch -offset [format %.3f $m8_offset]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_spacing \
  -pitch $strap_pitch -offset [format %.3f $m9_offset]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITIONS
# The M7 straps land on each partition's M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition_master] -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen
