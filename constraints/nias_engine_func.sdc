# CLOCK
set clock_period 1000
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Functional mode keeps the scan multiplexers and clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] nias_engine.sdc]
