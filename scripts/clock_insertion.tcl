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

# LIBRARIES, NETLISTS AND PARASITICS
# The hierarchy is read flat, so every partition register counts with its
# own tree.
foreach lib [concat [read_list $::env(LIBS_DIR)/$corner.list] \
  [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(TOP)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Early and late arrival of the rising edge at a pin, in ps.
proc rise_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# Earliest, mean of the midway points and latest, as the boundary check takes them.
proc summary {clock_name level arrivals} {
  set early [lmap pair $arrivals {lindex $pair 0}]
  set late [lmap pair $arrivals {lindex $pair 1}]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
  puts [format "INSERTION %s %s %s: %d pins, min %.1f ps, mean %.1f ps, max %.1f ps" \
    $::corner $clock_name $level [llength $arrivals] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

# REGISTERS BY LEVEL
# Macros and clock gates aside; a partition's clock pin is read at the
# first cell inside it.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set top {}
  set inside {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set arrival [rise_arrival $pin $clock_name]
    if {$arrival eq ""} {
      continue
    }
    if {[string first "/" [get_full_name $cell]] < 0} {
      lappend top $arrival
    } else {
      lappend inside $arrival
    }
  }
  summary $clock_name top $top
  if {[llength $inside]} {
    summary $clock_name partitions $inside
    set at_pins {}
    foreach partition $partitions {
      foreach pin [get_pins -of_objects [get_nets "[get_full_name $partition]/$clock_name"]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
          lappend at_pins [rise_arrival $pin $clock_name]
          break
        }
      }
    }
    summary $clock_name "partition clock pins" $at_pins
  }
}
