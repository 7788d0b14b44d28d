source [file join [file dirname [info script]] flat_timing.tcl]

set clock [get_clocks $::env(CLOCK)]
set clock_name [get_name $clock]
set period [get_property $clock period]

# Midway between the early and late arrival of the rising edge, in ps.
proc rise_arrival {pin} {
  global clock_name
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# REGISTERS
# Every rising-edge register of the clock, macros and clock gates aside,
# by the partition copy that holds it, or the top.
set partition_names [lmap partition $partitions {get_full_name $partition}]
set arrivals {}
set level_of {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set time [rise_arrival $pin]
  if {$time eq ""} {
    continue
  }
  set name [get_full_name $cell]
  set level top
  foreach partition $partition_names {
    if {[string first "$partition/" $name] == 0} {
      set level $partition
      break
    }
  }
  dict set arrivals $name $time
  dict lappend level_of $level $time
}
if {![dict exists $level_of top]} {
  error "boundary: no register of $clock_name at the top"
}
set top_mean [mean [dict get $level_of top]]
set all_mean [mean [dict values $arrivals]]

set limit [expr {max(0.05 * $period, 30.0)}]
set failures 0
set channel [open $::env(BOUNDARY_RESULT) w]
proc report_item {passed text} {
  global channel failures
  set line "[expr {$passed ? "PASS" : "FAIL"}] boundary $text"
  puts $line
  puts $channel $line
  if {!$passed} {
    incr failures
  }
}

# CLOCK TREE
# Placed netlists have no tree yet: the clock port drives every register
# itself, and the boundary is not judged.
set root_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $clock_name]]]]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
set tree_built [expr {$::env(CLOCK_TREE) && $root_loads <= 64}]
report_item $tree_built [format "clock tree %s %s: %d pins on the clock port's net, top mean arrival %.1f ps, spread %.1f ps%s" \
  $mode $corner $root_loads $top_mean $spread [expr {$tree_built ? "" : ", no tree in the netlists"}]]

if {!$tree_built} {
  close $channel
  puts "boundary: insertion and port registers not judged without a clock tree"
  return
}

# PARTITION INSERTION
# The top's arrival at each copy's clock pin, read at the first cell inside,
# plus the copy's own insertion delay, against the top's mean arrival.
foreach partition $partitions {
  set name [get_full_name $partition]
  set inside_net [get_nets "$name/$clock_name"]
  set first {}
  foreach pin [get_pins -of_objects $inside_net] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend first $pin
    }
  }
  if {![dict exists $level_of $name] || [llength $first] == 0} {
    report_item 0 "partition $name $corner: no clocked register or clock pin found"
    continue
  }
  set at_pin [rise_arrival [lindex $first 0]]
  set partition_mean [mean [dict get $level_of $name]]
  set skew [expr {$partition_mean - $top_mean}]
  report_item [expr {abs($skew) <= $limit}] [format \
    "insertion %s %s %s: %.1f ps at its clock pin + %.1f ps inside = %.1f ps, top mean %.1f ps, skew %.1f ps (limit %.1f)" \
    $name $mode $corner $at_pin [expr {$partition_mean - $at_pin}] $partition_mean $top_mean $skew $limit]
}

# PORT REGISTERS
# Registers on both sides of each partition port, within the limit of the
# mean arrival over every register of the clock.
foreach partition $partitions {
  set name [get_full_name $partition]
  set port_registers {}
  foreach pin [get_pins -of_objects $partition] {
    if {[get_property $pin lib_pin_name] in [list $clock_name $::env(SCAN_ENABLE)]} {
      continue
    }
    set ends [concat [get_fanout -from $pin -endpoints_only] [get_fanin -to $pin -startpoints_only]]
    foreach end $ends {
      set register [get_full_name [$end instance]]
      if {[dict exists $arrivals $register]} {
        dict set port_registers $register [dict get $arrivals $register]
      }
    }
  }
  if {![dict size $port_registers]} {
    report_item 0 "port registers $name $mode $corner: none found"
    continue
  }
  set worst ""
  set worst_gap -1
  dict for {register time} $port_registers {
    set gap [expr {abs($time - $all_mean)}]
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst $register
    }
  }
  report_item [expr {$worst_gap <= $limit}] [format \
    "port registers %s %s %s: %d registers, farthest %.1f ps from the mean %.1f ps (%s), limit %.1f ps" \
    $name $mode $corner [dict size $port_registers] $worst_gap $all_mean $worst $limit]
}
close $channel
puts "boundary: $failures items failed"
