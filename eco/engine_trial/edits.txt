# CLONE OF A REGISTER
# Gated registers stand only in the slice along the south edge; this one
# lies in its densest routing, about 60 um from the clock's root buffer.
# Of the unused spare flops, spare_g11_ff0 adds the least wire (32 um)
# among those whose clock arrives at FF within 5 ps of the register's
# (2.9 ps early, make eco-pick). The clone takes the register's D and one
# of its two loads; the other load and the scan chain stay on the register.
# Its group's gate takes the enable of the register's own gate, so both
# capture together; the gate's enable leaves scan enable, which held it.
use spare_g11_ff0 clone of u_slice.g_entry[0].value[116], driving its load _74819_/A2
use spare_g11_icg clock gate of the clone, enabled as u_slice.g_entry[0].u_gate.u_icg
connect spare_g11_icg/ENA @u_slice.g_entry[0].u_gate.u_icg/ENA
connect spare_g11_ff0/D @u_slice.g_entry[0].value[116]$_DFF_P_/D
connect _74819_/A2 @spare_g11_ff0/QN

# REBUILT GATE
# The two-input OR _47257_, in the partition's densest routing, is rebuilt
# as a spare NOR and a spare inverter; the OR is then freed.
use spare_g7_nor0 rebuilds _47257_ (OR2) with spare_g7_inv0
use spare_g7_inv0 rebuilds _47257_ (OR2) with spare_g7_nor0
net eco_trial_or_n
net eco_trial_or
connect spare_g7_nor0/A @_47257_/A
connect spare_g7_nor0/B @_47257_/B
connect spare_g7_nor0/Y eco_trial_or_n
connect spare_g7_inv0/A eco_trial_or_n
connect spare_g7_inv0/Y eco_trial_or
connect _47258_/C eco_trial_or
