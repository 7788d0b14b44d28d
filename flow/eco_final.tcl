source $::env(SETTINGS)
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
set out $::env(ECO_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]]] {
  read_lef $lef
}
read_def $out/6_final.def

# CHECKS
# The spliced layout must hold no router violation, open or antenna fault.
check_placement -verbose
detailed_route -check_only -output_drc $out/6_final_drc.rpt
set channel [open $out/6_final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set faults [wiring_faults]
set antennas [check_antennas]
puts "router violations: $router_violations"
puts "wiring faults: $faults"
puts "antenna violations: $antennas"
set channel [open $out/checks.txt w]
puts $channel "router violations: $router_violations"
puts $channel "wiring faults: $faults"
puts $channel "antenna violations: $antennas"
close $channel
if {$router_violations != 0 || $faults != 0 || $antennas != 0} {
  error "the ECO layout fails the router's checks"
}

# OUTPUTS
# The netlist leaves out fill and tap cells, as the released one does.
write_db $out/6_final.odb
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/6_final.v
