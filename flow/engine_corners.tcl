# Views for the partition's back-end stages, with one timing corner for
# each name in CORNERS; every corner reads the yield-approved cells only.
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
source [file join [file dirname [info script]] engine_settings.tcl]

proc read_list {path} {
  set channel [open $path]
  set words {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend words $line
    }
  }
  close $channel
  return $words
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [read_list $::env(LIBS_DIR)/$corner.list] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# REPAIR CELLS
# Repair and the tree add combinational cells only; scan flops, clock gates
# and latches come from synthesis and the scan swap alone.
set_dont_use [get_lib_cells -quiet {*/DFF* */SDF* */ICG* */DHL* */DLL* */DFFLQ*}]
