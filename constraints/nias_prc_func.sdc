# CLOCKS
set core_period 1000
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Functional mode keeps the scan multiplexers and clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] nias_prc.sdc]
