# Views for the top's back-end stages: one timing corner for each name in
# CORNERS, each with the yield-approved cells, the macro and that corner's
# partition view.
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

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

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(PARTITION_LEF)]] {
  read_lef $lef
}

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set libs [concat [read_list $::env(LIBS_DIR)/$corner.list] $macro_libs [list $::env(PARTITION_LIB_$corner)]]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# REPAIR CELLS
# Repair and the tree add combinational cells only; scan flops, clock gates
# and synchronizer flops come from synthesis and the scan swap alone.
set_dont_use [get_lib_cells -quiet {*/DFF* */SDF* */ICG* */DHL* */DLL* */DFFLQ*}]
