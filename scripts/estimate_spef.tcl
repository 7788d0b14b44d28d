foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate: [llength [get_nets *]] nets of [[ord::get_db_block] getName] written to $::env(SPEF)"
