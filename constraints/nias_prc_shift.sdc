# CLOCKS
# Both domains shift at 100 MHz.
set core_period 10000
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Shift mode holds scan enable high, so only the chains and the held macros are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nias_prc.sdc]
