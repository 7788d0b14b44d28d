proc read_list {path} {
  set channel [open $path]
  set words {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend words $line
    }
  }
  close $channel
  return $words
}

set corner $::env(CORNER)

# LIBRARIES, LAYOUT AND PARASITICS
# One corner a session; the partitions are timed by their own view. A
# layout without extracted parasitics is estimated as the tree stage does.
foreach lib [concat [read_list $::env(LIBS_DIR)/$corner.list] \
  [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $::env(PARTITION_LIB)]] {
  read_liberty $lib
}
read_db $::env(DB)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set partition_master nias_engine
report_parasitic_annotation

# HOLD CELLS
# Repair names every hold cell it inserts hold<N>; the spares' own hold
# delay cells are named spare_* and are never counted.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  error "hold paths: no hold cell in [$block getName]"
}

# CLOCK PATH OF A SINK
# Walks from a register's or partition's clock pin up through repeaters
# and clock gates. Returns the first design clock gate met and the number
# of repeaters between the sink and the first net that also feeds a spare
# clock gate, or "-" for either that is not found.
array set clock_path {}
proc clock_path {inst} {
  set name [$inst getName]
  if {[info exists ::clock_path($name)]} {
    return $::clock_path($name)
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set iterm [$inst findITerm clk]
  }
  set gate -
  set spare -
  set level 0
  set net [expr {$iterm eq "NULL" || $iterm eq "" ? "NULL" : [$iterm getNet]}]
  while {$net ne "NULL" && $level < 64} {
    set driver ""
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {$spare eq "-" && [string match spare_* [$other getName]] &&
          [string match ICG* [[$other getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
        set spare $level
      }
      if {[$pin isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set input A
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq "-"} {
        set gate [$driver getName]
      }
      set input CLK
    }
    set next [$driver findITerm $input]
    set net [expr {$next eq "NULL" || $next eq "" ? "NULL" : [$next getNet]}]
    incr level
  }
  set ::clock_path($name) [list $gate $spare]
  return $::clock_path($name)
}

# Early arrival of the rising edge at a pin, in ps.
proc early_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\[-0-9.e+\]+):" $text -> early]} {
    return $early
  }
  return ""
}

# ENDS OF A PATH
# Kind, clock arrival, clock gate and spare gate level of a start or end
# pin. A port's arrival is its reference's, as the path starts there.
proc path_end_facts {pin clock arrival} {
  set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
  if {[$pin is_top_level_port]} {
    return [list port $clock_name [format %.1f $arrival] - -]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {$master eq $::partition_master} {
    set kind partition
    set clock_pin [get_pins "[get_full_name [$pin instance]]/clk"]
  } elseif {[regexp {^(SDF|DFF|ASYNC|DHL|DLL)} $master]} {
    set kind register
    set clock_pin [get_pins "[get_full_name [$pin instance]]/CLK"]
  } else {
    return [list logic $clock_name - - -]
  }
  if {$clock_name ne "-" && $arrival eq ""} {
    set arrival [early_arrival $clock_pin $clock_name]
  }
  lassign [clock_path $inst] gate spare
  return [list $kind $clock_name [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}] $gate $spare]
}

# PATHS
# The worst hold path through each cell's output. The delay of the hold
# cells on it runs from the first hold cell's input to the pin after the
# last one, so the slack without them keeps the wire into the first.
set channel [open $::env(RESULT) w]
puts $channel [join {cell master x_um y_um slack_ps hold_cells hold_delay_ps slack_without_ps crpr_ps
  start start_kind start_clock launch_ps start_gate start_spare_gate
  end end_kind end_clock capture_ps end_gate end_spare_gate} "\t"]
set untimed 0
foreach inst $hold_cells {
  set name [$inst getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$inst getLocation] x y
  set row [list $name [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]]]
  set path_end [lindex [find_timing_paths -path_delay min -through $output] 0]
  if {$output eq "" || $path_end eq ""} {
    incr untimed
    puts $channel [join [concat $row [lrepeat 17 -]] "\t"]
    continue
  }

  set points [$path_end points]
  set in_chain 0
  set chain_start 0.0
  set removed 0.0
  set count 0
  foreach point $points {
    set pin [$point pin]
    set arrival [expr {[$point arrival] * 1e12}]
    set on_hold [expr {![$pin is_top_level_port] && [string match hold* [get_full_name [$pin instance]]]}]
    if {$on_hold && !$in_chain} {
      set in_chain 1
      set chain_start $arrival
    } elseif {!$on_hold && $in_chain} {
      set in_chain 0
      set removed [expr {$removed + $arrival - $chain_start}]
    }
    if {$on_hold && [$pin is_driver]} {
      incr count
    }
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set first [lindex $points 0]
  set start [$first pin]
  set launch [expr {[$start is_top_level_port] ? [$first arrival] * 1e12 : ""}]
  set end [$path_end pin]
  set capture [expr {[$path_end target_clk_arrival] * 1e12}]
  lappend row [format %.1f $slack] $count [format %.1f $removed] [format %.1f [expr {$slack - $removed}]] \
    [format %.1f [expr {abs([$path_end check_crpr]) * 1e12}]]
  lappend row [get_full_name $start] {*}[path_end_facts $start [$path_end startpoint_clock] $launch]
  lappend row [get_full_name $end] {*}[path_end_facts $end [$path_end target_clk] $capture]
  puts $channel [join $row "\t"]
}
close $channel
puts "hold paths: [llength $hold_cells] hold cells, $untimed with no timed path through them, at $corner"

# REGISTERS NEAR A SPARE GATE
set registers 0
set near_spare_gate 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  set level [lindex [clock_path $inst] 1]
  if {$level ne "-" && $level <= 1} {
    incr near_spare_gate
  }
}
puts "hold paths: $near_spare_gate of $registers registers have a spare clock gate within one repeater of their clock pin"

# PATHS ASKED FOR
# Pairs of registers whose hold path is reported with its clock paths.
if {[info exists ::env(REPORT_PATHS)]} {
  foreach {from to} $::env(REPORT_PATHS) {
    report_checks -path_delay min -from [get_cells $from] -to [get_cells $to] -format full_clock_expanded -digits 1
  }
}
