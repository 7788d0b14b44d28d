# CLONE OF A REGISTER
# A descriptor queue slot register in the spine's densest routing, some
# 85 um east of where clk comes down the west cut and 100 um west of the
# pclk entry. The spare flops nearest by wire (groups 18 and 49) are 7.7 ps
# early at FF; spare_g19_ff0 is the nearest within 5 ps of the register's
# clock (make eco-pick). Its scan input comes from spare_g43_ff0, as most
# of the top's spare flops do, since they end their chains, so the
# equivalence proof leaves that spare undecided. The clone takes the
# register's D and one of its two loads, and its group's gate takes the
# enable of the register's gate.
use spare_g19_ff0 clone of u_desc_queue.g_stream[3].g_slot[1].value[233], driving its load _32507_/B2
use spare_g19_icg clock gate of the clone, enabled as u_desc_queue.g_stream[3].g_slot[1].u_gate.u_icg_region6
connect spare_g19_icg/ENA @u_desc_queue.g_stream[3].g_slot[1].u_gate.u_icg_region6/ENA
connect spare_g19_ff0/D @u_desc_queue.g_stream[3].g_slot[1].value[233]$_DFF_P_/D
connect _32507_/B2 @spare_g19_ff0/QN

# REBUILT GATE
# The two-input AND _39107_ in the same stretch of the spine is rebuilt as
# a spare NAND and a spare inverter; the AND is then freed. Its path has
# over 300 ps to spare at SS, since the weaker spares add delay.
use spare_g18_nand0 rebuilds _39107_ (AND2) with spare_g18_inv0
use spare_g18_inv0 rebuilds _39107_ (AND2) with spare_g18_nand0
net eco_trial_and_n
net eco_trial_and
connect spare_g18_nand0/A @_39107_/A
connect spare_g18_nand0/B @_39107_/B
connect spare_g18_nand0/Y eco_trial_and_n
connect spare_g18_inv0/A eco_trial_and_n
connect spare_g18_inv0/Y eco_trial_and
connect u_cfg_core.u_banks.pending_rows[39]$_SDFFE_PP0P_/D eco_trial_and
