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

# VIEWS
# The partition's abstract and timing view join where the stage names them.
set partition_lefs {}
set partition_libs {}
if {[info exists ::env(PARTITION_LEF)]} {
  set partition_lefs [list $::env(PARTITION_LEF)]
  set partition_libs [list $::env(PARTITION_LIB)]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
  read_lef $lef
}
foreach lib [concat [read_list $::env(LIBS)] $macro_libs $partition_libs] {
  read_liberty $lib
}
