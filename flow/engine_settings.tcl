# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# FLOORPLAN
# Utilization counts standard cells, taps and macros over the core.
set target_utilization 0.53
set aspect_ratio 1.5

# The outline was sized at 53% at RTL freeze and the die goal holds it, so a
# later netlist fills the same core (width, height in um) at the
# utilization it has, within the floorplan check's tolerance.
set frozen_core {174.960 116.640}
set utilization_tolerance 0.03

# Core margin and core height are multiples of both the row height and the
# M4 pitch, so the macros' M4 pins and the rows keep to their grids.
set floorplan_grid 2.16
set core_margin $floorplan_grid

# MACROS
# One row along the north edge in facing pairs: the west macro of a pair
# is mirrored so that both pin edges face an 8 um channel between them.
set macro_master fakeram_256x64
set estimate_bank_pattern {u_front*}
set macro_channel 8.0
set macro_halo_x [expr {$macro_channel / 2}]
set macro_halo_y 2.16

# PINS
# The south edge faces the spine. Job and RE pins sit at its west end,
# LLR pins at its east end and the clock in the middle.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set west_pins {beat_valid beat_info[*] beat_data[*] job_valid job_info[*] block_valid block_data[*] beat_credit job_credit rst_n scan_en scan_in[*] spare_in[*]}
set east_pins {llr_valid llr_ready llr_data[*] llr_info[*] scan_out[*] spare_out[*]}
set clock_pins {clk}
set pin_group_share 0.42

# PIN ACCESS
# Pins take every third M5 track (0.144 um), so a top wire that lands on a
# pin has a free track on each side for its via and line end.
set pin_pitch_tracks 3

# M4 and M5 routing stays out of a strip along the pin edge, which only each
# pin's own M5 wire crosses. Its depth is the pin (the M5 area rule of
# 0.002 um2 over its 0.024 um width), the spacing to a wide shape that every
# obstruction counts as (0.072 um) and the M5 end-of-line keep-out (0.048 um),
# rounded up to the M4 pitch. The flow checks the first three against the
# technology.
set track_pitch_m4 0.048
set pin_length 0.084
set wide_spacing 0.072
set end_of_line_keepout 0.048
set pin_strip_depth [expr {$track_pitch_m4 * ceil(($pin_length + $wide_spacing + $end_of_line_keepout) / $track_pitch_m4 - 1e-6)}]
set pin_access_layers {M4 M5 M6}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# M6 RESERVE
# In every 84 M6 tracks (5.376 um), 28 contiguous ones are left to the
# top level's buses; no shape of the partition may lie there.
set band_layer M6
set band_period_tracks 84
set band_reserved_tracks 28

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
# ASAP7 scan flops have only QN, as the plain flops do, so each flop of a
# chain shifts the complement of its predecessor's value.
set scan_chains 6
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude_patterns {*.stage1}

# PLACEMENT
set place_density 0.62

# SPARES
# Groups on a checkerboard of the pitch over the rows outside the macro
# halos, and more wherever a cell is still farther than the reach from
# every group. The reach is the Manhattan distance that a spare's added
# wire may cost, and no point lies farther than the pitch from a group.
set spare_pitch 30.0
set spare_reach 30.0
set spare_keepout [list $macro_halo_x $macro_halo_y]
set spare_clocks {clk}
set spare_port_pins {spare_in spare_out}
