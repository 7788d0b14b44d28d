source $::env(CORNERS_SCRIPT)
set report $::env(REPORT)

read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# WIRE DELAY AT SS
# A spare flop's output (SDFHx1) adds about 6.9 ps for each fF at SS, the
# slope of its Liberty delay table between 2.88 and 11.52 fF at 20 ps of
# input slew; the same slope stands for the D net's driver. The wire is
# taken on M4, the middle routing layer, with the platform's values.
set drive_ps_per_ff 6.9
set wire_kohm_per_um 0.0203
set wire_ff_per_um 0.189
proc wire_delay {length} {
  expr {$::drive_ps_per_ff * $::wire_ff_per_um * $length + 0.5 * $::wire_kohm_per_um * $::wire_ff_per_um * $length * $length}
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc distance_um {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

# REGISTER AND ITS LOADS
set register [$block findInst $::env(REGISTER)]
if {$register eq "NULL"} {
  error "no register $::env(REGISTER)"
}
set d_net [[$register findITerm D] getNet]
set driver ""
foreach iterm [$d_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver eq ""} {
  error "the D net of $::env(REGISTER) has no cell driver"
}
set loads {}
foreach name [split [string trim [expr {[info exists ::env(LOADS)] ? $::env(LOADS) : ""}]]] {
  set slash [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  lappend loads $iterm
}
set load_centre [expr {[llength $loads] ? [centre $loads] : [$register getLocation]}]
set driver_place [[$driver getInst] getLocation]
# The register's own clock gate, up its clock net through the tree's
# buffers, and the driver of its enable, which the clone's gate shares.
set gate ""
set clock_net [[$register findITerm CLK] getNet]
for {set step 0} {$step < 30 && $clock_net ne "NULL"} {incr step} {
  set source ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    break
  }
  if {[string match ICG* [[$source getMaster] getName]]} {
    set gate $source
    break
  }
  set clock_net [[$source getFirstInput] getNet]
}
set enable_place ""
if {$gate ne ""} {
  foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_place [[$iterm getInst] getLocation]
    }
  }
}

set register_clock [get_pins $::env(REGISTER)/CLK]
set register_early [get_property $register_clock arrival_min_rise]
set register_late [get_property $register_clock arrival_max_rise]
set register_clocks [lsort [lmap clock [get_property $register_clock clocks] {get_name $clock}]]

# CANDIDATES
# Each unused spare flop of the register's own clock, with the wire that the clone would add at SS and
# its clock arrival at FF against the register's. The pick is the spare
# with the least added wire delay among those whose FF arrival lies within
# the allowed gap of the register's; with none inside it, the nearest in
# arrival.
set gap_ps [expr {[info exists ::env(ARRIVAL_GAP)] ? $::env(ARRIVAL_GAP) : 5.0}]
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_p?ff[0-9]+$} [$inst getName] -> group]} {
    continue
  }
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL" || ![string match spare_g*_lo [$d getName]]} {
    continue
  }
  set place [$inst getLocation]
  set length [expr {[distance_um $place $driver_place] + [distance_um $place $load_centre]}]
  set delay [wire_delay $length]

  # A gated register's clone also draws the gate's enable to its group's gate.
  set enable_length 0.0
  set spare_gate [$block findInst [regsub {_(p?)ff[0-9]+$} [$inst getName] {_\1icg}]]
  if {$enable_place ne "" && $spare_gate ne "NULL"} {
    set enable_length [distance_um [$spare_gate getLocation] $enable_place]
    set delay [expr {$delay + [wire_delay $enable_length]}]
  }
  set clock [get_pins [$inst getName]/CLK]
  if {[lsort [lmap clock_object [get_property $clock clocks] {get_name $clock_object}]] ne $register_clocks} {
    continue
  }
  set early [get_property $clock arrival_min_rise]
  set late [get_property $clock arrival_max_rise]
  if {$early eq "" || abs($early) > 1e20} {
    set gap 1e9
  } else {
    set gap [expr {abs($early - $register_early)}]
  }
  # A flop whose scan input comes from another spare flop, through buffers
  # or not, is moved by the stage to the head of its chain's spare tail;
  # the report names the spare in front of it.
  set behind ""
  set scan_net [[$inst findITerm SI] getNet]
  for {set step 0} {$step < 20 && $scan_net ne "NULL"} {incr step} {
    set source ""
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || [[$source getMaster] isSequential]} {
      if {$source ne "" && [regexp {^spare_g[0-9]+_p?ff[0-9]+$} [$source getName]]} {
        set behind [$source getName]
      }
      break
    }
    set scan_net [[$source getFirstInput] getNet]
  }
  lappend rows [list [$inst getName] $length $delay $early $late $gap $behind $enable_length]
}
if {[llength $rows] == 0} {
  error "no unused spare flop"
}

set inside [lsort -real -index 2 [lmap row $rows {if {[lindex $row 5] <= $gap_ps} {set row} else {continue}}]]
set pick [expr {[llength $inside] ? [lindex $inside 0] : [lindex [lsort -real -index 5 $rows] 0]}]

set channel [open $report w]
puts $channel "register $::env(REGISTER): clock at FF early [format %.1f $register_early] ps, late [format %.1f $register_late] ps"
puts $channel "allowed arrival gap at FF: $gap_ps ps"
puts $channel "register's clock gate: [expr {$gate eq "" ? "none" : [$gate getName]}]"
puts $channel [format "%-22s %9s %11s %12s %12s %11s %8s  %s" spare wire_um enable_um wire_ss_ps clk_ff_early clk_ff_late gap_ps scan_in_from_spare]
foreach row [lrange [lsort -real -index 2 $rows] 0 19] {
  lassign $row name length delay early late gap behind enable_length
  puts $channel [format "%-22s %9.1f %11.1f %12.1f %12.1f %11.1f %8.1f  %s" $name $length $enable_length $delay $early $late $gap $behind]
}
if {[lindex $pick 6] ne ""} {
  puts $channel "note: the pick's scan input comes from [lindex $pick 6]; the stage moves the pick to the head of its chain's spare tail"
}
puts $channel "pick: [lindex $pick 0] (wire [format %.1f [lindex $pick 1]] um, [format %.1f [lindex $pick 2]] ps at SS, [format %.1f [lindex $pick 5]] ps from the register's clock at FF)"
close $channel
