# HELD EVENT
# The last merge stage's OR2 _26754_ forms load = llr_ready | !llr_valid from
# the port buffer's output and the output register's QN, so its output is
# the complement of the event. A spare NOR2 of group 17, 11 um east, takes it
# with the merge region's reset (reset_n_column[2] through its slew buffer)
# into spare_g17_ff0, whose clock arrives 4.1 ps before the output valid
# register's at FF. The group's gate is held on by its inverter of the tie-low.
#
# The flat check times llr_ready from the flat mean clock, and the first
# stage run left that path +3.7 ps at FF there (+23.0 ps at the top), so the
# group's hold delay cell goes in front of the NOR2's load input; the reset
# input keeps its own path.
use spare_g17_ff0 held_event register, beside the last merge stage
use spare_g17_nor0 held_event D: no load and not in reset
use spare_g17_hb0 hold delay of the load input to held_event's NOR2
use spare_g17_icg clock gate of held_event, always enabled
use spare_g17_inv0 enable of held_event's clock gate, high from the group's tie-low
net held_load_late
net held_event_d
net held_event_on
connect spare_g17_hb0/A @_26754_/Y
connect spare_g17_hb0/Y held_load_late
connect spare_g17_nor0/A held_load_late
connect spare_g17_nor0/B @load_slew5852/Y
connect spare_g17_nor0/Y held_event_d
connect spare_g17_ff0/D held_event_d
connect spare_g17_inv0/Y held_event_on
connect spare_g17_icg/ENA held_event_on

# EVENT WIRE TO THE STATUS REGISTERS
# About 300 um west along the spine and north up the channel between columns
# 1 and 2, repeated by the buffers of groups 51, 36, 33 and 31. The buffers of
# groups 17 and 48 (used flops) and 52 (the flag's spare tail head) are left
# for the scan moves.
use spare_g51_buf0 repeater of held_event's complement
use spare_g36_buf0 repeater of held_event's complement
use spare_g33_buf0 repeater of held_event's complement
use spare_g31_buf0 repeater of held_event's complement
net held_event_n1
net held_event_n2
net held_event_n3
net held_event_n4
connect spare_g51_buf0/A @spare_g17_ff0/QN
connect spare_g51_buf0/Y held_event_n1
connect spare_g36_buf0/A held_event_n1
connect spare_g36_buf0/Y held_event_n2
connect spare_g33_buf0/A held_event_n2
connect spare_g33_buf0/Y held_event_n3
connect spare_g31_buf0/A held_event_n3
connect spare_g31_buf0/Y held_event_n4

# HELD FLAG
# spare_g48_ff0 stands among the status registers. Its D is
#   !reset & (event | flag & !(strobe & cmd_wdata[5]))
# built as NOR2(OA22(clear, !flag, !event, 0), reset), with clear from the
# ERROR_FLAGS write strobe _28630_/Y and cmd_wdata[5]'s QN, and the core reset
# from the same buffer as bits 4:0.
use spare_g48_ff0 held_flag register, among the status registers
use spare_g48_icg clock gate of held_flag, always enabled
use spare_g48_inv1 enable of held_flag's clock gate, high from the group's tie-low
use spare_g48_inv0 inverted ERROR_FLAGS write strobe
use spare_g48_nor0 clear of held_flag: strobe and cmd_wdata[5]
use spare_g48_oa0 complement of held_flag's next value before reset
use spare_g48_nor1 held_flag D with the core reset
net held_flag_on
net held_strobe_n
net held_clear
net held_keep_n
net held_flag_d
connect spare_g48_inv1/Y held_flag_on
connect spare_g48_icg/ENA held_flag_on
connect spare_g48_inv0/A @_28630_/Y
connect spare_g48_inv0/Y held_strobe_n
connect spare_g48_nor0/A held_strobe_n
connect spare_g48_nor0/B @u_cfg_core.cmd_wdata[5]$_DFFE_PP_/QN
connect spare_g48_nor0/Y held_clear
connect spare_g48_oa0/A1 held_clear
connect spare_g48_oa0/A2 @spare_g48_ff0/QN
connect spare_g48_oa0/B1 held_event_n4
connect spare_g48_oa0/Y held_keep_n
connect spare_g48_nor1/A held_keep_n
connect spare_g48_nor1/B @rebuffer4692/Y
connect spare_g48_nor1/Y held_flag_d
connect spare_g48_ff0/D held_flag_d

# READ TERM
# ERROR_FLAGS selected (its select is active low on _27745_/Y) and the flag,
# from a spare NOR2 of group 20 beside the select's gate, joins the read data
# of bit 5 at the OR2 input of _27791_, ahead of the answer register's hold.
# The OR is group 48's AO22 with both inputs of each pair on one net.
use spare_g20_nor0 ERROR_FLAGS selected and held_flag
use spare_g48_ao0 read data bit 5 with the held flag term
net held_read
net held_read_data
connect spare_g20_nor0/A @_27745_/Y
connect spare_g20_nor0/B @spare_g48_ff0/QN
connect spare_g20_nor0/Y held_read
connect spare_g48_ao0/A1 @_27790_/Y
connect spare_g48_ao0/A2 @_27790_/Y
connect spare_g48_ao0/B1 held_read
connect spare_g48_ao0/B2 held_read
connect spare_g48_ao0/Y held_read_data
connect _27791_/A2 held_read_data

# FLAT HOLD OF A SCAN INPUT
# The new wires along the spine add coupling to the clock tree above the
# slot registers, and the flat check then timed the shift path from
# scan_in[44] into u_desc_queue.g_stream[3].g_slot[0].value[155] at +8.6 ps
# at FF (+9.9 ps on the released top); no other flat hold path moved by more
# than 0.01 ps. Group 15's hold delay cell, 16 um away, goes in front of
# the register's scan input.
use spare_g15_hb0 hold delay before u_desc_queue.g_stream[3].g_slot[0].value[155]$_DFF_P_/SI
net held_scan_in_late
connect spare_g15_hb0/A @u_desc_queue.g_stream[3].g_slot[0].value[155]$_DFF_P_/SI
connect spare_g15_hb0/Y held_scan_in_late
connect u_desc_queue.g_stream[3].g_slot[0].value[155]$_DFF_P_/SI held_scan_in_late
