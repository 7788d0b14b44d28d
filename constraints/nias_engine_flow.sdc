# CLOCK
set clock_period 1000
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Synthesis and layout leave scan enable free and time it as a port, so that
# shift paths get their hold repair; the sign-off modes fix it by case analysis.
source [file join [file dirname [info script]] nias_engine.sdc]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $clock_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
