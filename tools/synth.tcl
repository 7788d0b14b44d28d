foreach word $argv {
  lassign [split $word =] key value
  set option($key) $value
}
foreach key {top files sdc out libs} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key= is missing"
  }
}
set top $option(top)
set out $option(out)
file mkdir $out

# LIBRARIES
# Restricted Liberty of the slow corner, LVT first for the time unit;
# withdrawn cells are absent from these files altogether.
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
foreach library [read_list $option(libs)] {
  read_liberty $library
}
if {[info exists option(macros)]} {
  foreach library [split $option(macros) ,] {
    read_liberty $library
  }
}

# CELL CHOICE
# No plain flop without a scan twin (DFFHQx4, negative-edge, asynchronous
# set and reset), no latch, and scan flops only by the later swap. Clock
# gates come from the RTL's own instances alone.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* HB*}
set_thread_count [expr {[info exists option(threads)] ? $option(threads) : 8}]

# REGISTERS
# Every register of the RTL keeps its name, value and polarity, so that the
# netlist is checked register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources [read_list $option(files)]
set boxes {}
if {[info exists option(blackbox)]} {
  set boxes [split $option(blackbox) ,]
}
foreach box $boxes {
  read_rtl -blackbox $box
}
set parameters {}
if {[info exists option(params)]} {
  foreach pair [split $option(params) ,] {
    lappend parameters -parameter [string map {: =} $pair]
  }
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# An always-enabled gate in the RTL would else become a plain wire.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
set effort [expr {[info exists option(effort)] ? $option(effort) : "medium"}]
synthesize -effort $effort -stages $out/stages

# RESULTS
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types > $out/electrical.txt
report_results
