source $::env(CORNERS_SCRIPT)
set report $::env(REPORT)

foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set touched {}
set channel [open $::env(TOUCHED)]
foreach name [split [string trim [read $channel]] "\n"] {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched $name
  }
}
close $channel

# The worst of the path ends, which come one for each path group.
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e29} {
    return "none"
  }
  return [format "%.1f" $value]
}

# WHOLE DESIGN
set channel [open $report w]
foreach corner $corners {
  set line "corner $corner"
  foreach {check delay} {setup max hold min} {
    set end [worst_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]]
    append line " $check [slack_text [expr {$end ne "" ? [get_property $end slack] : ""}]]"
  }
  puts $channel $line
}

# TOUCHED PATHS
# The worst setup and hold path through each touched net, at each corner.
foreach name $touched {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set end [worst_end [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner -group_path_count 1]]
      if {$end eq ""} {
        puts $channel "net $name corner $corner $check none"
        continue
      }
      set endpoint [get_full_name [get_property $end endpoint]]
      set startpoint [get_full_name [get_property $end startpoint]]
      puts $channel "net $name corner $corner $check [slack_text [get_property $end slack]] from $startpoint to $endpoint"
    }
  }
}

# USED SPARE REGISTERS
# A spare flop whose D is off its group's tie-low is in use. Its paths to D
# and from its output are listed by themselves; "none" there would mean the
# timer takes the flop as unclocked.
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_p?ff[0-9]+$} [$inst getName] -> group]
      || [[[$inst findITerm D] getNet] getName] eq "spare_g${group}_lo"} {
    continue
  }
  set name [$inst getName]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      foreach {side option pin} {to -to D from -from CLK} {
        set end [worst_end [find_timing_paths $option [get_pins $name/$pin] -path_delay $delay -corner $corner -group_path_count 1]]
        if {$end eq ""} {
          puts $channel "register $name corner $corner $check $side none"
          continue
        }
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        puts $channel "register $name corner $corner $check $side [slack_text [get_property $end slack]] from $startpoint to $endpoint"
      }
    }
  }
}
close $channel

# HOLD REPAIR WITH SPARES
# A metal-only change cannot place a cell, so a touched path that misses
# hold, or meets it by less than the margin asked for (none by default),
# gets the nearest unused spare hold cell in front of its end pin,
# written as further edits of the list. A hold cell is unused while its
# input is on its group's tie-low net.
if {[info exists ::env(HOLD_EDITS)]} {
  set listed {}
  if {[file exists $::env(HOLD_EDITS)]} {
    set channel [open $::env(HOLD_EDITS)]
    set listed [read $channel]
    close $channel
  }
  set free_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_hb[0-9]+$} [$inst getName] -> group]
        && [[[$inst getFirstInput] getNet] getName] eq "spare_g${group}_lo"
        && [string first " [$inst getName] " $listed] < 0} {
      lappend free_cells $inst
    }
  }
  set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]
  set failing {}
  foreach corner $corners {
    foreach end [find_timing_paths -through [get_nets $touched] -path_delay min -corner $corner -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input" && [lsearch -exact $failing $name] < 0
          && [string first "before $name\n" $listed] < 0} {
        lappend failing $name
      }
    }
  }
  set channel [open $::env(HOLD_EDITS) a]
  foreach name $failing {
    set slash [string last / $name]
    set load [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$load eq "NULL"} {
      puts "hold miss at $name, which is no cell pin"
      continue
    }
    lassign [$load getLocation] x y
    set best ""
    foreach inst $free_cells {
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "hold miss at $name and no unused spare hold cell"
      continue
    }
    set free_cells [lsearch -all -inline -not -exact $free_cells $best]
    set spare [$best getName]
    set net [[[$load findITerm [string range $name [expr {$slash + 1}] end]] getNet] getName]
    set new_net "${spare}_out"
    puts $channel "use $spare hold delay before $name"
    puts $channel "net $new_net"
    puts $channel "connect $spare/[[[$best getFirstInput] getMTerm] getName] $net"
    puts $channel "connect $spare/[[[$best getFirstOutput] getMTerm] getName] $new_net"
    puts $channel "connect $name $new_net"
    puts "hold repair: $spare before $name ([format %.1f [expr {$best_distance / 1000.0}]] um away)"
  }
  close $channel
}

foreach corner $corners {
  report_checks -through [get_nets $touched] -path_delay max -corner $corner -format full_clock_expanded
  report_checks -through [get_nets $touched] -path_delay min -corner $corner -format full_clock_expanded
}
