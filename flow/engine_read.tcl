# Design and views shared by every stage of the partition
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
foreach lib [concat [read_list $::env(LIBS)] $macro_libs] {
  read_liberty $lib
}
