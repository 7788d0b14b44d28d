# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# BUMPS
# Bumps stand on a square grid centred on the die, VDD and VSS in a
# checkerboard. M8 and M9 carry supply alone, so each is a mesh of the widest
# straps the layer allows, VDD and VSS in turn; every pad covers some straps
# of its own net.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set bump_x0 [expr {fmod($die_width / 2, $bump_pitch)}]
set bump_y0 [expr {fmod($die_height / 2, $bump_pitch)}]
set bumps {}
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
    lappend bumps [list [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}] $x $y]
  }
}

# A VDD strap and a VSS strap stand a quarter pitch either side of each bump
# column and row; offsets count from the core's edge to the first strap's
# centre line.
proc mesh_offset {origin low pitch width} {
  set centre [expr {$origin - $pitch / 4}]
  while {$centre - $width / 2 - $pitch >= $low} {
    set centre [expr {$centre - $pitch}]
  }
  while {$centre - $width / 2 < $low} {
    set centre [expr {$centre + $pitch}]
  }
  expr {$centre - $low}
}
set m9_offset [mesh_offset $bump_x0 $core_left $upper_strap_pitch $m9_strap_width]
set m8_offset [mesh_offset $bump_y0 $core_bottom $upper_strap_pitch $m8_strap_width]
set m9_spacing [expr {$upper_strap_pitch / 2 - $m9_strap_width}]
set m8_spacing [expr {$upper_strap_pitch / 2 - $m8_strap_width}]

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
  -pitch $upper_strap_pitch -offset [format %.3f $m8_offset]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_spacing \
  -pitch $upper_strap_pitch -offset [format %.3f $m9_offset]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITIONS
# The M7 straps land on each partition's M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition_master] -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen

# SPINE FEED ROWS
# pdngen stacks every rail up to each M7 strap above it, and near each strap
# pair those stacks take most M4 and M6 heights of the spine. In the spine
# only the rails of a few feed rows keep their stacks; an M3 strap under
# each M7 strap ties every rail to them. The other M4 and M6 heights then
# run clear along the whole spine.
set spine_bottom [expr {round(($spine_low + $partition_halo_y) * $dbu)}]
set spine_top [expr {round(($spine_high - $partition_halo_y) * $dbu)}]
set spine_rails {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"
          && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
        lappend spine_rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set spine_rails [lsort -integer -unique $spine_rails]
set rail_pairs [expr {[llength $spine_rails] / 2}]
set feed_heights {}
for {set row 0} {$row < $spine_feed_rows} {incr row} {
  set pair [expr {int(($row + 0.5) * $rail_pairs / $spine_feed_rows)}]
  lappend feed_heights {*}[lrange $spine_rails [expr {2 * $pair}] [expr {2 * $pair + 1}]]
}

# Every layer here takes rectangles only, so the vias from the rails to M3,
# and from M3 to M4 on the feed rows, are replaced by ones whose M3 pad
# lies within the M3 strap: five cuts on the stacks' cut pitch. A feed row
# carries the current of several rails, so its single cut from M5 to M6 becomes
# five as well, inside the stack's M5 and M6 fill.
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set m3_pitch [$m3 getPitch]
set tie_half [expr {$spine_tie_width / 2}]
proc spine_via {name layers} {
  global block tech dbu m6_m7_cut_pitch
  set via [odb::dbVia_create $block $name]
  foreach {layer half_x half_y} $layers {
    set shape [$tech findLayer $layer]
    set centres [expr {[$shape getType] eq "CUT" ? {-2 -1 0 1 2} : 0}]
    foreach centre $centres {
      set x [expr {$centre * $m6_m7_cut_pitch}]
      odb::dbBox_create $via $shape [expr {round(($x - $half_x) * $dbu)}] [expr {round(-$half_y * $dbu)}] \
        [expr {round(($x + $half_x) * $dbu)}] [expr {round($half_y * $dbu)}]
    }
  }
  return $via
}
set tie_vias [dict create \
  M2 [spine_via spine_via2 [list M2 0.170 0.009 V2 0.009 0.009 M3 $tie_half 0.014]] \
  M3 [spine_via spine_via3 [list M3 $tie_half 0.017 V3 0.009 0.012 M4 0.176 0.012]] \
  M5 [spine_via spine_via5 [list M5 0.168 0.027 V5 0.012 0.016 M6 0.168 0.027]]]

# Stacks above M3 go, and with them their M5 and M6 fill, except on the
# feed rows.
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set ties {}
  set low $spine_top
  set high $spine_bottom
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= $spine_bottom || $y >= $spine_top} {
        continue
      }
      set fed [expr {$y in $feed_heights}]
      if {[$box isVia]} {
        set bottom [[[$box getBlockVia] getBottomLayer] getName]
        if {$bottom eq "M2" || ($bottom in {M3 M5} && $fed)} {
          lappend ties $bottom [$box getViaXY]
          set low [expr {min($low, [$box yMin])}]
          set high [expr {max($high, [$box yMax])}]
          odb::dbSBox_destroy $box
        } elseif {$bottom in {M3 M4 M5 M6} && !$fed} {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif {[[$box getTechLayer] getName] in {M5 M6} && [$box getWireShapeType] eq "DRCFILL" && !$fed} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
          && [$box yMin] < $spine_bottom && [$box yMax] > $spine_top} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }

  # M3 straps stand on the layer's tracks.
  set swire [odb::dbSWire_create $net ROUTED]
  set reach [expr {round($tie_half * $dbu)}]
  foreach x $straps {
    set x [expr {$m3_pitch * round(double($x) / $m3_pitch)}]
    odb::dbSBox_create $swire $m3 [expr {$x - $reach}] $low [expr {$x + $reach}] $high STRIPE
  }
  foreach {bottom place} $ties {
    lassign $place x y
    set x [expr {$m3_pitch * round(double($x) / $m3_pitch)}]
    odb::dbSBox_create $swire [dict get $tie_vias $bottom] $x $y STRIPE
  }
  puts "$net_name: [llength $straps] M3 straps from y [expr {double($low) / $dbu}] to [expr {double($high) / $dbu}] um"
}
puts "spine feed rows at y [lmap y $feed_heights {format %.3f [expr {double($y) / $dbu}]}] um; $removed stack shapes removed"

# FEED POINTS
# A pad meets the straps of its net under it over the pad's whole height, so
# each such M9 strap is fed at points 2 um apart along the pad, not at one
# point. The same points are sign-off's power sources.
set m9_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend m9_straps $net_name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
set bump_file [open $out/bumps.txt w]
puts $bump_file "# net layer x y (um): feed points along the M9 straps under each bump's pad"
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net_name x y
  set fed 0
  foreach strap [dict get $m9_straps $net_name] {
    lassign $strap left right bottom top
    if {$left < $x - $bump_pad / 2 || $right > $x + $bump_pad / 2} {
      continue
    }
    for {set step [expr {1 - $bump_pad / 2}]} {$step < $bump_pad / 2} {set step [expr {$step + 2}]} {
      set feed_y [expr {$y + $step}]
      if {$feed_y < $bottom || $feed_y > $top} {
        continue
      }
      set feed_x [expr {($left + $right) / 2}]
      puts $bump_file [format "%s M9 %.3f %.3f" $net_name $feed_x $feed_y]
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $feed_x $feed_y]
      incr fed
    }
  }
  if {$fed == 0} {
    error "the $net_name bump at ($x, $y) covers no M9 strap of its net"
  }
}
close $bump_file
set source_file [open $out/bumps.toml w]
foreach net_name {VDD VSS} {
  puts $source_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $source_file
puts "[llength $bumps] bumps at a $bump_pitch um pitch, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
