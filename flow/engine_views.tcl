source [file join [file dirname [info script]] engine_corners.tcl]
set out $::env(OUT)
set views $out/views
file mkdir $views

read_db $out/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIMING VIEW
# One corner in this session: with several loaded, the fast view takes
# the slow clock-to-output and hides hold at the top. The constraints carry
# no driving cell, which would be counted into every arc of the view.
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name nias_engine_$corner -cell_name nias_engine $views/nias_engine_$corner.lib

if {[info exists ::env(ABSTRACT)]} {
  # ABSTRACT
  # The reserved M6 bands and the pin strip are routing blockages in the
  # database; they come out of the abstract, so that the top level's buses
  # can use the bands and its wires reach the pins.
  set strip_top [expr {round($pin_strip_depth * $dbu)}]
  set band_boxes {}
  set strip_blockages 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq $band_layer} {
      lappend band_boxes [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    } elseif {$layer in $pin_access_layers && [$box yMin] == 0 && [$box yMax] == $strip_top} {
      incr strip_blockages
      odb::dbObstruction_destroy $obstruction
    }
  }
  puts "[llength $band_boxes] $band_layer bands and $strip_blockages strip blockages opened"
  set channel [open $views/nias_engine_bands.txt w]
  foreach band [lsort -integer -index 0 $band_boxes] {
    puts $channel [format "%.4f %.4f" {*}[lmap value $band {expr {double($value) / $dbu}}]]
  }
  close $channel

  write_abstract_lef $views/nias_engine_merged.lef

  # An abstract without merged shapes tells which obstructions cover only
  # pins' own wires; those are taken out of the merged one after this session.
  write_abstract_lef -bloat_factor 0 $views/nias_engine_exact.lef

  # Every M6 shape of the abstract must lie outside the bands.
  set channel [open $views/nias_engine_merged.lef]
  set layer ""
  set inside_bands 0
  set m6_shapes 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*(PIN|OBS|END)\y} $line]} {
      set layer ""
    } elseif {$layer eq $band_layer && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      incr m6_shapes
      set low [expr {round(min($y1, $y2) * $dbu)}]
      set high [expr {round(max($y1, $y2) * $dbu)}]
      foreach band $band_boxes {
        lassign $band band_low band_high
        if {$low < $band_high && $high > $band_low} {
          incr inside_bands
        }
      }
    }
  }
  close $channel
  puts "abstract: $m6_shapes $band_layer shapes, $inside_bands inside a band"
  if {$inside_bands > 0} {
    error "the abstract covers a reserved $band_layer band"
  }
}
