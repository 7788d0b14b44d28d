# CLONE OF A REGISTER
# A descriptor queue slot register in the spine's densest routing, some
# 85 um east of where clk comes down the west cut and 100 um west of the
# pclk entry. Its gate copy for the region stands 77 um further east, and
# the enable net to it, from a buffer beside that gate, has 234 ps to
# spare at SS. The pick (make eco-pick ARRIVAL_GAP=15) ranks groups 12, 40
# and 13 first by wire at SS with the enable's wire counted. Group 11, the
# nearest within 5 ps at FF, and group 12 put 159 and 99 um of wire on the
# enable net, which then missed setup at SS by 252 and 59 ps. Of the three,
# spare_g13_ff0 has the shortest enable wire (39 um), at 176 um of D and
# load wire and 13.9 ps early at FF. The stage moves it to the head of its
# chain's spare tail. The clone takes the register's D and one of its two
# loads, and its group's gate takes the enable of the register's gate.
use spare_g13_ff0 clone of u_desc_queue.g_stream[3].g_slot[1].value[233], driving its load _32507_/B2
use spare_g13_icg clock gate of the clone, enabled as u_desc_queue.g_stream[3].g_slot[1].u_gate.u_icg_region6
connect spare_g13_icg/ENA @u_desc_queue.g_stream[3].g_slot[1].u_gate.u_icg_region6/ENA
connect spare_g13_ff0/D @u_desc_queue.g_stream[3].g_slot[1].value[233]$_DFF_P_/D
connect _32507_/B2 @spare_g13_ff0/QN

# REBUILT GATE
# The two-input AND _39107_ in the same stretch of the spine is rebuilt as
# a spare NAND and a spare inverter of group 12, 12 um away; the AND is
# then freed. Its path has over 200 ps to spare at SS, since the weaker
# spares add delay. The router shorted the two new nets with inv0 beside
# the NAND's pins, and routed them clean with inv1.
use spare_g12_nand0 rebuilds _39107_ (AND2) with spare_g12_inv1
use spare_g12_inv1 rebuilds _39107_ (AND2) with spare_g12_nand0
net eco_trial_and_n
net eco_trial_and
connect spare_g12_nand0/A @_39107_/A
connect spare_g12_nand0/B @_39107_/B
connect spare_g12_nand0/Y eco_trial_and_n
connect spare_g12_inv1/A eco_trial_and_n
connect spare_g12_inv1/Y eco_trial_and
connect u_cfg_core.u_banks.pending_rows[39]$_SDFFE_PP0P_/D eco_trial_and
