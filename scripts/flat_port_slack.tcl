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

# FLAT NETLIST
# Both levels' netlists and each copy of the partition with its own
# parasitics, one corner in the session.
foreach lib [concat [read_list $::env(LIBS_DIR)/$corner.list] \
  [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(TOP)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  error "no instance of $::env(PARTITION) in $::env(TOP)"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The budgets as the model was written with them, each against the
# reference register that the model's session chose.
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min

# PORT SLACKS
set channel [open $::env(RESULT) w]
puts $channel "# port direction setup_ps hold_ps ($corner, flat netlists and extracted parasitics)"
foreach port [get_ports *] {
  puts $channel [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
