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
set mode $::env(MODE)
set parasitics $::env(PARASITICS)

# LIBRARIES
# One corner a session, so no view mixes corners; the macro has one view.
foreach lib [concat [read_list $::env(LIBS_DIR)/$corner.list] \
  [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]] {
  read_liberty $lib
}

# NETLISTS
# A level without partitions names none.
read_verilog $::env(TOP_NETLIST)
set partitions {}
if {$::env(PARTITION) ne ""} {
  read_verilog $::env(PARTITION_NETLIST)
}
link_design $::env(TOP)
if {$::env(PARTITION) ne ""} {
  set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
  if {[llength $partitions] == 0} {
    error "flat timing: no instance of $::env(PARTITION) in $::env(TOP)"
  }
}

# PARASITICS
# Every copy of the partition reads the partition's own file.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# Placed netlists have no clock tree yet and are timed with ideal clocks.
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# REPORTS
report_parasitic_annotation
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
# Slack in the Liberty's ps, printed in ns
set channel [open $::env(RESULT) w]
foreach {check side} {setup max hold min} {
  set wns [expr {[sta::worst_slack -$side] / 1000.0}]
  set tns [expr {[sta::total_negative_slack -$side] / 1000.0}]
  set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
  set result [format "%s flat %s %s %s: WNS %.3f ns, TNS %.3f ns (%d partitions; parasitics %s; %s clocks)" \
    $verdict $check $mode $corner $wns $tns [llength $partitions] $parasitics \
    [expr {$::env(CLOCK_TREE) ? "propagated" : "ideal"}]]
  puts $result
  puts $channel $result
}
close $channel
