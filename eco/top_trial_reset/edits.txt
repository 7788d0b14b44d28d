# CLONE OF A REGISTER
# A bank use counter bit in the spine's densest routing, 27 um from the
# top trial's slot register. It resets through its D logic, so the clone
# and the register hold the same state from the first reset on, where a
# clone of a register without reset may start apart from it and stay so
# until the register is next written. No register with a reset in its D
# logic sits behind a clock gate at the top; this one is on the clock
# tree directly, so the clone's gate is held on by a spare inverter of the group's tie-low. The pick
# (make eco-pick ARRIVAL_GAP=15) takes spare_g12_ff0 at 4.2 um of D and
# load wire, 7.7 ps early at FF. The clone takes the register's D and one
# of its eight loads.
use spare_g12_ff0 clone of u_cfg_core.u_banks.use_count[0], driving its load _38236_/B
use spare_g12_icg clock gate of the clone, always enabled as the register's clock is ungated
use spare_g12_inv0 enable of the clone's clock gate, high from the group's tie-low
net spare_g12_on
connect spare_g12_inv0/Y spare_g12_on
connect spare_g12_icg/ENA spare_g12_on
connect spare_g12_ff0/D @u_cfg_core.u_banks.use_count[0]$_SDFFE_PP0P_/D
connect _38236_/B @spare_g12_ff0/QN

# REBUILT GATE
# The top trial's rebuilt AND, unchanged: _39107_ as a spare NAND and a
# spare inverter of group 12, routed clean with inv1 beside the NAND.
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
