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
set label $::env(LABEL)

# LIBRARIES, NETLISTS AND PARASITICS
# Timed flat, each partition copy reads the partition's netlist and
# parasitics; timed alone, the top reads the partition's view instead.
foreach lib [concat [read_list $::env(LIBS_DIR)/$corner.list] \
  [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]] {
  read_liberty $lib
}
set flat [expr {$::env(PARTITION_NETLIST) ne ""}]
if {!$flat} {
  read_liberty $::env(PARTITION_LIB)
}
read_verilog $::env(TOP_NETLIST)
if {$flat} {
  read_verilog $::env(PARTITION_NETLIST)
}
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
if {$flat} {
  foreach partition [get_cells -filter "ref_name == $::env(PARTITION)" *] {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CORE CLOCK DATA INPUTS
# The worst hold path of each input group, and the arrival of the clock
# edge that its input delay counts from, which is the reference register's.
set groups {re_valid re_data re_tag desc_valid desc_data llr_ready}
set margin $::env(MARGIN)
foreach group $groups {
  set ports [get_ports -quiet [list $group "$group\[*\]"]]
  set path_end [lindex [find_timing_paths -path_delay min -from $ports] 0]
  if {$path_end eq ""} {
    error "input hold: no timed hold path from $group"
  }
  set reference [expr {[[lindex [$path_end points] 0] arrival] * 1e12}]
  set below [llength [find_timing_paths -path_delay min -from $ports -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]]
  puts [format "INPUT HOLD %s %s %s: worst %.1f ps at %s, reference arrival %.1f ps, %d endpoints below %s ps" \
    $label $corner $group [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] $reference $below $margin]
}
