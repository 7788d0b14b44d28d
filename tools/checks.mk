CHECK_THREADS ?= 4

# $(call scan_simulate,FILE_LIST,LOG)
# Four-state run of a scan shift bench with the cells' timing off. One line,
# so that a recipe can read its exit status.
scan_simulate = poppy sim -f $(1) --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1 > $(2) 2>&1

# $(call timing_session,SCRIPT,LOG,ENVIRONMENT)
# Flat timing and boundary sessions read netlists and SPEF only.
timing_session = env $(3) laypnr -threads $(CHECK_THREADS) -exit -no_splash -log $(2) $(1) > /dev/null

# $(call estimate_session,SCRIPT,LOG,ENVIRONMENT)
# laypnr's estimate_parasitics -spef_file wrote values off by orders of
# magnitude under the units it declared (STA-3497 on reading: "net _000005_
# has a capacitance above 1 uF"), so OpenROAD estimates from the placed DEF.
estimate_session = env $(3) openroad -threads $(CHECK_THREADS) -exit -no_splash -log $(2) $(1) > /dev/null
