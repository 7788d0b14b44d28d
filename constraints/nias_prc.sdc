source /opt/signoff/sdc.tcl

# UNITS: ps and fF, as in the kit's Liberty

# CLOCK MARGINS
foreach clock {clk pclk} {
  set_clock_uncertainty -setup 30 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
  set_clock_transition 20 [get_clocks $clock]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The neighbouring blocks drive every input from a drive-4 buffer and load
# every output with a few flop pins and their wire.
set port_driver BUFx4_ASAP7_75t_R
set port_load 4
set_driving_cell -lib_cell $port_driver -pin Y [get_ports -filter "direction == input"]
set_load $port_load [all_outputs]

# CORE CLOCK
set core_outside [at_mean_arrival clk]

# RE INGRESS
# The RE source has 400 ps of the cycle; re_ready and re_stream_ready go
# back to the same source and get the same share.
set re_budget 400
set re_inputs [get_ports {re_valid re_data[*] re_tag[*]}]
set re_outputs [get_ports {re_ready re_stream_ready[*]}]
set_input_delay {*}$core_outside -max $re_budget $re_inputs
set_input_delay {*}$core_outside -min 0 $re_inputs
set_output_delay {*}$core_outside -max $re_budget $re_outputs
set_output_delay {*}$core_outside -min 0 $re_outputs

# DESCRIPTORS
# The scheduler's descriptor path has 550 ps, desc_ready included.
set desc_budget 550
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max $desc_budget $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# LLR OUTPUT
# The LDPC decoder takes 500 ps after the LLR outputs, and llr_ready
# arrives 500 ps into the cycle.
set llr_budget 500
set llr_outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_output_delay {*}$core_outside -max $llr_budget $llr_outputs
set_output_delay {*}$core_outside -min 0 $llr_outputs
set_input_delay {*}$core_outside -max $llr_budget [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]

# APB
# The APB bridge has 4.5 ns of the 10 ns cycle in each direction.
set apb_outside [at_mean_arrival pclk]
set apb_budget 4500
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN CHAINS
# Chains shift in their own domain: the last chain is the APB one.
set scan_chain_count [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_chain_count - 1} {
    set outside $apb_outside
    set shift_budget [expr {0.5 * $apb_period}]
  } else {
    set outside $core_outside
    set shift_budget [expr {0.5 * $core_period}]
  }
  set_input_delay {*}$outside -max $shift_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $shift_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# rst_n and presetn are asynchronous at the pins. rst_n feeds only two-flop
# synchronizers (in both domains). presetn feeds its synchronizer and also
# resets the APB slave's registers directly and gates pready, so that no
# access starts or completes while it is low; the synchronizer holds that
# reset for two edges after the pin rises. Each reset path is bounded to one
# core period and has no hold check.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_ports $core_period
# pready falls with presetn within the same core period; the bound adds the
# APB output budget, which the path to the port also counts
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_ports pready] [expr {$core_period + $apb_budget}]
# no hold across an asynchronous reset pin
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSING
# The configuration handshake holds its data for two synchronizer delays
# before the other side samples it, so one core period bounds every path
# between the domains with that margin to spare.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# the same bound for the acknowledge, read data and reload request
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
