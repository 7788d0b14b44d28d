# SETTINGS
TOP_DIR := build/top
TOP_NETLIST ?= build/prc/synth/nias_prc.v
TOP_LIBS ?= build/libs/SS.list
TOP_WITHDRAWN ?= build/libs/withdrawn.txt
PYTHON ?= python3

# The partition's own abstract, timing views and GDS are used once they
# exist; until then an early abstract and views come from a placed
# database of the partition.
TOP_PARTITION_DB ?= $(TOP_DIR)/engine_early/3_place.odb
TOP_PARTITION_SDC ?= constraints/nias_engine_flow.sdc
TOP_ENGINE_VIEWS := build/engine/views
ifneq ($(wildcard $(TOP_ENGINE_VIEWS)/nias_engine.lef),)
TOP_PARTITION_LEF ?= $(TOP_ENGINE_VIEWS)/nias_engine.lef
TOP_PARTITION_LIB ?= $(TOP_ENGINE_VIEWS)/nias_engine_SS.lib
TOP_PARTITION_LIB_FF ?= $(TOP_ENGINE_VIEWS)/nias_engine_FF.lib
TOP_PARTITION_LIB_TT ?= $(TOP_ENGINE_VIEWS)/nias_engine_TT.lib
TOP_PARTITION_GDS ?= $(wildcard build/engine/6_final.gds)
else
TOP_PARTITION_LEF ?= $(TOP_DIR)/abstract/nias_engine.lef
TOP_PARTITION_LIB ?= $(TOP_DIR)/abstract/nias_engine_SS.lib
TOP_PARTITION_LIB_FF ?= $(TOP_DIR)/abstract/nias_engine_FF.lib
TOP_PARTITION_LIB_TT ?= $(TOP_DIR)/abstract/nias_engine_TT.lib
TOP_PARTITION_GDS ?=
endif
TOP_LIBS_DIR ?= build/libs
TOP_PARTITION_VIEWS = $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_PARTITION_LIB_FF)

TOP_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CELL_LEFS := $(TOP_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# A stage depends on a checksum file of its inputs, which is replaced only
# when it differs, so a stage reruns only when an input's content changes.
# Partition files from outside this folder count by content alone and are
# never prerequisites, so that no rule of the partition's flow runs here.
top_local = $(filter $(TOP_DIR)/%,$(1))
top_outside = $(filter-out $(TOP_DIR)/%,$(1))
define top_content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top top-abstract top-floorplan top-place top-check top-check-fails top-demand top-units top-congestion-image top-image top-cts top-route \
  top-global top-final top-gds top-final-image top-eco top-signoff top-signoff-timing \
  top-eco-signoff-timing top-buffer-classes FORCE
FORCE:

# EARLY ABSTRACT
# Each corner's view comes from a session of its own, from constraints
# without the ports' driving cell.
TOP_VIEW_SDC := $(TOP_DIR)/abstract/sdc/$(notdir $(TOP_PARTITION_SDC))
$(TOP_VIEW_SDC): $(TOP_PARTITION_SDC) constraints/nias_engine.sdc
	mkdir -p $(dir $@)
	sed '/^\s*set_driving_cell/d' $(TOP_PARTITION_SDC) > $@
	sed '/^\s*set_driving_cell/d' constraints/nias_engine.sdc > $(dir $@)nias_engine.sdc
	! grep -q set_driving_cell $(dir $@)*.sdc

TOP_ABSTRACT_ENV = OUT=$(TOP_DIR)/abstract PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_SDC=$(TOP_VIEW_SDC)
$(TOP_DIR)/abstract/inputs.sum: $(call top_local,$(TOP_PARTITION_DB)) $(TOP_VIEW_SDC) $(TOP_LIBS_DIR)/SS.list $(TOP_LIBS_DIR)/FF.list \
  flow/top_settings.tcl flow/top_read.tcl flow/top_abstract.tcl FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_DB)))
$(TOP_DIR)/abstract/nias_engine.lef $(TOP_DIR)/abstract/nias_engine_SS.lib &: $(TOP_DIR)/abstract/inputs.sum
	$(call layout,flow/top_abstract.tcl,$(TOP_DIR)/abstract/abstract_SS.log,$(TOP_ABSTRACT_ENV) LIBS=$(TOP_LIBS_DIR)/SS.list CORNER=SS ABSTRACT=1)
$(TOP_DIR)/abstract/nias_engine_FF.lib: $(TOP_DIR)/abstract/inputs.sum
	$(call layout,flow/top_abstract.tcl,$(TOP_DIR)/abstract/abstract_FF.log,$(TOP_ABSTRACT_ENV) LIBS=$(TOP_LIBS_DIR)/FF.list CORNER=FF)
$(TOP_DIR)/abstract/nias_engine_TT.lib: $(TOP_DIR)/abstract/inputs.sum
	$(call layout,flow/top_abstract.tcl,$(TOP_DIR)/abstract/abstract_TT.log,$(TOP_ABSTRACT_ENV) LIBS=$(TOP_LIBS_DIR)/TT.list CORNER=TT)
top-abstract: $(TOP_DIR)/abstract/nias_engine.lef $(TOP_DIR)/abstract/nias_engine_FF.lib $(TOP_DIR)/abstract/nias_engine_TT.lib

# FLOORPLAN
TOP_ENV := OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=constraints/nias_prc_flow.sdc LIBS=$(TOP_LIBS) \
  PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB)
TOP_COMMON := flow/top_settings.tcl flow/top_read.tcl constraints/nias_prc_flow.sdc constraints/nias_prc.sdc \
  $(TOP_LIBS) $(call top_local,$(TOP_PARTITION_VIEWS))
TOP_FLOORPLAN_IN := $(TOP_NETLIST) $(TOP_COMMON) flow/top_floorplan.tcl flow/top_partitions.tcl flow/top_pins.tcl \
  flow/top_grid.tcl flow/top_scan_swap.tcl

$(TOP_DIR)/floorplan.sum: $(TOP_FLOORPLAN_IN) FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_VIEWS)))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call layout,flow/top_floorplan.tcl,$(TOP_DIR)/2_floorplan.log,$(TOP_ENV))
	$(PYTHON) scripts/stage_report.py --stage floorplan --withdrawn $(TOP_WITHDRAWN) $(TOP_DIR)/2_floorplan.def > $(TOP_DIR)/stage_floorplan.txt
top-floorplan: $(TOP_DIR)/2_floorplan.odb

# PLACEMENT
$(TOP_DIR)/place.sum: $(TOP_DIR)/2_floorplan.odb $(TOP_COMMON) flow/top_place.tcl flow/top_scan_stitch.tcl \
  flow/spare_cells.tcl flow/spare_rules.tcl FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_VIEWS)))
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

# SPINE DEMAND AND SUPPLY
# The wires that cross each column cut of the spine, by bus, beside the
# tracks of the spine and of the reachable M6 bands there. The bands come
# from the partition's final DEF.
TOP_PARTITION_DEF ?= build/engine/6_final.def
top-demand: $(TOP_DIR)/3_place.odb
	$(PYTHON) scripts/spine_demand.py --def $(TOP_DIR)/3_place.def --partition-def $(TOP_PARTITION_DEF) \
	  --partition-lef $(TOP_PARTITION_LEF) $(addprefix --cells-lef ,$(TOP_CELL_LEFS) $(TOP_KIT_LEF)/fakeram_256x64.lef) \
	  --tech-lef $(TOP_KIT_LEF)/asap7_tech_1x_201209.lef --settings flow/top_settings.tcl \
	  --out $(TOP_DIR)/spine_demand.tsv > $(TOP_DIR)/spine_demand.txt.new
	mv $(TOP_DIR)/spine_demand.txt.new $(TOP_DIR)/spine_demand.txt

# AREA BY UNIT
# Each top unit's cell area in the spine, the channels and the margins of
# the placed top, the spine's density, and a picture of the units.
top-units: $(TOP_DIR)/3_place.odb
	$(PYTHON) scripts/unit_area.py --def $(TOP_DIR)/3_place.def --partition-lef $(TOP_PARTITION_LEF) \
	  $(addprefix --cells-lef ,$(TOP_CELL_LEFS)) --tech-lef $(TOP_KIT_LEF)/asap7_tech_1x_201209.lef \
	  --settings flow/top_settings.tcl --image $(TOP_DIR)/3_place_units.png > $(TOP_DIR)/units.txt.new
	mv $(TOP_DIR)/units.txt.new $(TOP_DIR)/units.txt

# PICTURE
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/top_image.tcl
	LEFS="$(TOP_KIT_LEF)/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)" DEF=$(TOP_DIR)/3_place.def \
	  IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_image.tcl > $(TOP_DIR)/image.log 2>&1
top-image: $(TOP_DIR)/3_place.png

top: top-place top-check top-image

# BACK END
# Repair times the slow and the fast corner together, each with its own
# partition view.
TOP_BACKEND_ENV = OUT=$(TOP_DIR) SDC=constraints/nias_prc_flow.sdc LIBS_DIR=$(TOP_LIBS_DIR) CORNERS="SS FF" \
  PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB_SS=$(TOP_PARTITION_LIB) PARTITION_LIB_FF=$(TOP_PARTITION_LIB_FF)
TOP_BACKEND_COMMON := flow/top_settings.tcl flow/top_corners.tcl constraints/nias_prc_flow.sdc constraints/nias_prc.sdc \
  $(call top_local,$(TOP_PARTITION_VIEWS))

# CLOCK TREE
$(TOP_DIR)/cts.sum: $(TOP_DIR)/3_place.odb $(TOP_BACKEND_COMMON) flow/top_cts.tcl flow/top_scan_order.tcl flow/spare_rules.tcl FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_VIEWS)))
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sum
	$(call layout,flow/top_cts.tcl,$(TOP_DIR)/4_cts.log,$(TOP_BACKEND_ENV))
	$(PYTHON) scripts/stage_report.py --stage cts --withdrawn $(TOP_WITHDRAWN) $(TOP_DIR)/4_cts.def > $(TOP_DIR)/stage_cts.txt
top-cts: $(TOP_DIR)/4_cts.odb

# ROUTE
$(TOP_DIR)/route.sum: $(TOP_DIR)/4_cts.odb $(TOP_BACKEND_COMMON) flow/top_route.tcl FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_VIEWS)))
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.sum
	$(call layout,flow/top_route.tcl,$(TOP_DIR)/5_route.log,$(TOP_BACKEND_ENV))
top-route: $(TOP_DIR)/5_route.odb

# Global route alone, to judge a change before detailed routing.
top-global: $(TOP_DIR)/4_cts.odb
	$(call layout,flow/top_route.tcl,$(TOP_DIR)/5_1_global.log,$(TOP_BACKEND_ENV) GLOBAL_ONLY=1)

# FILL, CHECKS AND OUTPUTS
# The final stage reads the routed database, or the ECO's once it exists.
TOP_ROUTED ?= $(TOP_DIR)/5_route.odb
$(TOP_DIR)/final.sum: $(TOP_ROUTED) $(TOP_BACKEND_COMMON) flow/top_finish.tcl FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_VIEWS)))
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.sum
	$(call layout,flow/top_finish.tcl,$(TOP_DIR)/6_final.log,$(TOP_BACKEND_ENV) ROUTED=$(TOP_ROUTED))
	$(PYTHON) scripts/stage_report.py --stage final --withdrawn $(TOP_WITHDRAWN) $(TOP_DIR)/6_final.v > $(TOP_DIR)/stage_final.txt
top-final: $(TOP_DIR)/6_final.odb

# GDS
# The partitions' own GDS goes in where it exists; without it they stay
# empty, which serves a trial stream only.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TOP_GDS_PARTITION = $(if $(TOP_PARTITION_GDS),--partition nias_engine=$(TOP_PARTITION_GDS),--black-box nias_engine)

# $(call top_merge,DEF,GDS)
define top_merge
	$(TOP_KLAYOUT_PYTHON) flow/top_merge_gds.py --def $(1) --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_LEF)/asap7_tech_1x_201209.lef $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS)) $(TOP_GDS_PARTITION) --out $(2)
endef

$(TOP_DIR)/gds.sum: $(TOP_DIR)/6_final.odb flow/top_merge_gds.py FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_LEF) $(TOP_PARTITION_GDS)))
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.sum
	$(call top_merge,$(TOP_DIR)/6_final.def,$@)
top-gds: $(TOP_DIR)/6_final.gds

# PICTURE OF THE GLOBAL ROUTE
# The router's overflowed gcells over the die and its partitions.
$(TOP_DIR)/5_1_congestion.png: $(TOP_DIR)/5_1_grt.odb scripts/congestion_image.py
	$(TOP_KLAYOUT_PYTHON) scripts/congestion_image.py --def $(TOP_DIR)/3_place.def --partition-lef $(TOP_PARTITION_LEF) \
	  --congestion $(TOP_DIR)/5_1_congestion.rpt --out $@
top-congestion-image: $(TOP_DIR)/5_1_congestion.png

# PICTURE OF THE FINAL LAYOUT
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/top_image.tcl
	LEFS="$(TOP_KIT_LEF)/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)" DEF=$(TOP_DIR)/6_final.def \
	  IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_image.tcl > $(TOP_DIR)/final_image.log 2>&1
top-final-image: $(TOP_DIR)/6_final.png

# ECO
# A scripted repair of the final database, routed and filled again, in a
# folder of its own. It times the functional mode, where scan enable is
# held low, as sign-off does.
TOP_ECO_DIR := $(TOP_DIR)/eco
TOP_ECO_SDC ?= constraints/nias_prc_func.sdc
$(TOP_ECO_DIR)/eco.sum: $(TOP_DIR)/6_final.odb $(TOP_BACKEND_COMMON) $(TOP_ECO_SDC) flow/top_eco.tcl FORCE
	$(call top_content_sum,$(call top_outside,$(TOP_PARTITION_VIEWS)))
$(TOP_ECO_DIR)/6_final.odb: $(TOP_ECO_DIR)/eco.sum
	$(call layout,flow/top_eco.tcl,$(TOP_ECO_DIR)/6_eco.log,$(TOP_BACKEND_ENV) ROUTED=$(TOP_DIR)/6_final.odb ECO_OUT=$(TOP_ECO_DIR) SDC=$(TOP_ECO_SDC))
$(TOP_ECO_DIR)/6_final.gds: $(TOP_ECO_DIR)/6_final.odb flow/top_merge_gds.py
	$(call top_merge,$(TOP_ECO_DIR)/6_final.def,$@)
top-eco: $(TOP_ECO_DIR)/6_final.gds

# STAGE REPORTS OF ROUTING AND ECO
# Routing with its repair from the routed database written out as a
# netlist, and the ECO's repair and hold fixing from its final netlist.
$(TOP_DIR)/stage_detailed_route.txt: $(TOP_DIR)/5_route.odb scripts/stage_netlist.tcl
	$(call layout,scripts/stage_netlist.tcl,$(TOP_DIR)/5_route_netlist.log,DATABASE=$< NETLIST=$(TOP_DIR)/5_route.v)
	$(PYTHON) scripts/stage_report.py --stage detailed_route --withdrawn $(TOP_WITHDRAWN) $(TOP_DIR)/5_route.v > $@
$(TOP_ECO_DIR)/stage_eco.txt: $(TOP_ECO_DIR)/6_final.odb
	$(PYTHON) scripts/stage_report.py --stage eco --withdrawn $(TOP_WITHDRAWN) $(TOP_ECO_DIR)/6_final.v > $@
top-eco: $(TOP_DIR)/stage_detailed_route.txt $(TOP_ECO_DIR)/stage_eco.txt

# REPAIR CELLS BY CLASS
# Counts the ECO layout's cells by the step that placed them, and sorts its
# hold and slew buffers by the ends they serve.
top-buffer-classes: $(TOP_ECO_DIR)/6_final.odb
	$(call layout,scripts/buffer_classes.tcl,$(TOP_DIR)/buffer_classes.txt,DB=$<)

# SPARE CLOCK GATE TRIAL
# The tree stage and the global route with its repair on the top's own
# placement, once as it stands and once with every spare clock gate taken
# off the clock first, each counted by class. It judges what the spare
# gates on the tree cost in hold cells and changes no layout of the flow.
TOP_TRIAL_DIR := build/top_trial
TOP_TRIAL_PLACEMENT ?= $(TOP_DIR)/3_place.odb
# $(call top_trial_environment,TRIAL)
top_trial_environment = OUT=$(TOP_TRIAL_DIR)/$(1) $(filter-out OUT=%,$(TOP_BACKEND_ENV))

$(TOP_TRIAL_DIR)/as_built/3_place.odb: $(TOP_TRIAL_PLACEMENT)
	@mkdir -p $(dir $@)
	cp $< $@
$(TOP_TRIAL_DIR)/gates_off/3_place.odb: $(TOP_TRIAL_PLACEMENT) scripts/spare_gates_off.tcl
	@mkdir -p $(dir $@)
	$(call layout,scripts/spare_gates_off.tcl,$(dir $@)spare_gates_off.log,IN=$< OUT=$@)
$(TOP_TRIAL_DIR)/%/buffer_classes.txt: $(TOP_TRIAL_DIR)/%/3_place.odb
	$(call layout,flow/top_cts.tcl,$(dir $@)4_cts.log,$(call top_trial_environment,$*))
	$(call layout,flow/top_route.tcl,$(dir $@)5_1_global.log,$(call top_trial_environment,$*) GLOBAL_ONLY=1)
	$(call layout,scripts/buffer_classes.tcl,$@,DB=$(dir $@)5_1_grt.odb)
	$(call timing_session,scripts/hold_paths.tcl,$(dir $@)hold_paths_cts.log,\
	  $(call hold_environment,func,FF,$(dir $@)4_cts.odb,$(dir $@)hold_paths_cts.tsv,estimate))

.PHONY: top-spare-gate-trial
top-spare-gate-trial: $(TOP_TRIAL_DIR)/as_built/buffer_classes.txt $(TOP_TRIAL_DIR)/gates_off/buffer_classes.txt
	@for trial in as_built gates_off; do \
	  echo "$$trial"; \
	  sed -n '/^hold buffers [0-9]/,/^hold buffers by source/p' $(TOP_TRIAL_DIR)/$$trial/buffer_classes.txt; \
	  sed -n '/^internal hold buffers/,/^setup buffers/p' $(TOP_TRIAL_DIR)/$$trial/buffer_classes.txt | head -6; \
	done | tee $(TOP_TRIAL_DIR)/summary.txt

# The same classes with their power at TT, from the top's whole sign-off run.
.PHONY: top-power-classes
top-power-classes:
	$(PYTHON) scripts/power_by_origin.py build/signoff/nias_prc/power/instances.tsv > $(TOP_DIR)/power_classes.txt
	cat $(TOP_DIR)/power_classes.txt

# SIGN-OFF
# A copy of the configuration that names a folder's layout and the
# partition views in use.
# $(call top_signoff_config,LAYOUT_DIR)
define top_signoff_config
	sed -e 's#^def = .*#def = "$(1)/6_final.def"#' -e 's#^gds = "build/top/eco/6_final.gds"#gds = "$(1)/6_final.gds"#' \
	  -e 's#^lef = "build/engine/views/nias_engine.lef"#lef = "$(TOP_PARTITION_LEF)"#' \
	  -e 's#^gds = "build/engine/6_final.gds"#gds = "$(if $(TOP_PARTITION_GDS),$(TOP_PARTITION_GDS),build/engine/6_final.gds)"#' \
	  -e 's#^lib = { slow = .*#lib = { slow = "$(TOP_PARTITION_LIB)", typical = "$(TOP_PARTITION_LIB_TT)", fast = "$(TOP_PARTITION_LIB_FF)" }#' \
	  signoff/nias_prc.toml > $(1)/nias_prc.toml.new
	mv $(1)/nias_prc.toml.new $(1)/nias_prc.toml
endef

$(TOP_DIR)/nias_prc.toml: signoff/nias_prc.toml $(TOP_DIR)/power_sources.toml FORCE
	$(call top_signoff_config,$(TOP_DIR))
$(TOP_ECO_DIR)/nias_prc.toml: signoff/nias_prc.toml $(TOP_DIR)/power_sources.toml FORCE
	$(call top_signoff_config,$(TOP_ECO_DIR))

# POWER SOURCES
# The grid script writes the feed points with the floorplan; this table of
# them is the one copy that the configuration reads.
$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_floorplan.odb
	{ echo "[power]"; cat $(TOP_DIR)/bumps.toml; } > $@.new
	test "$$(grep -c '^sources\.' $@.new)" -eq 2
	mv $@.new $@

# The closing run passes SIGNOFF_RECORD=--record, which renews runs/signoff.csv.
SIGNOFF_RECORD ?=
top-signoff: $(TOP_ECO_DIR)/6_final.gds $(TOP_DIR)/power_sources.toml
	@mkdir -p build/signoff
	signoff run signoff/nias_prc.toml --out build/signoff/nias_prc -j $(THREADS) $(SIGNOFF_RECORD) \
	  | tee build/signoff/nias_prc.log
	tail -1 build/signoff/nias_prc.log | grep -q '^SIGNOFF PASS'
top-signoff-timing: $(TOP_DIR)/nias_prc.toml $(TOP_DIR)/6_final.odb
	signoff run $< --only slack,electrical --out build/signoff/prc_timing -j $(THREADS)
top-eco-signoff-timing: $(TOP_ECO_DIR)/nias_prc.toml $(TOP_ECO_DIR)/6_final.odb
	signoff run $< --only slack,electrical --out build/signoff/prc_eco_timing -j $(THREADS)
