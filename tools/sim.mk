# Simulator runs of the project's own.
SIM_DIR := build/sim
SIM_FILES = $(PRC_RTL) tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/nias_prc_tb.sv

.PHONY: sim4

# Four states from the start: the testbench's output checks fail on any
# control output that is unknown after reset.
sim4:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/sim4.f
	poppy sim -f $(SIM_DIR)/sim4.f --top nias_prc_tb --seed 1 +test=segment +period_ns=1 > $(SIM_DIR)/sim4.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/sim4.log; exit 1; }
	tail -1 $(SIM_DIR)/sim4.log | grep -x "BENCH PASS"

# BENCH RUNS
# $(call bench_runs,FILES,TOP,RUNS,DIR,JOBS) runs the testbench once for each
# line of RUNS (a name, then its plusargs), JOBS at a time, into DIR/NAME.log.
bench_runs = while read -r name plusargs; do \
    echo "poppy sim -f $(1) --top $(2) --seed 1 $$plusargs > $(4)/$$name.log 2>&1"; \
  done < $(3) | xargs -P $(5) -I{} bash -c {}

# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS) runs one testbench with a fixed
# seed and keeps its log.
simulate = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(4) > $(3) 2>&1
