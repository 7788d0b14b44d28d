# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 BAND GEOMETRY
# Bands count from the die's first M6 track, as the top level lays its own
# tracks on the same grid.
set band_layer_object [[ord::get_db_tech] findLayer $band_layer]
set band_tracks [[$block findTrackGrid $band_layer_object] getGridY]
set first_track [lindex $band_tracks 0]
set track_pitch [expr {[lindex $band_tracks 1] - $first_track}]
set band_period [expr {double($band_period_tracks * $track_pitch) / $dbu}]

# M1 and M2 rails follow the rows; M5 straps run north over the macros and
# reach their M4 supply pins; M6 straps, which are the supply pins, sit in
# the middle of each open stretch between two reserved M6 bands.
set open_middle [expr {double($first_track + $track_pitch * ($band_reserved_tracks + $band_period_tracks - 1) / 2.0) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pair_half [expr {$m6_strap_width + $m6_strap_spacing / 2.0}]
set m6_strap_offset [expr {fmod($open_middle - $pair_half - $core_bottom + 10 * $band_period, $band_period)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $band_period -offset [format %.3f $m6_strap_offset] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
