# CLOCKS
set core_period 1000
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Functional mode keeps the scan multiplexers and clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] nias_prc.sdc]

# SCAN PORTS
# The scan ports carry data only in shift mode. With scan_en held low the first
# flop of every chain ignores its scan input, which the equivalence proof of
# the placed netlist with scan_en at 0 and the scan ports removed shows, and
# nothing outside reads the scan outputs in this mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
