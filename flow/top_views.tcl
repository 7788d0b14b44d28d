source [file join [file dirname [info script]] top_corners.tcl]
set out $::env(OUT)
set corner [lindex $corners 0]
file mkdir $out

read_db $::env(ROUTED)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
# One corner in this session, from constraints without the ports' driving
# cell, as for the partition's views.
write_timing_model -library_name nias_prc_$corner -cell_name nias_prc $out/nias_prc_$corner.lib

# BUDGETS FOR THE MODEL
# The port budgets count from the clock pin of a register near the mean
# arrival. The model has no such pin, so each budget is rewritten against
# the clock port with that pin's arrival at this corner: added to an input
# delay (late for setup, early for hold) and taken from an output delay
# (early for setup, late for hold). The model's arcs hold the clock tree,
# and a propagated clock at its pin adds no latency of its own.
write_sdc -no_timestamp $out/budgets_$corner.resolved.sdc
set source [open $out/budgets_$corner.resolved.sdc]
set target [open $out/nias_prc_budgets_$corner.sdc w]
set rewritten 0
set spread 0.0
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
      -> direction value before pin after]} {
    set setup [string match "* -max *" " $before $after "]
    set late [expr {$direction eq "input" ? $setup : !$setup}]
    set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    set spread [expr {max($spread, [get_property [get_pins $pin] arrival_max_rise] - [get_property [get_pins $pin] arrival_min_rise])}]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    puts $target [format "set_%s_delay %.4f %s %s" $direction [expr {$value + $sign * $arrival}] $before $after]
    incr rewritten
  } else {
    puts $target $line
  }
}
close $source
close $target
puts "budgets for the model: $rewritten port delays rewritten against the clock ports"

# The flat timing credits a port path with the clock path that its register
# shares with the reference register, which the model can't; the credit is
# at most the reference register's spread between late and early arrival.
set channel [open $out/budgets_$corner.spread w]
puts $channel [format %.1f $spread]
close $channel

if {![info exists ::env(ABSTRACT)]} {
  exit
}

# ABSTRACT
# Pins, obstructions over every layer that the layout uses, and the supply
# straps on M8 and M9 as the VDD and VSS pins that the chip's grid and
# bumps land on. The straps join the supply pins in this session alone, and
# the writer's obstructions on those two layers go, since the layers carry
# supply and nothing else.
set supply_pin_layers {M8 M9}
set strap_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr strap_pins
    }
  }
}
puts "abstract: $strap_pins M8 straps added to the supply pins"

write_abstract_lef $out/nias_prc.full.lef
set channel [open $out/nias_prc.full.lef]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $out/nias_prc.lef w]
set in_obstructions 0
set skipping 0
set removed 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
    set in_obstructions 0
    set skipping 0
  } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
    set skipping [expr {[lindex $words 1] in $supply_pin_layers}]
  }
  if {$skipping} {
    incr removed
    continue
  }
  puts $channel $line
}
close $channel
file delete $out/nias_prc.full.lef
if {$removed == 0} {
  error "the abstract has no obstruction on $supply_pin_layers to open"
}
puts "abstract: obstructions on $supply_pin_layers opened"
