# CLOCKS
set core_period 1000
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Synthesis and layout leave scan enable free and time it as a port, so that
# shift paths get their hold repair; the sign-off modes fix it by case analysis.
source [file join [file dirname [info script]] nias_prc.sdc]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# The partitions' registers sit earlier on the clock than the spine's, so
# the block timed flat takes its ports' mean clock arrival 7.4 ps (FF)
# before the one that the top alone gives (run t17c2). The layout repairs
# the hold of the core clock's data inputs against a reference 10 ps
# earlier, so that they hold against either mean.
set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports {re_valid re_data[*] re_tag[*] desc_valid desc_data[*] llr_ready}]

# Scan enable changes only while both clocks run at the shift period, and
# then stays put for a whole shift period before the next edge. The flow
# gives it that period to reach every flop in either domain, since at the
# core period its tree to 72,000 scan flops costs thousands of repair cells
# on paths that neither sign-off mode times. The scan shift bench asserts
# the rule at every clock edge.
set shift_period 10000
set_max_delay -ignore_clock_latency -from [get_ports scan_en] $shift_period

# The scan ports carry data only in shift mode: with scan enable low the
# first flop of every chain ignores its scan input, which the equivalence
# proof with scan enable at 0 and the scan ports removed shows. Sign-off
# times them in shift mode alone, so the flow bounds them by one shift
# period rather than buying setup on them at the core period. The shift
# mode's half-period port budgets are the tighter check and stay sign-off's.
set_max_delay -from [get_ports {scan_in[*]}] $shift_period
set_max_delay -to [get_ports {scan_out[*]}] $shift_period
