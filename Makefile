SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3

include flow/flow.mk
include flow/top.mk
include tools/sim.mk

.PHONY: help ci model-check lint

help:
	@echo "make ci            every CI step (model, sources, partition through placement, equivalence, early sign-off)"
	@echo "make model-check   reference model unit checks and regeneration of the case files"
	@echo "make lint          lint of both levels"
	@echo "make sim4          short four-state simulation: no control output unknown after reset"
	@echo "make synth         synthesis of both levels"
	@echo "make engine-place  partition through detailed placement"
	@echo "make top           top level through placement"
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
