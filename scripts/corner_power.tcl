# LAYOUT AND ACTIVITY
# Layout, parasitics, port loads and workload activity all come from one
# sign-off run; only the libraries change with the corner.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_PORTS)

# The activity file keeps its figures in the ::so namespace.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

report_power -digits 4

# HARDENED BLOCKS AND MACROS
# A hardened block counts with its own run's power, so the level's own cells
# are summed apart from it and from the SRAM macros.
set own 0.0
set macros 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set master [get_property $inst ref_name]
  if {[string match "fakeram_*" $master] || $master eq "nias_engine"} {
    set macros [expr {$macros + $power}]
  } else {
    set own [expr {$own + $power}]
  }
}
puts [format "POWER own_cells_mw %.3f macros_mw %.3f" [expr {$own * 1e3}] [expr {$macros * 1e3}]]
