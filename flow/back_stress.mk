# BACK END STRESS
# The back end's own testbench, built by Verilator and run by the simulator
# with one fixed seed. A run passes when its last line is BACK STRESS PASS;
# the lines that Verilator adds after the finish, each starting with "- ",
# are left out.
BACK_STRESS_DIR := build/back_stress
BACK_STRESS_FILES := rtl/nias_pkg.sv rtl/nias_eng_b_setup.sv rtl/nias_eng_deinterleaver.sv \
  rtl/nias_eng_aligner.sv rtl/nias_eng_b_bank.sv rtl/nias_eng_combiner.sv rtl/nias_eng_softbuf.sv \
  rtl/nias_eng_drain.sv rtl/nias_eng_back.sv rtl/nias_sram_256x64.sv rtl/nias_clock_gate.sv \
  tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  tb/nias_eng_back_tb.sv
BACK_STRESS_ARGS ?= +seed=1
BACK_STRESS_JOBS ?= 4

.PHONY: back-stress back-stress-verilator back-stress-sim

back-stress: back-stress-verilator back-stress-sim

back-stress-verilator:
	@mkdir -p $(BACK_STRESS_DIR)
	verilator --binary --timing -j $(BACK_STRESS_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module nias_eng_back_tb --Mdir $(BACK_STRESS_DIR)/verilator $(BACK_STRESS_FILES) \
	  > $(BACK_STRESS_DIR)/verilator_build.log 2>&1 || { tail -20 $(BACK_STRESS_DIR)/verilator_build.log; exit 1; }
	$(BACK_STRESS_DIR)/verilator/Vnias_eng_back_tb $(BACK_STRESS_ARGS) > $(BACK_STRESS_DIR)/verilator.log 2>&1; \
	  grep -E "^(SET|FIGURE|THROUGHPUT|claim|checked|STALLED|MISMATCH|WATCHDOG)" $(BACK_STRESS_DIR)/verilator.log | head -60; \
	  grep -v '^- ' $(BACK_STRESS_DIR)/verilator.log | tail -1 | grep -x "BACK STRESS PASS"

back-stress-sim:
	@mkdir -p $(BACK_STRESS_DIR)
	printf '%s\n' $(BACK_STRESS_FILES) > $(BACK_STRESS_DIR)/files.f
	$(call simulate,$(BACK_STRESS_DIR)/files.f,nias_eng_back_tb,$(BACK_STRESS_DIR)/sim.log,$(BACK_STRESS_ARGS)); \
	  grep -E "^(SET|FIGURE|THROUGHPUT|claim|checked|STALLED|MISMATCH|WATCHDOG)" $(BACK_STRESS_DIR)/sim.log | head -60; \
	  tail -1 $(BACK_STRESS_DIR)/sim.log | grep -x "BACK STRESS PASS"

# THROUGHPUT
# Judges the simulator's run above: no code block whose pieces each span
# 2,048 REs or more may hold the source back. A miss that stands in
# signoff/pending under back_end_throughput is open, not failed; a listed row
# whose check passes fails, because the row must then be taken out. A log
# without its THROUGHPUT line fails.
.PHONY: throughput throughput-check

throughput: back-stress-sim throughput-check

throughput-check:
	@line=$$(grep -E '^THROUGHPUT (MET|MISS)' $(BACK_STRESS_DIR)/sim.log 2>/dev/null | tail -1); \
	listed=$$(grep -cE '^back_end_throughput[[:space:]]' signoff/pending); \
	echo "$${line:-no THROUGHPUT line in $(BACK_STRESS_DIR)/sim.log}"; \
	case "$$line:$$listed" in \
	  "THROUGHPUT MET"*:0) echo "THROUGHPUT CHECK PASS" ;; \
	  "THROUGHPUT MET"*) echo "THROUGHPUT CHECK FAIL: met, but back_end_throughput still stands in signoff/pending"; exit 1 ;; \
	  "THROUGHPUT MISS"*:0) echo "THROUGHPUT CHECK FAIL"; exit 1 ;; \
	  "THROUGHPUT MISS"*) echo "THROUGHPUT CHECK OPEN: back_end_throughput stands in signoff/pending" ;; \
	  *) echo "THROUGHPUT CHECK FAIL: the run gave no verdict"; exit 1 ;; \
	esac
