source /opt/signoff/sdc.tcl

# UNITS: ps and fF, as in the kit's Liberty

# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros' Liberty is one view for every corner, so their own delays get
# the larger derate of a typical-only view.
set macro_views [get_lib_cells -quiet */fakeram_256x64]
if {[llength $macro_views]} {
  set_timing_derate -early 0.90 -cell_delay $macro_views
  set_timing_derate -late 1.10 -cell_delay $macro_views
}

# DRIVERS AND LOADS
# Every port faces a register of the spine or of its crossbar slice, so
# a drive-4 buffer and a few flop pins of wire stand for the outside.
set port_driver BUFx4_ASAP7_75t_R
set port_load 4
set_driving_cell -lib_cell $port_driver -pin Y [get_ports -filter "direction == input"]
set_load $port_load [all_outputs]

# PARTITION BUDGETS
# Every engine port is registered on both sides of the boundary, and the
# spine's register is placed beside the port, so the period is split evenly:
# half for the wire and logic outside, half inside.
set half_period [expr {0.5 * $clock_period}]
set outside [at_mean_arrival clk]

# BEAT AND JOB INTERFACE
set beat_inputs [get_ports {beat_valid beat_info[*] beat_data[*] job_valid job_info[*] block_valid block_data[*]}]
set_input_delay {*}$outside -max $half_period $beat_inputs
set_input_delay {*}$outside -min 0 $beat_inputs
set credit_outputs [get_ports {beat_credit job_credit}]
set_output_delay {*}$outside -max $half_period $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# LLR INTERFACE
set llr_outputs [get_ports {llr_valid llr_data[*] llr_info[*]}]
set_output_delay {*}$outside -max $half_period $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs
set_input_delay {*}$outside -max $half_period [get_ports llr_ready]
set_input_delay {*}$outside -min 0 [get_ports llr_ready]

# RESET
# The spine delivers rst_n from its last reset register stage.
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN CHAINS
set_input_delay {*}$outside -max $half_period [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SPARE PORTS
# Tied on both sides until a metal-only change uses them; they carry the
# budget of every other port, so such a change is timed as the rest.
set_input_delay {*}$outside -max $half_period [get_ports {spare_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {spare_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {spare_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {spare_out[*]}]
