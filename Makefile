SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3

include flow/flow.mk
include flow/top.mk
include tools/sim.mk
include flow/back_stress.mk

.PHONY: help ci model-check lint signoff handoff release

help:
	@echo "make ci            every CI step (model, sources, partition through placement, equivalence, early sign-off)"
	@echo "make model-check   reference model unit checks and regeneration of the case files"
	@echo "make lint          lint of both levels"
	@echo "make sim4          short four-state simulation: no control output unknown after reset"
	@echo "make back-stress   the back end's own testbench at one RE per cycle: stall cycles and combined contents"
	@echo "make throughput    the back end's testbench in the simulator, judged on every code block of 2,048 REs or more"
	@echo "make synth         synthesis of both levels"
	@echo "make engine-place  partition through detailed placement"
	@echo "make top           top level through placement"
	@echo "make signoff      every level from the sources to GDS, sign-off of each level and the own checks"
	@echo "make release      the release bars at each level, on the layouts of the last make signoff"
	@echo "make handoff      the hand-off views in build/handoff (GDS, LEF, Liberty, netlists, SPEF, SDC, stage report),"
	@echo "                  the top's from a metal-only change HANDOFF_ECO=NAME if one is named"
	@echo "make handoff-fails  each readback of the hand-off views on a damaged view, which it must fail"
	@echo "make checks       own checks: scan shift, flat timing, partition boundary, layer plan, IR shares"
	@echo "make eco ECO=NAME  the metal-only change eco/NAME/edits.txt on the released layout, in build/eco/NAME"
	@echo "make eco-checks ECO=NAME  the own checks and the scan order check on a changed top"
	@echo "make checks-fails  each own check on a damaged input, which it must fail"
	@echo "make eco-spares ECO=NAME  the change's spare map with its used spares marked, checked against release 1.3's"
	@echo "make eco-image ECO=NAME   pictures of the change's wiring and used spares, whole and zoomed"
	@echo "make eco-spares-fails, eco-image-fails  the same on a damaged input, which they must fail"
	@echo "make spare-plan   the spare group, its reach, power and totals per level from the Liberty tables"
	@echo "make spare-plan-fails  the spare plan on a library without its buffer and on an unreadable table"
	@echo "make spares       each level's spare map at every stage after placement, checked against the placement's"
	@echo "make spare-map-fails  the spare map and the stage report on a damaged partition layout, which they must fail"
	@echo "make top-spare-map-fails  the spare map on the top's chains with a pclk spare flop in a clk chain, which it must fail"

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
include flow/spares.mk
include flow/eco.mk

# FULL BUILD AND SIGN-OFF
# The partition is signed off first, since the top's levels check reads its
# run, then the top, then the own checks on both and the back end's
# throughput. Every step runs even after a failure; the target fails unless
# every level gives SIGNOFF PASS and the own checks pass or stand open in
# signoff/pending, and it then names what is open. Each run renews its rows
# of runs/signoff.csv.
signoff:
	@mkdir -p build/signoff
	@{ git rev-parse --short=12 HEAD; git status --porcelain --untracked-files=no -- . ":(exclude)runs/signoff.csv" | grep -q . && echo "with local changes"; } \
	  | paste -sd' ' > build/signoff/closing_commit.txt
	@failed=""; \
	for step in engine-backend engine-signoff top-eco top-signoff; do \
	  $(MAKE) --no-print-directory $$step SIGNOFF_RECORD=--record || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory throughput > build/signoff/throughput.log 2>&1 || failed="$$failed throughput"; \
	cat build/signoff/throughput.log; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	if grep -q '^THROUGHPUT CHECK OPEN' build/signoff/throughput.log; then \
	  echo "every level SIGNOFF PASS, own checks pass; open in signoff/pending: back_end_throughput"; \
	else \
	  echo "every level SIGNOFF PASS, own checks pass"; \
	fi

# RELEASE
# The release bars on the layouts that the last make signoff built: the
# partition, then the top, each run in a folder of its own. The partition
# goes first, since the top's levels check reads its whole run. release-eco
# runs the bars on a metal-only change ECO=NAME built by make eco.
RELEASE_THREADS ?= $(THREADS)
.PHONY: release-engine release-top release-eco
release: release-engine release-top
release-engine:
	signoff run signoff/nias_engine.toml --release --out build/signoff/release_nias_engine -j $(RELEASE_THREADS) \
	  | tee build/signoff/release_nias_engine.log
	tail -1 build/signoff/release_nias_engine.log | grep -q '^SIGNOFF PASS'
release-top:
	signoff run signoff/nias_prc.toml --release --out build/signoff/release_nias_prc -j $(RELEASE_THREADS) \
	  | tee build/signoff/release_nias_prc.log
	tail -1 build/signoff/release_nias_prc.log | grep -q '^SIGNOFF PASS'
release-eco:
	signoff run signoff/eco_$(ECO).toml --release --out build/signoff/release_eco_$(ECO) \
	  -j $(RELEASE_THREADS) | tee build/signoff/release_eco_$(ECO).log
	tail -1 build/signoff/release_eco_$(ECO).log | grep -q '^SIGNOFF PASS'

# HAND-OFF VIEWS
# Made from the layouts that the last make signoff built and judged; see
# flow/handoff.mk. handoff-fails shows each readback failing on a damaged view.
# HANDOFF_ECO=NAME takes the top's views from a metal-only change built by
# make eco, whose spare map is made first.
HANDOFF_ECO ?=
.PHONY: handoff-fails
handoff handoff-fails:
	$(if $(HANDOFF_ECO),$(MAKE) --no-print-directory eco-spares ECO=$(HANDOFF_ECO))
	$(MAKE) --no-print-directory -f flow/handoff.mk $@ HANDOFF_ECO=$(HANDOFF_ECO)
