# METAL-ONLY ECO
# make eco ECO=NAME implements eco/NAME/edits.txt on a level's released
# routed layout and writes only under build/eco/NAME. A name that starts
# with top_ changes the top, any other name the partition. The released
# layout is read by content and never made a prerequisite, so that no rule
# of the main flow runs here. A file eco/NAME/level holding "top" also names
# a change of the top.
ECO ?=
ECO_DIR := build/eco/$(ECO)
ECO_SOURCE := eco/$(ECO)
ECO_LEVEL := $(or $(strip $(shell cat $(ECO_SOURCE)/level 2>/dev/null)),$(if $(filter top_%,$(ECO)),top,engine))
ECO_THREADS ?= $(THREADS)
# A change may set its own stage settings, such as its hold margin in ps.
-include $(ECO_SOURCE)/settings.mk
ECO_HOLD_ROUNDS ?= 3
ECO_HOLD_MARGIN ?= 0
ECO_SIGNOFF_FLAGS ?=
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

ifeq ($(ECO_LEVEL),top)
ECO_START ?= build/top/eco/6_final
ECO_CHAINS ?= $(TOP_CHAINS)
ECO_RELEASED_SYNTH ?= build/prc/synth/nias_prc.v
ECO_DESIGN := nias_prc
ECO_EXTRA_LEFS := $(TOP_PARTITION_LEF)
ECO_CORNER_ENV := PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB_SS=$(TOP_PARTITION_LIB) \
  PARTITION_LIB_FF=$(TOP_PARTITION_LIB_FF) PARTITION_LIB_TT=$(TOP_PARTITION_LIB_TT) EXTRA_LEFS=
else
ECO_START ?= build/engine/6_final
ECO_CHAINS ?= $(ENGINE_CHAINS)
ECO_RELEASED_SYNTH ?= build/engine/synth/nias_engine.v
ECO_DESIGN := nias_engine
ECO_EXTRA_LEFS :=
ECO_CORNER_ENV :=
endif
ECO_ENV := SETTINGS=flow/$(ECO_LEVEL)_settings.tcl ECO_OUT=$(ECO_DIR) EXTRA_LEFS="$(ECO_EXTRA_LEFS)"
ECO_TIMING_ENV := CORNERS_SCRIPT=flow/$(ECO_LEVEL)_corners.tcl LIBS_DIR=$(LIBS_DIR) CORNERS="SS FF" \
  TOUCHED=$(ECO_DIR)/touched_nets.txt EXTRA_LEFS= $(ECO_CORNER_ENV)
ECO_MODES := func shift
ECO_SCRIPTS := flow/eco_edit.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_timing.tcl scripts/eco_splice.py \
  scripts/eco_summary.py

.PHONY: eco eco-check eco-fails eco-pick eco-views eco-signoff eco-scan-check

eco-check:
	@test -n "$(ECO)" || { echo "name the change: make eco ECO=NAME"; exit 1; }
	@test -f $(ECO_SOURCE)/edits.txt || { echo "no $(ECO_SOURCE)/edits.txt"; exit 1; }
	@test -f $(ECO_START).odb -a -f $(ECO_START).def || { echo "no released layout at $(ECO_START)"; exit 1; }

# FUNCTIONAL CHANGE
# The patches in eco/NAME are applied to a copy of rtl, tb and tests/cases in
# build/eco/NAME/src: rtl.patch to the RTL, bench.patch to the testbench and
# its cases. The change's design description points into the copy and adds
# the runs of eco/NAME/tests.txt, and the patched RTL is synthesized as the
# change's own netlist. Without rtl.patch the released netlist stands.
ECO_PATCH := $(wildcard $(ECO_SOURCE)/rtl.patch)
ECO_BENCH_PATCH := $(wildcard $(ECO_SOURCE)/bench.patch)
ECO_TESTS := $(wildcard $(ECO_SOURCE)/tests.txt)
ECO_CASE_GENERATOR := $(wildcard $(ECO_SOURCE)/gen_cases.py)
ECO_SRC := $(ECO_DIR)/src
ECO_LOCKED_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/cases/*/*.hex)
$(ECO_DIR)/inputs.sum: $(ECO_START).def $(ECO_SOURCE)/edits.txt $(ECO_PATCH) $(ECO_SCRIPTS) FORCE
	$(content_sum)

# The case files that bench.patch adds are generated; the generator beside the
# patch must write the same files again.
$(ECO_DIR)/design.json: $(ECO_PATCH) $(ECO_BENCH_PATCH) $(ECO_TESTS) $(ECO_CASE_GENERATOR) $(ECO_LOCKED_SOURCES) \
  designs/$(ECO_DESIGN).json scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	$(foreach patch,$(ECO_PATCH) $(ECO_BENCH_PATCH),patch -p1 -s -d $(ECO_SRC) < $(patch) &&) true
	$(if $(ECO_CASE_GENERATOR),$(PYTHON) $(ECO_CASE_GENERATOR) --check $(ECO_SRC)/tests/cases)
	$(PYTHON) scripts/eco_design.py describe --design designs/$(ECO_DESIGN).json --src $(ECO_SRC) \
	  $(if $(ECO_TESTS),--tests $(ECO_TESTS)) --out $@ --files $(ECO_DIR)/files.f

ifneq ($(ECO_PATCH),)
$(ECO_DIR)/synth/$(ECO_DESIGN).v: $(ECO_DIR)/design.json
	$(call synthesize,$(ECO_DESIGN),$(ECO_DIR)/files.f,constraints/$(ECO_DESIGN)_flow.sdc,$(ECO_DIR)/synth,effort=medium $(if $(filter top,$(ECO_LEVEL)),blackbox=nias_engine))
else
$(ECO_DIR)/synth/$(ECO_DESIGN).v: $(ECO_START).def $(ECO_DIR)/design.json
	mkdir -p $(dir $@)
	cp $(ECO_RELEASED_SYNTH) $@
endif

# CHANGE'S BENCH
# make eco-bench runs every run of the change's design description in the
# simulator on the patched RTL, ECO_THREADS at a time, and fails on any run
# whose log does not end in BENCH PASS. make eco-mutants then runs the same
# bench on each deliberate bug of eco/NAME/mutants, and fails unless every
# one of them fails a run.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_MUTANTS := $(basename $(notdir $(wildcard $(ECO_SOURCE)/mutants/*.patch)))
.PHONY: eco-bench eco-mutants eco-mutant-run

define eco_bench_runs
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/eco_design.py bench --design $(ECO_DIR)/design.json --rtl $(1) --out $(2)
	@started=$$(date +%s); \
	$(call bench_runs,$(2)/files.f,$$(cat $(2)/top.txt),$(2)/runs.txt,$(2),$(ECO_THREADS)); \
	echo "bench $(3): $$(( $$(date +%s) - started )) s, $(ECO_THREADS) runs at a time" | tee $(2)/time.txt
	@cd $(2) && while read -r name plusargs; do \
	  if tail -1 $$name.log | grep -qx "BENCH PASS"; then echo "PASS $$name"; \
	  else echo "FAIL $$name: $$({ grep -m1 -h '^BENCH FAIL' $$name.log || tail -1 $$name.log; } | cut -c1-200)"; fi; \
	done < runs.txt | tee summary.txt
endef

eco-bench: $(ECO_DIR)/design.json
	$(call eco_bench_runs,$(ECO_SRC)/rtl,$(ECO_BENCH_DIR),on the patched RTL)
	! grep -q '^FAIL' $(ECO_BENCH_DIR)/summary.txt

eco-mutants: eco-bench
	@test -n "$(ECO_MUTANTS)" || { echo "no mutants in $(ECO_SOURCE)/mutants"; exit 1; }
	@failed=""; \
	for mutant in $(ECO_MUTANTS); do \
	  $(MAKE) --no-print-directory eco-mutant-run ECO=$(ECO) MUTANT=$$mutant > $(ECO_DIR)/mutants_$$mutant.log 2>&1; \
	  caught=$$(grep '^FAIL' $(ECO_DIR)/mutants/$$mutant/bench/summary.txt | cut -d' ' -f2 | tr -d : | xargs); \
	  if [ -n "$$caught" ]; then echo "CAUGHT $$mutant by $$caught"; else echo "SURVIVED $$mutant"; failed="$$failed $$mutant"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "mutants not caught:$$failed"; exit 1; }

# The change's bench on the released RTL, which it must fail.
.PHONY: eco-bench-fails
eco-bench-fails: $(ECO_DIR)/design.json
	$(call eco_bench_runs,rtl,$(ECO_DIR)/released/bench,on the released RTL)
	grep -q '^FAIL' $(ECO_DIR)/released/bench/summary.txt

# One mutant on its own: a copy of the patched RTL with the mutant's patch on it.
eco-mutant-run:
	rm -rf $(ECO_DIR)/mutants/$(MUTANT) && mkdir -p $(ECO_DIR)/mutants/$(MUTANT)
	cp -r $(ECO_SRC)/rtl $(ECO_DIR)/mutants/$(MUTANT)/
	patch -p1 -s -d $(ECO_DIR)/mutants/$(MUTANT) < $(ECO_SOURCE)/mutants/$(MUTANT).patch
	$(call eco_bench_runs,$(ECO_DIR)/mutants/$(MUTANT)/rtl,$(ECO_DIR)/mutants/$(MUTANT)/bench,with $(MUTANT))

# EDITS, ROUTING AND SPLICE
# Each round applies the edit list, and the hold repairs that the last
# round wrote, to the released layout afresh. Rounds end when no touched
# path misses hold at either corner in either mode.
$(ECO_DIR)/6_final.def: $(ECO_DIR)/inputs.sum
	@$(MAKE) --no-print-directory eco-check
	rm -f $(ECO_DIR)/hold_edits.txt $(ECO_DIR)/6_final.def
	mkdir -p $(ECO_DIR)/timing
	@date +%s > $(ECO_DIR)/started.txt
	@round=1; touch $(ECO_DIR)/hold_edits.txt; \
	while :; do \
	  echo "ECO round $$round"; \
	  $(MAKE) --no-print-directory eco-round ECO=$(ECO) || exit 1; \
	  before=$$(wc -l < $(ECO_DIR)/hold_edits.txt); \
	  for mode in $(ECO_MODES); do \
	    $(MAKE) --no-print-directory eco-timing ECO=$(ECO) ECO_MODE=$$mode ECO_WHICH=final ECO_HOLD=1 || exit 1; \
	  done; \
	  after=$$(wc -l < $(ECO_DIR)/hold_edits.txt); \
	  [ $$after -eq $$before ] && break; \
	  [ $$round -ge $(ECO_HOLD_ROUNDS) ] && { echo "hold still missed after $$round rounds"; exit 1; }; \
	  round=$$((round + 1)); \
	done
	for mode in $(ECO_MODES); do \
	  $(MAKE) --no-print-directory eco-timing ECO=$(ECO) ECO_MODE=$$mode ECO_WHICH=start || exit 1; \
	done
	@echo "seconds: $$(( $$(date +%s) - $$(cat $(ECO_DIR)/started.txt) ))" | tee $(ECO_DIR)/time.txt

.PHONY: eco-round eco-timing
eco-round:
	$(call layout,flow/eco_edit.tcl,$(ECO_DIR)/eco_edit.log,START_ODB=$(ECO_START).odb \
	  EDITS="$(ECO_SOURCE)/edits.txt $(ECO_DIR)/hold_edits.txt" ECO_OUT=$(ECO_DIR) CHAINS=$(ECO_CHAINS))
	$(call layout,flow/eco_route.tcl,$(ECO_DIR)/eco_route.log,$(ECO_ENV))
	$(PYTHON) scripts/eco_splice.py --start $(ECO_START).def --patched $(ECO_DIR)/patched.def \
	  --routed $(ECO_DIR)/routed_scratch.def --touched $(ECO_DIR)/touched_nets.txt --removed $(ECO_DIR)/removed_nets.txt \
	  --tech-lef $(ECO_TECH_LEF) --out $(ECO_DIR)/6_final.def --report $(ECO_DIR)/wiring.txt
	$(call layout,flow/eco_final.tcl,$(ECO_DIR)/eco_final.log,$(ECO_ENV))

# TIMING
# Both corners in each mode, for the released layout and the change.
ECO_MODE ?= func
ECO_WHICH ?= final
eco-timing:
	$(call layout,flow/eco_timing.tcl,$(ECO_DIR)/timing/$(ECO_WHICH)_$(ECO_MODE).log,$(ECO_TIMING_ENV) \
	  DEF=$(if $(filter start,$(ECO_WHICH)),$(ECO_START).def,$(ECO_DIR)/6_final.def) \
	  MODE_SDC=constraints/$(ECO_DESIGN)_$(ECO_MODE).sdc REPORT=$(ECO_DIR)/timing/$(ECO_WHICH)_$(ECO_MODE).txt \
	  $(if $(ECO_HOLD),HOLD_EDITS=$(ECO_DIR)/hold_edits.txt HOLD_MARGIN=$(ECO_HOLD_MARGIN)))

# REFUSALS
# The stage must refuse an edit that moves a clock pin (a spare flop's
# where the layout has one), and the splice must fail when a net outside
# the edit list differs from the released layout.
eco-fails: $(ECO_DIR)/6_final.def
	rm -rf $(ECO_DIR)/bad && mkdir -p $(ECO_DIR)/bad
	flop=$$(awk '/^COMPONENTS/{c=1} c && $$2 ~ /^spare_g[0-9]+_ff[0-9]+$$/ {print $$2; exit}' $(ECO_START).def); \
	[ -n "$$flop" ] || flop=$$(awk '/^COMPONENTS/{c=1} c && $$3 ~ /^SDFH/ {print $$2; exit}' $(ECO_START).def); \
	printf 'connect %s/CLK %s\n' "$$flop" "$$(head -1 $(ECO_DIR)/touched_nets.txt)" > $(ECO_DIR)/bad/edits.txt
	cat $(ECO_DIR)/bad/edits.txt
	! $(call layout_status,flow/eco_edit.tcl,$(ECO_DIR)/bad/eco_edit.log,START_ODB=$(ECO_START).odb \
	  EDITS=$(ECO_DIR)/bad/edits.txt ECO_OUT=$(ECO_DIR)/bad CHAINS=$(ECO_CHAINS))
	grep "ECO refused: .*clock pin" $(ECO_DIR)/bad/eco_edit.log
	net=$$(awk '/^NETS /{getline; print $$2; exit}' $(ECO_DIR)/patched.def); \
	! grep -qxF "$$net" $(ECO_DIR)/touched_nets.txt
	awk '/^NETS /{nets=1} nets && !done && /\+ ROUTED/ {sub(/\( [0-9]+ /, "( 7 "); done=1} {print}' \
	  $(ECO_DIR)/patched.def > $(ECO_DIR)/bad/patched.def
	! $(PYTHON) scripts/eco_splice.py --start $(ECO_START).def --patched $(ECO_DIR)/bad/patched.def \
	  --routed $(ECO_DIR)/routed_scratch.def --touched $(ECO_DIR)/touched_nets.txt --removed $(ECO_DIR)/removed_nets.txt \
	  --tech-lef $(ECO_TECH_LEF) --out $(ECO_DIR)/bad/6_final.def --report $(ECO_DIR)/bad/wiring.txt
	grep "rerouted outside the edit list: 1 " $(ECO_DIR)/bad/wiring.txt

# SPARE FLOP PICK
# make eco-pick ECO=NAME REGISTER=INSTANCE [LOADS="INST/PIN ..."] ranks the
# unused spare flops for a clone of the register on the released layout.
# The constraints leave scan enable free, so the spare gates pass the clock.
REGISTER ?=
LOADS ?=
eco-pick:
	@test -n "$(REGISTER)" || { echo "name the register: REGISTER=INSTANCE"; exit 1; }
	mkdir -p $(ECO_DIR)
	$(call layout,flow/eco_pick.tcl,$(ECO_DIR)/pick.log,CORNERS_SCRIPT=flow/$(ECO_LEVEL)_corners.tcl LIBS_DIR=$(LIBS_DIR) \
	  CORNERS=FF $(ECO_CORNER_ENV) DEF=$(ECO_START).def MODE_SDC=constraints/$(ECO_DESIGN)_flow.sdc \
	  REGISTER='$(REGISTER)' LOADS='$(LOADS)' REPORT=$(ECO_DIR)/pick.txt)
	@cat $(ECO_DIR)/pick.txt

# GDS
ifeq ($(ECO_LEVEL),top)
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/top_merge_gds.py
	$(call top_merge,$(ECO_DIR)/6_final.def,$@)
else
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(IMAGE_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --out $@
endif

# PARTITION VIEWS
# The same steps as the released partition's views, on the change's layout.
# The view constraints carry no driving cell, as the released views' do.
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_SDC := $(ECO_VIEWS)/sdc/nias_engine_flow.sdc
$(ECO_VIEW_SDC): constraints/nias_engine_flow.sdc constraints/nias_engine.sdc
	mkdir -p $(dir $@)
	sed '/^\s*set_driving_cell/d' constraints/nias_engine_flow.sdc > $@
	sed '/^\s*set_driving_cell/d' constraints/nias_engine.sdc > $(dir $@)nias_engine.sdc
	! grep -q set_driving_cell $(dir $@)*.sdc

$(ECO_VIEWS)/nias_engine_SS.lib $(ECO_VIEWS)/nias_engine.lef &: $(ECO_DIR)/6_final.def $(ECO_VIEW_SDC) flow/engine_views.tcl \
  flow/abstract_pins.py flow/abstract_cover.py
	$(call layout,flow/engine_views.tcl,$(ECO_VIEWS)/views_SS.log,OUT=$(ECO_DIR) VIEW_SDC=$(ECO_VIEW_SDC) LIBS_DIR=$(LIBS_DIR) CORNERS=SS ABSTRACT=1)
	$(KLAYOUT_PYTHON) flow/abstract_pins.py --merged $(ECO_VIEWS)/nias_engine_merged.lef --exact $(ECO_VIEWS)/nias_engine_exact.lef \
	  --settings flow/engine_settings.tcl --out $(ECO_VIEWS)/nias_engine_pins.lef
	$(PYTHON) flow/abstract_cover.py --abstract $(ECO_VIEWS)/nias_engine_pins.lef --bands $(ECO_VIEWS)/nias_engine_bands.txt \
	  --settings flow/engine_settings.tcl --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef --out $(ECO_VIEWS)/nias_engine.lef
$(ECO_VIEWS)/nias_engine_TT.lib: $(ECO_VIEWS)/nias_engine_SS.lib
	$(call layout,flow/engine_views.tcl,$(ECO_VIEWS)/views_TT.log,OUT=$(ECO_DIR) VIEW_SDC=$(ECO_VIEW_SDC) LIBS_DIR=$(LIBS_DIR) CORNERS=TT)
$(ECO_VIEWS)/nias_engine_FF.lib: $(ECO_VIEWS)/nias_engine_SS.lib
	$(call layout,flow/engine_views.tcl,$(ECO_VIEWS)/views_FF.log,OUT=$(ECO_DIR) VIEW_SDC=$(ECO_VIEW_SDC) LIBS_DIR=$(LIBS_DIR) CORNERS=FF)

ifeq ($(ECO_LEVEL),top)
eco-views: $(ECO_DIR)/6_final.gds
else
eco-views: $(ECO_VIEWS)/nias_engine.lef $(ECO_VIEWS)/nias_engine_SS.lib $(ECO_VIEWS)/nias_engine_TT.lib \
  $(ECO_VIEWS)/nias_engine_FF.lib
endif

eco: eco-check $(ECO_DIR)/synth/$(ECO_DESIGN).v $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds eco-views
	$(PYTHON) scripts/eco_summary.py --eco $(ECO_DIR) --modes $(ECO_MODES)

# SCAN SHIFT
# The own scan check on the change's netlist, with the change's chains: a
# used spare flop has moved to the head of its chain's spare tail. Shifting
# cannot see two flops swapped within a chain, so each listed flop's scan
# input is first traced back to the flop listed before it.
eco-scan-check: CHECKS_DIR := $(ECO_DIR)/checks
ifeq ($(ECO_LEVEL),top)
eco-scan-check: $(ECO_DIR)/6_final.def
	$(PYTHON) scripts/scan_order_check.py --netlist $(ECO_DIR)/6_final.v --chains $(ECO_DIR)/scan_chains.txt
	$(call scan_run,scan_top,$(subst $(TOP_CHAINS),$(ECO_DIR)/scan_chains.txt,$(TOP_SCAN_BENCH:$(TOP_CHECK_NETLIST)=$(ECO_DIR)/6_final.v)))
else
eco-scan-check: $(ECO_DIR)/6_final.def
	$(PYTHON) scripts/scan_order_check.py --netlist $(ECO_DIR)/6_final.v --chains $(ECO_DIR)/scan_chains.txt
	$(call scan_run,scan_engine,$(subst $(ENGINE_CHAINS),$(ECO_DIR)/scan_chains.txt,$(ENGINE_SCAN_BENCH)) --netlist $(ECO_DIR)/6_final.v)
endif

# OWN CHECKS ON A CHANGED TOP
# The scan order check, then every own check of the base top on the changed
# top's netlist, chains, layout and whole sign-off run, with the partition
# of the release, in a folder of their own.
ECO_CHECK_OVERRIDES = CHECKS_DIR=$(ECO_DIR)/checks TOP_CHECK_NETLIST=$(ECO_DIR)/6_final.v \
  TOP_CHAINS=$(ECO_DIR)/scan_chains.txt TOP_SIGNOFF_DIR=build/signoff/eco_$(ECO) BOUNDARY_TOP_DEF=$(ECO_DIR)/6_final.def
.PHONY: eco-checks
eco-checks:
	@test "$(ECO_LEVEL)" = top || { echo "eco-checks is for a change of the top"; exit 1; }
	@test -f build/signoff/eco_$(ECO)/report.json || { echo "no whole sign-off run of the change in build/signoff/eco_$(ECO)"; exit 1; }
	@status=0; \
	$(PYTHON) scripts/scan_order_check.py --netlist $(ECO_DIR)/6_final.v --chains $(ECO_DIR)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_OVERRIDES) || status=1; \
	exit $$status

# SIGN-OFF
# Each change has its own configuration, signoff/eco_NAME.toml, and its own
# output folder. Its frozen check must excuse exactly the nets whose pin
# vias (V1) the change moved, since sign-off counts their landing pads on M1.
eco-signoff: eco
	@want=$$(sed -n 's/^nets whose V1 pin vias changed: [0-9]* *//p' $(ECO_DIR)/wiring.txt | tr ' ' '\n' | grep . | sort | xargs); \
	have=$$(sed -n 's/^except = \[\(.*\)\]/\1/p' signoff/eco_$(ECO).toml | tr -d '",' | tr ' ' '\n' | grep . | sort | xargs); \
	[ "$$want" = "$$have" ] || { echo "signoff/eco_$(ECO).toml: [frozen] except must list the nets with new pin vias: $$want"; exit 1; }
	signoff run signoff/eco_$(ECO).toml --out build/signoff/eco_$(ECO) -j $(ECO_THREADS) $(ECO_SIGNOFF_FLAGS) | tee build/signoff/eco_$(ECO).log
	tail -1 build/signoff/eco_$(ECO).log | grep -q '^SIGNOFF PASS'

# SPARE MAP OF A CHANGE
# make eco-spares ECO=NAME maps the spares of the change's layout, with each
# spare that the change uses marked by its function from the applied edits,
# and draws them. Every spare must stand as in release 1.3's final map of the
# level, since a metal-only change moves, resizes and removes no cell. Both
# layouts are read by content, so that no rule of the flow runs here.
ECO_BASE_MAP ?= $(if $(filter top,$(ECO_LEVEL)),$(TOP_DIR)/spare_map_eco.tsv,$(ENGINE)/spare_map_final.tsv)
ECO_SPARE_LEVEL = $(if $(filter top,$(ECO_LEVEL)),$(TOP_SPARE_LEVEL),$(ENGINE_SPARE_LEVEL))
ECO_SPARE_INPUTS := $(ECO_DIR)/6_final.def $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/edits_applied.txt $(ECO_BASE_MAP) \
  $(ECO_START).def

.PHONY: eco-spares eco-spares-fails eco-image eco-image-fails
eco-spares:
	@test -n "$(ECO)" || { echo "name the change: make eco-spares ECO=NAME"; exit 1; }
	@for file in $(ECO_SPARE_INPUTS); do test -s $$file || { echo "$$file: missing"; exit 1; }; done
	$(call spare_map,$(ECO_SPARE_LEVEL) --chains $(ECO_DIR)/scan_chains.txt,$(ECO_DIR)/6_final.def,$(ECO),\
	  $(ECO_DIR)/spare_map.tsv,$(ECO_BASE_MAP),--used $(ECO_DIR)/edits_applied.txt --released $(ECO_START).def \
	  --image $(ECO_DIR)/spare_map.png)

# The change's DEF with its first used spare moved by one site, its applied
# edits naming a spare that the layout lacks, and naming an untouched spare:
# the map must fail on each.
ECO_SPARE_BAD := $(ECO_DIR)/spares_bad
eco-spares-fails:
	@for file in $(ECO_SPARE_INPUTS); do test -s $$file || { echo "$$file: missing"; exit 1; }; done
	@rm -rf $(ECO_SPARE_BAD) && mkdir -p $(ECO_SPARE_BAD)
	used=$$(sed -n '/^# spares and their functions/,/^# connections/{s/^\(spare_[^:]*\):.*/\1/p}' $(ECO_DIR)/edits_applied.txt | head -1); \
	test -n "$$used" || { echo "no used spare in $(ECO_DIR)/edits_applied.txt"; exit 1; }; \
	awk -v used="$$used" '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" && $$2 == used { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } \
	  { print }' $(ECO_DIR)/6_final.def > $(ECO_SPARE_BAD)/6_final.def; \
	if $(PYTHON) scripts/spare_map.py $(ECO_SPARE_LEVEL) --chains $(ECO_DIR)/scan_chains.txt --def $(ECO_SPARE_BAD)/6_final.def \
	  --stage moved --used $(ECO_DIR)/edits_applied.txt --compare $(ECO_BASE_MAP) > $(ECO_SPARE_BAD)/moved.txt; then \
	  echo "the change's spare map passed a moved spare"; exit 1; fi; \
	grep "^  changed $$used: x_um " $(ECO_SPARE_BAD)/moved.txt
	sed '/^# spares and their functions/a spare_g99999_nor0: a spare that the layout lacks' $(ECO_DIR)/edits_applied.txt \
	  > $(ECO_SPARE_BAD)/edits_applied.txt
	@if $(PYTHON) scripts/spare_map.py $(ECO_SPARE_LEVEL) --chains $(ECO_DIR)/scan_chains.txt --def $(ECO_DIR)/6_final.def \
	  --used $(ECO_SPARE_BAD)/edits_applied.txt > $(ECO_SPARE_BAD)/unknown.txt; then \
	  echo "the change's spare map passed a used spare that the layout lacks"; exit 1; fi; \
	grep '^SPARE MAP FAIL: .*spare_g99999_nor0 is no spare of the layout' $(ECO_SPARE_BAD)/unknown.txt
	idle=$$(awk -F'\t' 'NR > 1 && $$11 == "-" && $$3 == "nor2" { print $$1; exit }' $(ECO_DIR)/spare_map.tsv); \
	test -n "$$idle" || { echo "no unused spare NOR2 in $(ECO_DIR)/spare_map.tsv; make eco-spares ECO=$(ECO)"; exit 1; }; \
	sed "/^# spares and their functions/a $$idle: a spare that the change leaves alone" $(ECO_DIR)/edits_applied.txt \
	  > $(ECO_SPARE_BAD)/edits_idle.txt; \
	if $(PYTHON) scripts/spare_map.py $(ECO_SPARE_LEVEL) --chains $(ECO_DIR)/scan_chains.txt --def $(ECO_DIR)/6_final.def \
	  --used $(ECO_SPARE_BAD)/edits_idle.txt --released $(ECO_START).def > $(ECO_SPARE_BAD)/idle.txt; then \
	  echo "the change's spare map passed $$idle as used"; exit 1; fi; \
	grep "^SPARE MAP FAIL: used spares wired as in $(ECO_START).def: $$idle$$" $(ECO_SPARE_BAD)/idle.txt
	@echo "the change's spare map failed on a moved used spare, an unknown one and an untouched one, as it must"

# PICTURE OF A CHANGE
# make eco-image ECO=NAME draws the top with the touched nets' wiring and the
# used spares (change.png), and a zoom on the region of their boxes
# (change_zoom.png). Each touched net must have wiring and a box.
ECO_IMAGE_INPUTS := $(ECO_DIR)/6_final.def $(ECO_DIR)/touched_nets.txt $(ECO_DIR)/wiring_boxes.txt $(ECO_DIR)/edits_applied.txt
# $(call eco_image,TOUCHED,OUT_PREFIX)
eco_image = $(KLAYOUT_PYTHON) scripts/eco_image.py --def $(ECO_DIR)/6_final.def --settings flow/top_settings.tcl \
  --partition-lef $(TOP_PARTITION_LEF) --touched $(1) --boxes $(ECO_DIR)/wiring_boxes.txt \
  --used $(ECO_DIR)/edits_applied.txt --name $(ECO) --run eco_$(ECO) --whole $(2).png --zoom $(2)_zoom.png

eco-image:
	@test "$(ECO_LEVEL)" = top || { echo "make eco-image draws a change of the top, and $(ECO) changes the $(ECO_LEVEL)"; exit 1; }
	@for file in $(ECO_IMAGE_INPUTS); do test -s $$file || { echo "$$file: missing"; exit 1; }; done
	set -o pipefail; $(call eco_image,$(ECO_DIR)/touched_nets.txt,$(ECO_DIR)/change) | tee $(ECO_DIR)/change.txt

# A touched net that the layout lacks must stop the picture.
eco-image-fails:
	@for file in $(ECO_IMAGE_INPUTS); do test -s $$file || { echo "$$file: missing"; exit 1; }; done
	@mkdir -p $(ECO_DIR)/image_bad
	{ cat $(ECO_DIR)/touched_nets.txt; echo held_no_such_net; } > $(ECO_DIR)/image_bad/touched_nets.txt
	@if $(call eco_image,$(ECO_DIR)/image_bad/touched_nets.txt,$(ECO_DIR)/image_bad/change) > $(ECO_DIR)/image_bad/change.txt; then \
	  echo "the change's picture passed a touched net without wiring"; exit 1; fi
	grep '^ECO IMAGE FAIL: touched net held_no_such_net has no wiring' $(ECO_DIR)/image_bad/change.txt
	@echo "the change's picture failed on a touched net without wiring, as it must"

# DRC WINDOWS OF A CHANGE
# The GDS XOR must list a window for a wire added to the top cell and fail
# on a cell moved below it; the window union must fail when a changed
# window is read by no draw of the changed layout. Both run on the
# partition's released GDS and draws, the smallest level.
XOR_BAD := build/eco/xor_bad
.PHONY: drc-xor-fails
drc-xor-fails:
	rm -rf $(XOR_BAD) && mkdir -p $(XOR_BAD)
	$(KLAYOUT_PYTHON) -c "import klayout.db as k; l = k.Layout(); l.read('build/engine/6_final.gds'); \
	  top = l.cell('nias_engine'); top.shapes(l.layer(19, 0)).insert(k.Box(40000, 40000, 44000, 40288)); \
	  l.write('$(XOR_BAD)/wire.gds'); inst = next(i for i in top.each_inst() if not l.cell(i.cell_index).name.startswith('VIA_')); \
	  inst.transform(k.Trans(0, 1080)); l.write('$(XOR_BAD)/moved.gds')"
	$(KLAYOUT_PYTHON) scripts/gds_xor_windows.py --before build/engine/6_final.gds --after $(XOR_BAD)/wire.gds \
	  --def build/engine/6_final.def --top nias_engine --out $(XOR_BAD)/wire.txt | tee $(XOR_BAD)/wire.log
	grep -q "^GDS XOR: [1-9][0-9]* of " $(XOR_BAD)/wire.log
	! $(KLAYOUT_PYTHON) scripts/gds_xor_windows.py --before build/engine/6_final.gds --after $(XOR_BAD)/moved.gds \
	  --def build/engine/6_final.def --top nias_engine --out $(XOR_BAD)/moved.txt > $(XOR_BAD)/moved.log
	grep "^GDS XOR FAIL: cell nias_engine: its instances differ" $(XOR_BAD)/moved.log
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/nias_engine --def build/engine/6_final.def \
	  --changed $(XOR_BAD)/wire.txt > $(XOR_BAD)/union.log
	grep -A1 "NOT COVERED" $(XOR_BAD)/union.log
	@echo "the GDS XOR and the window union failed on a moved cell and an unread changed window, as they must"
