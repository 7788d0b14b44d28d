source [file join [file dirname [info script]] $::env(LEVEL)_corners.tcl]

read_db $::env(ROUTED)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

set channel [open $::env(RESULT) w]
puts $channel [format "setup %.2f hold %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel

# CONSTRAINTS AS TIMED
# Written from this session, so that each budget names the register that
# at_mean_arrival chose on this layout and no file is sourced.
if {[info exists ::env(OUT_SDC)]} {
  write_sdc -no_timestamp $::env(OUT_SDC)
}
