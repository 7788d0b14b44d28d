# SETTINGS
TOP_DIR := build/top
TOP_NETLIST ?= build/prc/synth/nias_prc.v
TOP_LIBS ?= build/libs/SS.list
TOP_WITHDRAWN ?= build/libs/withdrawn.txt
PYTHON ?= python3

# The early abstract and timing view come from the partition's placed
# database; a later abstract of the partition can take their place.
TOP_PARTITION_DB ?= build/engine/3_place.odb
TOP_PARTITION_SDC ?= constraints/nias_engine_flow.sdc
TOP_PARTITION_LEF ?= $(TOP_DIR)/abstract/nias_engine.lef
TOP_PARTITION_LIB ?= $(TOP_DIR)/abstract/nias_engine.lib

TOP_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CELL_LEFS := $(TOP_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# A stage depends on a checksum file of its inputs, which is replaced only
# when it differs, so a stage reruns only when an input's content changes.
define top_content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top top-abstract top-floorplan top-place top-check top-check-fails top-image FORCE
FORCE:

# EARLY ABSTRACT
TOP_ABSTRACT_ENV := OUT=$(TOP_DIR)/abstract PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_SDC=$(TOP_PARTITION_SDC) LIBS=$(TOP_LIBS)
$(TOP_DIR)/abstract/inputs.sum: $(TOP_PARTITION_DB) $(TOP_PARTITION_SDC) constraints/nias_engine.sdc $(TOP_LIBS) \
  flow/top_settings.tcl flow/top_read.tcl flow/top_abstract.tcl FORCE
	$(top_content_sum)
$(TOP_DIR)/abstract/nias_engine.lef $(TOP_DIR)/abstract/nias_engine.lib &: $(TOP_DIR)/abstract/inputs.sum
	$(call layout,flow/top_abstract.tcl,$(TOP_DIR)/abstract/abstract.log,$(TOP_ABSTRACT_ENV))
top-abstract: $(TOP_DIR)/abstract/nias_engine.lef

# FLOORPLAN
TOP_ENV := OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=constraints/nias_prc_flow.sdc LIBS=$(TOP_LIBS) \
  PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB)
TOP_COMMON := flow/top_settings.tcl flow/top_read.tcl constraints/nias_prc_flow.sdc constraints/nias_prc.sdc \
  $(TOP_LIBS) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)
TOP_FLOORPLAN_IN := $(TOP_NETLIST) $(TOP_COMMON) flow/top_floorplan.tcl flow/top_partitions.tcl flow/top_pins.tcl \
  flow/top_grid.tcl flow/top_scan_swap.tcl

$(TOP_DIR)/floorplan.sum: $(TOP_FLOORPLAN_IN) FORCE
	$(top_content_sum)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call layout,flow/top_floorplan.tcl,$(TOP_DIR)/2_floorplan.log,$(TOP_ENV))
	$(PYTHON) scripts/stage_report.py --stage floorplan --withdrawn $(TOP_WITHDRAWN) $(TOP_DIR)/2_floorplan.def > $(TOP_DIR)/stage_floorplan.txt
top-floorplan: $(TOP_DIR)/2_floorplan.odb

# PLACEMENT
$(TOP_DIR)/place.sum: $(TOP_DIR)/2_floorplan.odb $(TOP_COMMON) flow/top_place.tcl flow/top_scan_stitch.tcl FORCE
	$(top_content_sum)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sum
	$(call layout,flow/top_place.tcl,$(TOP_DIR)/3_place.log,$(TOP_ENV))
	$(PYTHON) scripts/stage_report.py --stage placement --withdrawn $(TOP_WITHDRAWN) $(TOP_DIR)/3_place.def > $(TOP_DIR)/stage_placement.txt
top-place: $(TOP_DIR)/3_place.odb

# CHECKS
TOP_CHECK := $(PYTHON) scripts/check_top_floorplan.py --partition-lef $(TOP_PARTITION_LEF) \
  --settings flow/top_settings.tcl $(addprefix --lef ,$(TOP_CELL_LEFS))
top-check: $(TOP_DIR)/3_place.odb
	$(TOP_CHECK) --def $(TOP_DIR)/3_place.def

# The check must refuse a south row turned as drawn, so its pins face the die edge.
top-check-fails: $(TOP_DIR)/3_place.odb
	@mkdir -p $(TOP_DIR)/bad
	sed -E '/ $(notdir $(basename $(TOP_PARTITION_LEF))) \+ FIXED/s/\) FS ;/) N ;/' $(TOP_DIR)/3_place.def > $(TOP_DIR)/bad/3_place.def
	@if $(TOP_CHECK) --def $(TOP_DIR)/bad/3_place.def > $(TOP_DIR)/bad/check.txt; then \
	  echo "the check passed a south row that faces away from the spine"; exit 1; \
	else grep FAIL $(TOP_DIR)/bad/check.txt; fi

# PICTURE
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/top_image.tcl
	LEFS="$(TOP_KIT_LEF)/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)" DEF=$(TOP_DIR)/3_place.def \
	  IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_image.tcl > $(TOP_DIR)/image.log 2>&1
top-image: $(TOP_DIR)/3_place.png

top: top-place top-check top-image
