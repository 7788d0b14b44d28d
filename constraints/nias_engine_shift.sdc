# CLOCK
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Shift mode holds scan enable high, so only the chains and the held macros are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nias_engine.sdc]
