include tools/tools.mk

ENGINE := build/engine
PRC := build/prc
LIBS_DIR := build/libs
PYTHON ?= python3

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
ENGINE_RTL := $(call design_files,designs/nias_engine.json)
PRC_RTL := $(call design_files,designs/nias_prc.json)

# Each stage reruns only when the content of one of its inputs changes:
# it depends on a checksum file that is replaced only when it differs.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

.PHONY: libs synth engine-synth prc-synth engine-floorplan engine-place engine-check engine-check-fails engine-image engine-equiv stage-report FORCE

# YIELD-APPROVED LIBRARIES
$(LIBS_DIR)/inputs.sum: scripts/libs.py FORCE
	$(content_sum)
$(LIBS_DIR)/SS.list: $(LIBS_DIR)/inputs.sum
	$(PYTHON) scripts/libs.py --out $(LIBS_DIR)
libs: $(LIBS_DIR)/SS.list

# SPARE PLAN
# Each level's counts come from its spare map once the flow has written one,
# else from a grid over its routed DEF, else from the command line.
SPARE_PLAN_DIR := build/spare_plan
SPARE_PLAN_MAP_engine := build/engine/spare_map_final.tsv
SPARE_PLAN_MAP_top := build/top/spare_map_eco.tsv
SPARE_PLAN_DEF_engine := build/engine/6_final.def
SPARE_PLAN_DEF_top := build/top/eco/6_final.def
SPARE_PLAN_OPTIONS ?= $(foreach level,engine top,\
  $(if $(wildcard $(SPARE_PLAN_MAP_$(level))),--$(level)-map $(SPARE_PLAN_MAP_$(level))) \
  $(if $(wildcard $(SPARE_PLAN_DEF_$(level))),--$(level)-def $(SPARE_PLAN_DEF_$(level))))
.PHONY: spare-plan spare-plan-fails
spare-plan: $(LIBS_DIR)/SS.list
	@mkdir -p $(SPARE_PLAN_DIR)
	$(PYTHON) scripts/spare_plan.py --libs $(LIBS_DIR) $(SPARE_PLAN_OPTIONS) | tee $(SPARE_PLAN_DIR)/spare_plan.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# A copy of the libraries without the spare buffer, and one whose buffer
# has a delay row short of a value; the plan must fail on each.
spare-plan-fails: $(LIBS_DIR)/SS.list
	@rm -rf $(SPARE_PLAN_DIR)/bad && mkdir -p $(SPARE_PLAN_DIR)/bad/missing $(SPARE_PLAN_DIR)/bad/table
	@buffers=$$(grep -l 'cell (BUFx2_ASAP7_75t_R)' $$(cat $(LIBS_DIR)/SS.list)); \
	sed 's/cell (BUFx2_ASAP7_75t_R)/cell (BUFx2_ASAP7_75t_X)/' $$buffers > $(SPARE_PLAN_DIR)/bad/missing/buffers.lib; \
	awk '/cell \(BUFx2_ASAP7_75t_R\)/ { inside = 1 } inside && /cell_rise/ { armed = 1 } \
	  armed && /^ *"[0-9]/ { sub(/, [0-9.]+"/, "\""); armed = 0; inside = 0 } { print }' $$buffers \
	  > $(SPARE_PLAN_DIR)/bad/table/buffers.lib; \
	for kind in missing table; do \
	  cmp -s $$buffers $(SPARE_PLAN_DIR)/bad/$$kind/buffers.lib && { echo "no $$kind damage made"; exit 1; }; \
	  cp $(LIBS_DIR)/TT.list $(SPARE_PLAN_DIR)/bad/$$kind/TT.list; \
	  sed "s|^$$buffers\$$|$(abspath $(SPARE_PLAN_DIR))/bad/$$kind/buffers.lib|" $(LIBS_DIR)/SS.list \
	    > $(SPARE_PLAN_DIR)/bad/$$kind/SS.list; \
	  if $(PYTHON) scripts/spare_plan.py --libs $(SPARE_PLAN_DIR)/bad/$$kind > $(SPARE_PLAN_DIR)/bad/$$kind.txt; then \
	    echo "the spare plan passed a library with a $$kind buffer"; exit 1; \
	  fi; \
	  tail -1 $(SPARE_PLAN_DIR)/bad/$$kind.txt; \
	done; \
	echo "the spare plan failed on the missing cell and on the unreadable table, as it must"

# SYNTHESIS
$(ENGINE)/synth.sum: $(ENGINE_RTL) tools/synth.tcl constraints/nias_engine_flow.sdc constraints/nias_engine.sdc $(LIBS_DIR)/SS.list FORCE
	$(content_sum)
$(ENGINE)/synth/nias_engine.v: $(ENGINE)/synth.sum
	printf '%s\n' $(ENGINE_RTL) > $(ENGINE)/files.f
	$(call synthesize,nias_engine,$(ENGINE)/files.f,constraints/nias_engine_flow.sdc,$(ENGINE)/synth,effort=medium)
	$(PYTHON) scripts/stage_report.py --stage synthesis --withdrawn $(LIBS_DIR)/withdrawn.txt $@ > $(ENGINE)/stage_synthesis.txt
engine-synth: $(ENGINE)/synth/nias_engine.v

$(PRC)/synth.sum: $(PRC_RTL) tools/synth.tcl constraints/nias_prc_flow.sdc constraints/nias_prc.sdc $(LIBS_DIR)/SS.list FORCE
	$(content_sum)
$(PRC)/synth/nias_prc.v: $(PRC)/synth.sum
	printf '%s\n' $(PRC_RTL) > $(PRC)/files.f
	$(call synthesize,nias_prc,$(PRC)/files.f,constraints/nias_prc_flow.sdc,$(PRC)/synth,effort=medium blackbox=nias_engine)
	$(PYTHON) scripts/stage_report.py --stage synthesis --withdrawn $(LIBS_DIR)/withdrawn.txt $@ > $(PRC)/stage_synthesis.txt
prc-synth: $(PRC)/synth/nias_prc.v
synth: engine-synth prc-synth

# PARTITION FLOORPLAN AND PLACEMENT
ENGINE_ENV := OUT=$(ENGINE) NETLIST=$(ENGINE)/synth/nias_engine.v SDC=constraints/nias_engine_flow.sdc LIBS=$(LIBS_DIR)/SS.list
ENGINE_COMMON := flow/engine_settings.tcl flow/engine_read.tcl constraints/nias_engine_flow.sdc constraints/nias_engine.sdc
ENGINE_FLOORPLAN_IN := $(ENGINE)/synth/nias_engine.v $(ENGINE_COMMON) flow/engine_floorplan.tcl flow/engine_macros.tcl \
  flow/engine_pins.tcl flow/engine_grid.tcl flow/engine_bands.tcl flow/engine_scan_swap.tcl

$(ENGINE)/floorplan.sum: $(ENGINE_FLOORPLAN_IN) FORCE
	$(content_sum)
$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.sum
	$(call layout,flow/engine_floorplan.tcl,$(ENGINE)/2_floorplan.log,$(ENGINE_ENV))
	$(PYTHON) scripts/stage_report.py --stage floorplan --withdrawn $(LIBS_DIR)/withdrawn.txt $(ENGINE)/2_floorplan.def > $(ENGINE)/stage_floorplan.txt
engine-floorplan: $(ENGINE)/2_floorplan.odb

$(ENGINE)/place.sum: $(ENGINE)/2_floorplan.odb $(ENGINE_COMMON) flow/engine_place.tcl flow/engine_scan_stitch.tcl \
  flow/spare_cells.tcl flow/spare_rules.tcl FORCE
	$(content_sum)
$(ENGINE)/3_place.odb: $(ENGINE)/place.sum
	$(call layout,flow/engine_place.tcl,$(ENGINE)/3_place.log,$(ENGINE_ENV))
	$(PYTHON) scripts/stage_report.py --stage placement --withdrawn $(LIBS_DIR)/withdrawn.txt $(ENGINE)/3_place.def > $(ENGINE)/stage_placement.txt
engine-place: $(ENGINE)/3_place.odb

engine-check: $(ENGINE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/engine_settings.tcl $(ENGINE)/3_place.def

# Both checks must fail on damaged copies: a macro turned away from its
# partner, and a withdrawn cell in the netlist.
engine-check-fails: $(ENGINE)/3_place.odb
	sed -E '0,/(fakeram_256x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FN/s//\1 N/' $(ENGINE)/3_place.def > $(ENGINE)/damaged.def
	! $(PYTHON) scripts/check_floorplan.py --settings flow/engine_settings.tcl $(ENGINE)/damaged.def
	sed -E '0,/NAND2xp5_ASAP7_75t_R /s//NAND2xp33_ASAP7_75t_R /' $(ENGINE)/3_place.v > $(ENGINE)/damaged.v
	! $(PYTHON) scripts/stage_report.py --stage damaged --withdrawn $(LIBS_DIR)/withdrawn.txt $(ENGINE)/damaged.v

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x64.lef
$(ENGINE)/3_place.png: $(ENGINE)/3_place.odb scripts/layout_image.tcl
	LEFS="$(IMAGE_LEFS)" DEF=$(ENGINE)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(ENGINE)/image.log 2>&1
engine-image: $(ENGINE)/3_place.png

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL with scan
# enable held low.
engine-equiv: $(ENGINE)/3_place.odb
	$(call prove,nias_engine,$(ENGINE)/files.f,$(ENGINE)/3_place.v,$(ENGINE)/synth/stages,$(ENGINE)/equiv,--scan)

stage-report: $(ENGINE)/3_place.odb $(PRC)/synth/nias_prc.v
	@cat $(ENGINE)/stage_synthesis.txt $(ENGINE)/stage_floorplan.txt $(ENGINE)/stage_placement.txt $(PRC)/stage_synthesis.txt
