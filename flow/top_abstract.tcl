source [file join [file dirname [info script]] top_read.tcl]
set out $::env(OUT)
file mkdir $out

read_db $::env(PARTITION_DB)
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK TREE
# The placed partition has no tree yet, so its clock pin would carry every
# register's load and no insertion delay. A tree built in this session
# alone gives the view both; the database is not written back.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -no_inverters -max_skew 25 -max_slew 50
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# TIMING VIEW
# Placed cells with estimated wires and a built tree: an early view. Each
# corner is written in a session of its own, from constraints without the
# ports' driving cell, which the view would count into every arc.
set corner $::env(CORNER)
estimate_parasitics -placement
write_timing_model -library_name ${partition_master}_$corner -cell_name $partition_master \
  $out/${partition_master}_$corner.lib
if {![info exists ::env(ABSTRACT)]} {
  exit
}

# RESERVED BANDS
# The partition keeps its router out of the bands with routing blockages;
# they are taken from the database and left open in the abstract.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $band_layer} {
    continue
  }
  lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  odb::dbObstruction_destroy $obstruction
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] == 0} {
  error "no $band_layer band found in the partition"
}
set closed {}
set low 0.0
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend closed [list $low $band_low]
  }
  set low [expr {max($low, $band_high)}]
}
if {$low < $die_height} {
  lappend closed [list $low $die_height]
}

# ABSTRACT
# Each layer in use is closed over the die; the band layer is then
# rewritten as the stretches between the bands.
write_abstract_lef -bloat_occupied_layers $out/$partition_master.full.lef
set channel [open $out/$partition_master.full.lef]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $out/$partition_master.lef w]
set in_obstructions 0
set in_band_layer 0
set layers_seen {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
    set in_obstructions 0
    set in_band_layer 0
  } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
    lappend layers_seen [lindex $words 1]
    set in_band_layer [expr {[lindex $words 1] eq $band_layer}]
    if {$in_band_layer} {
      puts $channel $line
      foreach stretch $closed {
        puts $channel [format "     RECT  0 %.3f %.3f %.3f ;" [lindex $stretch 0] $die_width [lindex $stretch 1]]
      }
      continue
    }
  } elseif {$in_band_layer && [lindex $words 0] eq "RECT"} {
    continue
  }
  puts $channel $line
}
close $channel
foreach layer $partition_closed_layers {
  if {[lsearch -exact $layers_seen $layer] < 0} {
    puts "Warning: $layer is not closed in the abstract"
  }
}
file delete $out/$partition_master.full.lef
puts [format "abstract %.3f x %.3f um, %d open %s bands" $die_width $die_height [llength $bands] $band_layer]
