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

# ABSTRACT
# The partition's abstract closes M1 to M5 over its whole outline and M6
# outside the reserved bands, which stay open for the top's buses.
set partition_master nias_engine
set partition_closed_layers {M1 M2 M3 M4 M5 M6}
set band_layer M6

# FLOORPLAN
# Partitions stand in two rows, the north one as drawn and the south one
# mirrored about the x axis, so that both pin edges face the spine.
set channel_width 12.0
set die_margin 6.0
set core_margin 0.54
set partition_halo_x 0.54
set partition_halo_y 0.54

# Partition origins keep the partition's M5 and M6 tracks on the top's own:
# x on 0.432 um (8 sites, 9 M5 tracks), y on the 0.064 um M6 pitch, with the
# mirrored row shifted by what its height leaves over.
set partition_grid_x 0.432
set m6_pitch 0.064
set m6_offset 0.016

# PINS
# Ingress on the west edge and LLR output on the east edge, both centred on
# the spine. Descriptor, APB, clock, reset and scan enter the north edge over
# the two channels beside the die's centre, since the partitions' abstract
# leaves a top wire only M7 to cross them: the descriptor side with the core
# clock and reset over the west channel, where the descriptor queues stand,
# and the APB side over the east one. Each scan bus is split between them.
set west_pins {re_valid re_ready re_data[*] re_tag[*] re_stream_ready[*]}
set east_pins {llr_valid llr_ready llr_data[*] llr_tag[*]}
set north_west_pins {clk rst_n desc_valid desc_ready desc_data[*]}
set north_east_pins {pclk presetn paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr scan_en}
set north_split_pins {scan_in scan_out}
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set pin_spacing_tracks 2

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# Nets whose pins lie farther apart than this go on M6 and M7, which cross
# the partitions in the bands and have the least resistance.
set long_net_span 80.0
set long_net_layers M6-M7

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Rails in the channels, M7 straps that also land on the partitions' M6
# supply pins, and M8 and M9 straps over the whole die under the bumps.
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.5
set m9_strap_width 1.5
set upper_strap_pitch 5.0   ;# pairs of 1.5 um straps 1.0 um apart, the wide-metal spacing
set bump_pitch 40.0
set bump_pad 16.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# The spine's rails meet the M7 straps on this many rows of rail pairs, and
# M3 straps under the M7 straps tie the other rails to them.
set spine_feed_rows 4
set spine_tie_width 0.378   ;# the widest M3 wire of the layer's width table

# The kit gives M8 and M9 no resistance; these are the extraction rules'.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# SCAN
# The top's own chains take the scan ports that no partition uses; the last
# one shifts on pclk. First stages of synchronizers stay plain flops.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_apb_clock pclk
set scan_exclude_patterns {*.stage1 *.stage1$*}

# PLACEMENT
set place_density 0.60

# SPARES
# Groups on a checkerboard of the pitch over the spine, the channels and
# the margins, and more wherever a cell is still farther than the reach
# from every group.
# Groups within reach of a pclk register also hold pclk flops behind a gate
# of their own, which shift in the pclk chain.
set spare_pitch 30.0
set spare_reach 30.0
set spare_keepout [list $partition_halo_x $partition_halo_y]
set spare_clocks {clk pclk}
set spare_port_pins {spare_in spare_out}
