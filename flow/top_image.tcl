foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps cover the whole die on M7 to M9; they are left out of
# the picture so that the cells in the channels show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width 3200 {*}[expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}] $::env(IMAGE)
