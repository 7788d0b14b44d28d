SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3

include flow/flow.mk
include flow/top.mk
include tools/sim.mk

.PHONY: help ci model-check lint signoff handoff

help:
	@echo "make ci            every CI step (model, sources, partition through placement, equivalence, early sign-off)"
	@echo "make model-check   reference model unit checks and regeneration of the case files"
	@echo "make lint          lint of both levels"
	@echo "make sim4          short four-state simulation: no control output unknown after reset"
	@echo "make synth         synthesis of both levels"
	@echo "make engine-place  partition through detailed placement"
	@echo "make top           top level through placement"
	@echo "make signoff      every level from the sources to GDS, sign-off of each level and the own checks"
	@echo "make handoff      the hand-off views in build/handoff (GDS, LEF, Liberty, netlists, SPEF, SDC, stage report)"
	@echo "make checks       own checks: scan shift, flat timing, partition boundary, IR shares"
	@echo "make checks-fails  each own check on a damaged input, which it must fail"

ci:
	bash scripts/ci.sh

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module nias_prc $(PRC_RTL) tb/models/*.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module nias_engine $(ENGINE_RTL) tb/models/*.sv
include flow/backend.mk
include flow/checks.mk

# FULL BUILD AND SIGN-OFF
# The partition is signed off first, since the top's levels check reads its
# run. Every step runs even after a failure; the target fails unless each
# level gives SIGNOFF PASS and the own checks pass on these two runs. Each
# run renews its rows of runs/signoff.csv.
signoff:
	@failed=""; \
	for step in engine-backend engine-signoff top-eco top-signoff checks; do \
	  $(MAKE) --no-print-directory $$step SIGNOFF_RECORD=--record \
	    ENGINE_SIGNOFF_DIR=build/signoff/nias_engine TOP_SIGNOFF_DIR=build/signoff/nias_prc || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "both levels SIGNOFF PASS, own checks pass"

# HAND-OFF VIEWS
HANDOFF := build/handoff
handoff: engine-backend top-eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/nias_prc $(HANDOFF)/nias_engine $(HANDOFF)/sdc
	cp $(TOP_ECO_DIR)/6_final.gds $(TOP_ECO_DIR)/6_final.v $(HANDOFF)/nias_prc/
	cp $(ENGINE)/6_final.gds $(ENGINE)/6_final.v $(HANDOFF)/nias_engine/
	@# Parasitics of each corner from the level's sign-off run, which reads the
	@# final layout (the top's after its ECO); else the flow's own extraction.
	for level in nias_prc:$(TOP_DIR) nias_engine:$(ENGINE); do \
	  name=$${level%%:*}; folder=build/signoff/$$name/parasitics; \
	  if ls $$folder/*.spef > /dev/null 2>&1; then \
	    for spef in $$folder/*.spef; do cp $$spef $(HANDOFF)/$$name/$${name}_$$(basename $$spef); done; \
	  else cp $${level#*:}/6_final.spef $(HANDOFF)/$$name/; fi; \
	done
	cp $(ENGINE)/views/nias_engine.lef $(ENGINE)/views/nias_engine_*.lib $(HANDOFF)/nias_engine/
	cp constraints/*.sdc $(HANDOFF)/sdc/
	cat $(ENGINE)/stage_*.txt $(TOP_DIR)/stage_*.txt > $(HANDOFF)/stage_report.txt
	ls -R $(HANDOFF)
