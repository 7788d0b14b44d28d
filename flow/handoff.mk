SHELL := /bin/bash
.DEFAULT_GOAL := handoff
PYTHON ?= python3
include tools/tools.mk
include tools/checks.mk

# The hand-off packs the layouts that sign-off judged and makes the views
# from them. It includes no rule of the flow, so it never rebuilds a layout;
# every copied layout file is checked against the checksums of its run.
HANDOFF := build/handoff
WORK := build/handoff_work
LIBS_DIR := build/libs
ENGINE_LAYOUT := build/engine
ENGINE_RUN ?= build/signoff/nias_engine

# A metal-only change of the top, when one is named, gives the top's layout,
# sign-off run, chain file and spare map; the partition keeps its views.
HANDOFF_ECO ?=
ifneq ($(HANDOFF_ECO),)
TOP_LAYOUT := build/eco/$(HANDOFF_ECO)
TOP_RUN := build/signoff/eco_$(HANDOFF_ECO)
TOP_CHAIN_FILE := $(TOP_LAYOUT)/scan_chains.txt
TOP_SPARE_MAP := $(TOP_LAYOUT)/spare_map.tsv
else
TOP_LAYOUT := build/top/eco
TOP_RUN := build/signoff/nias_prc
TOP_CHAIN_FILE := build/top/scan_chains.txt
TOP_SPARE_MAP := build/top/spare_map_eco.tsv
endif
ENGINE_VIEWS := build/engine/views
CORNERS := SS TT FF
MODES := func shift

PRC := $(HANDOFF)/nias_prc
ENGINE := $(HANDOFF)/nias_engine
SDC := $(HANDOFF)/sdc

.PHONY: handoff handoff-readback handoff-fails FORCE
.DELETE_ON_ERROR:
FORCE:

# LAYOUT FILES
# Sign-off's parasitics of each corner and nothing else: a missing file
# stops the hand-off.
$(PRC)/nias_prc.gds: $(TOP_LAYOUT)/6_final.gds
$(PRC)/nias_prc.v: $(TOP_LAYOUT)/6_final.v
$(PRC)/nias_prc_scan_chains.txt: $(TOP_CHAIN_FILE)
$(PRC)/nias_prc_feed_points.txt: build/top/bumps.txt
$(ENGINE)/nias_engine.gds: $(ENGINE_LAYOUT)/6_final.gds
$(ENGINE)/nias_engine.v: $(ENGINE_LAYOUT)/6_final.v
$(ENGINE)/nias_engine_scan_chains.txt: $(ENGINE_LAYOUT)/scan_chains.txt
$(ENGINE)/nias_engine.lef: $(ENGINE_VIEWS)/nias_engine.lef
$(PRC)/nias_prc_spare_map.tsv: $(TOP_SPARE_MAP)
$(ENGINE)/nias_engine_spare_map.tsv: $(ENGINE_LAYOUT)/spare_map_final.tsv
$(foreach corner,$(CORNERS),$(eval $(PRC)/nias_prc_$(corner).spef: $(TOP_RUN)/parasitics/$(corner).spef))
$(foreach corner,$(CORNERS),$(eval $(ENGINE)/nias_engine_$(corner).spef: $(ENGINE_RUN)/parasitics/$(corner).spef))
$(foreach corner,$(CORNERS),$(eval $(ENGINE)/nias_engine_$(corner).lib: $(ENGINE_VIEWS)/nias_engine_$(corner).lib))

COPIED := $(PRC)/nias_prc.gds $(PRC)/nias_prc.v $(PRC)/nias_prc_scan_chains.txt $(PRC)/nias_prc_feed_points.txt \
  $(PRC)/nias_prc_spare_map.tsv $(ENGINE)/nias_engine_spare_map.tsv \
  $(ENGINE)/nias_engine.gds $(ENGINE)/nias_engine.v $(ENGINE)/nias_engine_scan_chains.txt $(ENGINE)/nias_engine.lef \
  $(foreach corner,$(CORNERS),$(PRC)/nias_prc_$(corner).spef $(ENGINE)/nias_engine_$(corner).spef $(ENGINE)/nias_engine_$(corner).lib)
$(filter-out $(PRC)/nias_prc_spare_map.tsv,$(COPIED)):
	@test -s $< || { echo "$<: missing, so $(notdir $@) can't be handed off"; exit 1; }
	@mkdir -p $(dir $@)
	cp $< $@

# The top's spare map must be newer than its layout.
$(PRC)/nias_prc_spare_map.tsv:
	@test -s $< || { echo "$<: missing, so $(notdir $@) can't be handed off"; exit 1; }
	@test $< -nt $(TOP_LAYOUT)/6_final.def \
	  || { echo "$<: older than $(TOP_LAYOUT)/6_final.def$(if $(HANDOFF_ECO),; make eco-spares ECO=$(HANDOFF_ECO))"; exit 1; }
	@mkdir -p $(dir $@)
	cp $< $@

# TOP TIMING MODELS AND ABSTRACT
# A session for each corner, from the functional constraints without the
# ports' driving cell; the slow one also writes the abstract.
TOP_VIEW_SDC := $(WORK)/nias_prc/sdc/nias_prc_func.sdc
$(TOP_VIEW_SDC): constraints/nias_prc_func.sdc constraints/nias_prc.sdc
	mkdir -p $(dir $@)
	sed '/^\s*set_driving_cell/d' constraints/nias_prc_func.sdc > $@
	sed '/^\s*set_driving_cell/d' constraints/nias_prc.sdc > $(dir $@)nias_prc.sdc
	! grep -q set_driving_cell $(dir $@)*.sdc

top_session_env = LIBS_DIR=$(LIBS_DIR) PARTITION_LEF=$(ENGINE_VIEWS)/nias_engine.lef \
  PARTITION_LIB_$(1)=$(ENGINE_VIEWS)/nias_engine_$(1).lib CORNERS=$(1) ROUTED=$(TOP_LAYOUT)/6_final.odb \
  SPEF=$(TOP_RUN)/parasitics/$(1).spef

# $(call top_views,CORNER,EXTRA_ENVIRONMENT)
define top_views
	$(call layout,flow/top_views.tcl,$(WORK)/nias_prc/views_$(1).log,\
	  OUT=$(WORK)/nias_prc VIEW_SDC=$(TOP_VIEW_SDC) $(call top_session_env,$(1)) $(2))
	cp $(WORK)/nias_prc/nias_prc_$(1).lib $(WORK)/nias_prc/nias_prc_budgets_$(1).sdc $(PRC)/
endef

$(PRC)/nias_prc_SS.lib $(PRC)/nias_prc.lef &: $(TOP_VIEW_SDC) $(TOP_LAYOUT)/6_final.odb $(TOP_RUN)/parasitics/SS.spef \
  flow/top_views.tcl
	@mkdir -p $(PRC)
	$(call top_views,SS,ABSTRACT=1)
	cp $(WORK)/nias_prc/nias_prc.lef $(PRC)/
$(PRC)/nias_prc_TT.lib: $(TOP_VIEW_SDC) $(TOP_LAYOUT)/6_final.odb $(TOP_RUN)/parasitics/TT.spef flow/top_views.tcl
	@mkdir -p $(PRC)
	$(call top_views,TT)
$(PRC)/nias_prc_FF.lib: $(TOP_VIEW_SDC) $(TOP_LAYOUT)/6_final.odb $(TOP_RUN)/parasitics/FF.spef flow/top_views.tcl
	@mkdir -p $(PRC)
	$(call top_views,FF)

# CONSTRAINTS
# Each mode and level written from a session on the routed layout at the
# slow corner, with every budget resolved to its reference register, then
# read back on the same layout, where it must give the same worst slacks.
engine_session_env = LIBS_DIR=$(LIBS_DIR) CORNERS=SS ROUTED=$(ENGINE_LAYOUT)/6_final.odb \
  SPEF=$(ENGINE_RUN)/parasitics/SS.spef

# $(call mode_sdc,LEVEL,NAME,MODE,SESSION_ENVIRONMENT)
define mode_sdc
$(SDC)/$(2)_$(3).sdc: constraints/$(2)_$(3).sdc $(wildcard constraints/$(2)*.sdc) flow/mode_sdc.tcl
	@mkdir -p $(SDC) $(WORK)/sdc
	$$(call layout,flow/mode_sdc.tcl,$(WORK)/sdc/$(2)_$(3).log,LEVEL=$(1) MODE_SDC=$$< \
	  RESULT=$(WORK)/sdc/$(2)_$(3).timed.txt OUT_SDC=$(WORK)/sdc/$(2)_$(3).sdc $(4))
	$$(call layout,flow/mode_sdc.tcl,$(WORK)/sdc/$(2)_$(3).readback.log,LEVEL=$(1) MODE_SDC=$(WORK)/sdc/$(2)_$(3).sdc \
	  RESULT=$(WORK)/sdc/$(2)_$(3).readback.txt $(4))
	@! grep -nE '^\s*source|/opt/' $(WORK)/sdc/$(2)_$(3).sdc
	@echo "$(2) $(3): constraints $$$$(cat $(WORK)/sdc/$(2)_$(3).timed.txt), written and read back $$$$(cat $(WORK)/sdc/$(2)_$(3).readback.txt)"
	cmp -s $(WORK)/sdc/$(2)_$(3).timed.txt $(WORK)/sdc/$(2)_$(3).readback.txt
	cp $(WORK)/sdc/$(2)_$(3).sdc $$@
endef
$(foreach mode,$(MODES),$(eval $(call mode_sdc,top,nias_prc,$(mode),$(call top_session_env,SS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,engine,nias_engine,$(mode),$(engine_session_env))))

# STAGE REPORT
# Every stage of both levels, from synthesis to the final layout; a missing
# report stops the hand-off.
STAGE_REPORTS := build/engine/stage_synthesis.txt build/engine/stage_floorplan.txt build/engine/stage_placement.txt \
  build/engine/stage_cts.txt build/engine/stage_detailed_route.txt build/engine/stage_eco.txt build/engine/stage_final.txt \
  build/prc/stage_synthesis.txt build/top/stage_floorplan.txt build/top/stage_placement.txt build/top/stage_cts.txt \
  build/top/stage_detailed_route.txt build/top/stage_final.txt build/top/eco/stage_eco.txt

# The change's stage, from its DEF: no withdrawn cell, SLVT within its cap,
# and every spare of the placement's map present with its master.
ifneq ($(HANDOFF_ECO),)
STAGE_REPORTS += $(WORK)/stage_eco_$(HANDOFF_ECO).txt
$(WORK)/stage_eco_$(HANDOFF_ECO).txt: $(TOP_LAYOUT)/6_final.def build/top/spare_map_placement.tsv scripts/stage_report.py
	@mkdir -p $(WORK)
	$(PYTHON) scripts/stage_report.py --stage eco_$(HANDOFF_ECO) --withdrawn $(LIBS_DIR)/withdrawn.txt \
	  --spare-map build/top/spare_map_placement.tsv $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
endif

$(HANDOFF)/stage_report.txt: $(STAGE_REPORTS)
	@mkdir -p $(HANDOFF)
	for report in $^; do echo "# $$report"; cat $$report; echo; done > $@
	! grep -q '^STAGE FAIL' $@
	@echo "stage report: $$(grep -c '^STAGE PASS' $@) stages pass"

VIEWS := $(COPIED) $(PRC)/nias_prc.lef $(foreach corner,$(CORNERS),$(PRC)/nias_prc_$(corner).lib) \
  $(foreach level,nias_prc nias_engine,$(foreach mode,$(MODES),$(SDC)/$(level)_$(mode).sdc)) $(HANDOFF)/stage_report.txt

# READBACK
# The top's timing model of each corner in a netlist of its own, timed
# against the budgets rewritten for it, and compared port by port with flat
# timing of both levels' netlists and parasitics under the same budgets; the
# abstract loaded over the routed database.
READBACK := $(WORK)/readback

# $(call flat_ports,CORNER)
define flat_ports
$(WORK)/nias_prc/flat_port_slack_$(1).txt: $(PRC)/nias_prc_$(1).lib $(PRC)/nias_prc.v $(ENGINE)/nias_engine.v \
  $(PRC)/nias_prc_$(1).spef $(ENGINE)/nias_engine_$(1).spef scripts/flat_port_slack.tcl
	$$(call timing_session,scripts/flat_port_slack.tcl,$(WORK)/nias_prc/flat_$(1).log,CORNER=$(1) LIBS_DIR=$(LIBS_DIR) \
	  TOP=nias_prc PARTITION=nias_engine TOP_NETLIST=$(PRC)/nias_prc.v PARTITION_NETLIST=$(ENGINE)/nias_engine.v \
	  TOP_SPEF=$(PRC)/nias_prc_$(1).spef PARTITION_SPEF=$(ENGINE)/nias_engine_$(1).spef \
	  SDC=$(WORK)/nias_prc/budgets_$(1).resolved.sdc RESULT=$$@)
endef
$(foreach corner,$(CORNERS),$(eval $(call flat_ports,$(corner))))
FLAT_PORTS := $(foreach corner,$(CORNERS),$(WORK)/nias_prc/flat_port_slack_$(corner).txt)
$(READBACK)/nias_prc_wrapper.v: $(PRC)/nias_prc.v scripts/model_wrapper.py
	@mkdir -p $(READBACK)
	$(PYTHON) scripts/model_wrapper.py --netlist $< --module nias_prc --top nias_prc_wrapper --out $@

# A model may be 2 ps optimistic at most, and pessimistic by no more than
# the clock credit that flat timing gives and the model can't.
# $(call model_readback,MODEL_LIB,CORNER,REFERENCE,RESULT)
model_readback = $(call timing_session,scripts/model_readback.tcl,$(basename $(4)).log,\
  MODEL_LIB=$(1) BUDGETS=$(PRC)/nias_prc_budgets_$(2).sdc REFERENCE=$(3) RESULT=$(4) \
  WRAPPER=$(READBACK)/nias_prc_wrapper.v WRAPPER_TOP=nias_prc_wrapper \
  OPTIMISTIC_PS=2 PESSIMISTIC_PS=$$(cat $(WORK)/nias_prc/budgets_$(2).spread))

# $(call abstract_readback,ABSTRACT,RESULT)
abstract_readback = $(call timing_session,scripts/abstract_readback.tcl,$(basename $(2)).log,\
  ROUTED=$(TOP_LAYOUT)/6_final.odb ABSTRACT=$(1) MASTER=nias_prc SUPPLY_PIN_LAYERS="M8 M9" RESULT=$(2))

handoff-readback: $(READBACK)/nias_prc_wrapper.v $(PRC)/nias_prc.lef $(FLAT_PORTS)
	@rm -f $(READBACK)/*.txt
	@for corner in $(CORNERS); do \
	  $(call model_readback,$(PRC)/nias_prc_$$corner.lib,$$corner,$(WORK)/nias_prc/flat_port_slack_$$corner.txt,$(READBACK)/model_$$corner.txt) \
	    || echo "FAIL model $$corner: the session stopped, see $(READBACK)/model_$$corner.log" >> $(READBACK)/model_$$corner.txt; \
	  tail -1 $(READBACK)/model_$$corner.txt; \
	done
	@$(call abstract_readback,$(PRC)/nias_prc.lef,$(READBACK)/abstract.txt) \
	  || echo "FAIL abstract: the session stopped, see $(READBACK)/abstract.log" >> $(READBACK)/abstract.txt
	@grep '^FAIL' $(READBACK)/abstract.txt | head -20; tail -1 $(READBACK)/abstract.txt
	@cat $(READBACK)/model_*.txt $(READBACK)/abstract.txt > $(READBACK)/summary.txt
	@! grep -q '^FAIL' $(READBACK)/summary.txt && [ "$$(grep -c '^PASS' $(READBACK)/summary.txt)" -eq 4 ] \
	  && echo "HANDOFF READBACK PASS" || { echo "HANDOFF READBACK FAIL"; exit 1; }

# Each comparison must fail once on a damaged view: the fast model read as
# the slow one, and an abstract with one pin moved 1 um east and no M5
# obstruction.
handoff-fails: $(READBACK)/nias_prc_wrapper.v $(PRC)/nias_prc.lef $(PRC)/nias_prc_FF.lib $(WORK)/nias_prc/flat_port_slack_SS.txt
	@mkdir -p $(READBACK)/bad
	@rm -f $(READBACK)/bad/*.txt
	@$(call model_readback,$(PRC)/nias_prc_FF.lib,SS,$(WORK)/nias_prc/flat_port_slack_SS.txt,$(READBACK)/bad/model.txt) || true
	@tail -1 $(READBACK)/bad/model.txt
	@grep -q '^FAIL model nias_prc_FF.lib' $(READBACK)/bad/model.txt \
	  || { echo "the model readback passed the fast model in place of the slow one"; exit 1; }
	awk '/^  PIN llr_ready$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$2 += 1; $$4 += 1; moved = 1 } \
	  /^  END llr_ready$$/ { pin = 0 } /^  OBS/ { obstructions = 1 } /^  END$$/ { obstructions = 0 } \
	  obstructions && /LAYER/ { skip = ($$2 == "M5") } !(obstructions && skip) { print }' \
	  $(PRC)/nias_prc.lef > $(READBACK)/bad/nias_prc.lef
	@$(call abstract_readback,$(READBACK)/bad/nias_prc.lef,$(READBACK)/bad/abstract.txt) || true
	@grep '^FAIL' $(READBACK)/bad/abstract.txt
	@grep -q '^FAIL abstract pin llr_ready' $(READBACK)/bad/abstract.txt \
	  && grep -q '^FAIL abstract .* on M5 lie outside' $(READBACK)/bad/abstract.txt \
	  || { echo "the abstract readback missed the moved pin or the missing obstruction"; exit 1; }
	@echo "both readbacks failed on their damaged views, as they must"

# The change's run must refuse release 1.3's top GDS as the file it judged,
# and the change's stage report must fail on its first used spare given a
# withdrawn master.
ifneq ($(HANDOFF_ECO),)
.PHONY: handoff-fails-change
handoff-fails: handoff-fails-change
handoff-fails-change: $(WORK)/stage_eco_$(HANDOFF_ECO).txt
	@rm -rf $(WORK)/change_bad && mkdir -p $(WORK)/change_bad/root
	@if $(PYTHON) scripts/handoff_manifest.py --out $(WORK)/change_bad/manifest.txt --root $(WORK)/change_bad/root \
	  --run nias_prc=$(TOP_RUN) --judged nias_prc/nias_prc.gds=nias_prc:build/top/eco/6_final.gds \
	  > $(WORK)/change_bad/manifest.log; then echo "the manifest passed release 1.3's GDS as judged by $(TOP_RUN)"; exit 1; fi
	grep '^FAIL manifest build/top/eco/6_final.gds: ' $(WORK)/change_bad/manifest.log
	spare=$$(sed -n '/^# spares and their functions/,/^# connections/{s/^\(spare_[^:]*\):.*/\1/p}' $(TOP_LAYOUT)/edits_applied.txt | head -1); \
	master=$$(cut -f1 $(LIBS_DIR)/withdrawn.txt | head -1); \
	test -n "$$spare" -a -n "$$master" || { echo "no used spare or no withdrawn master"; exit 1; }; \
	awk -v spare="$$spare" -v master="$$master" '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" && $$2 == spare { $$3 = master } { print }' $(TOP_LAYOUT)/6_final.def > $(WORK)/change_bad/6_final.def; \
	if $(PYTHON) scripts/stage_report.py --stage damaged --withdrawn $(LIBS_DIR)/withdrawn.txt \
	  --spare-map build/top/spare_map_placement.tsv $(WORK)/change_bad/6_final.def > $(WORK)/change_bad/stage.txt; then \
	  echo "the change's stage report passed $$spare as $$master"; exit 1; fi; \
	grep '^STAGE FAIL' $(WORK)/change_bad/stage.txt; \
	grep -q "^    $$master 1$$" $(WORK)/change_bad/stage.txt && grep -q '1 spares with another master' $(WORK)/change_bad/stage.txt
	@echo "the manifest and the change's stage report failed on their damaged inputs, as they must"
endif

# MANIFEST
# Each view with its checksum, the commit that made it, the sign-off run
# that judged its layout, and its corner or mode. A layout file that
# differs from the one its run judged stops the hand-off here.
$(HANDOFF)/manifest.txt: $(VIEWS) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --out $@ --root $(HANDOFF) \
	  --run nias_prc=$(TOP_RUN) --run nias_engine=$(ENGINE_RUN) \
	  --judged nias_prc/nias_prc.gds=nias_prc:$(TOP_LAYOUT)/6_final.gds \
	  --judged nias_prc/nias_prc.v=nias_prc:$(TOP_LAYOUT)/6_final.def \
	  --judged nias_engine/nias_engine.gds=nias_engine:$(ENGINE_LAYOUT)/6_final.gds \
	  --judged nias_engine/nias_engine.v=nias_engine:$(ENGINE_LAYOUT)/6_final.def \
	  --judged nias_engine/nias_engine.lef=nias_prc:$(ENGINE_VIEWS)/nias_engine.lef \
	  $(foreach corner,$(CORNERS),--judged nias_engine/nias_engine_$(corner).lib=nias_prc:$(ENGINE_VIEWS)/nias_engine_$(corner).lib) \
	  --layout nias_prc=$(TOP_LAYOUT)/6_final.def --layout nias_engine=$(ENGINE_LAYOUT)/6_final.def \
	  $(if $(HANDOFF_ECO),--note "the top is the metal-only change $(HANDOFF_ECO) on build/top/eco and is judged by $(TOP_RUN)") \
	  $(addprefix --copied ,$(patsubst $(HANDOFF)/%,%,$(COPIED)))

handoff: $(VIEWS) handoff-readback $(HANDOFF)/manifest.txt
	@echo "hand-off views in $(HANDOFF), listed with their checksums in $(HANDOFF)/manifest.txt"
