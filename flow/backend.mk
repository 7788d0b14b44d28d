# PARTITION BACK END: CLOCK TREE TO SIGN-OFF
# Each stage reruns only when the content of its inputs changes, as the
# stages up to placement do.
BACKEND_ENV := OUT=$(ENGINE) SDC=constraints/nias_engine_flow.sdc LIBS_DIR=$(LIBS_DIR) CORNERS="SS FF"
BACKEND_COMMON := flow/engine_settings.tcl flow/engine_corners.tcl constraints/nias_engine_flow.sdc \
  constraints/nias_engine.sdc $(LIBS_DIR)/SS.list $(LIBS_DIR)/FF.list $(LIBS_DIR)/TT.list
ECO_PARASITICS ?=
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: engine-cts engine-route engine-eco engine-final engine-gds engine-final-image engine-views \
  engine-backend engine-signoff engine-signoff-timing

# stage report of a DEF
define backend_report
	$(PYTHON) scripts/stage_report.py --stage $(1) --withdrawn $(LIBS_DIR)/withdrawn.txt $(2) > $(ENGINE)/stage_$(1).txt
endef

# CLOCK TREE
$(ENGINE)/cts.sum: $(ENGINE)/3_place.odb $(BACKEND_COMMON) flow/engine_cts.tcl flow/spare_rules.tcl FORCE
	$(content_sum)
$(ENGINE)/4_cts.odb: $(ENGINE)/cts.sum
	$(call layout,flow/engine_cts.tcl,$(ENGINE)/4_cts.log,$(BACKEND_ENV))
	$(call backend_report,cts,$(ENGINE)/4_cts.def)
engine-cts: $(ENGINE)/4_cts.odb

# ROUTING
$(ENGINE)/route.sum: $(ENGINE)/4_cts.odb $(BACKEND_COMMON) flow/engine_route.tcl FORCE
	$(content_sum)
$(ENGINE)/5_route.odb: $(ENGINE)/route.sum
	$(call layout,flow/engine_route.tcl,$(ENGINE)/5_route.log,$(BACKEND_ENV))
engine-route: $(ENGINE)/5_route.odb

# ECO
# ECO_PARASITICS names the parasitics folder of a sign-off run on the last
# layout; without it the repair reads its own extraction.
$(ENGINE)/eco.sum: $(ENGINE)/5_route.odb $(BACKEND_COMMON) flow/engine_eco.tcl $(wildcard $(ECO_PARASITICS)/*.spef) FORCE
	$(content_sum)
$(ENGINE)/5_3_eco.odb: $(ENGINE)/eco.sum
	$(call layout,flow/engine_eco.tcl,$(ENGINE)/5_3_eco.log,$(BACKEND_ENV) ECO_PARASITICS=$(ECO_PARASITICS))
engine-eco: $(ENGINE)/5_3_eco.odb

# FILL, CHECKS AND HAND-OFF FILES
$(ENGINE)/final.sum: $(ENGINE)/5_3_eco.odb $(BACKEND_COMMON) flow/engine_finish.tcl FORCE
	$(content_sum)
$(ENGINE)/6_final.odb: $(ENGINE)/final.sum
	$(call layout,flow/engine_finish.tcl,$(ENGINE)/6_final.log,$(BACKEND_ENV) ROUTED=$(ENGINE)/5_3_eco.odb)
engine-final: $(ENGINE)/6_final.odb

# STAGE REPORTS AFTER THE TREE
# Routing with its repair, the ECO's repair and hold fixing, and the final
# layout with fill. The routed databases are written out as netlists first.
$(ENGINE)/stage_detailed_route.txt: $(ENGINE)/5_route.odb scripts/stage_netlist.tcl
	$(call layout,scripts/stage_netlist.tcl,$(ENGINE)/5_route_netlist.log,DATABASE=$< NETLIST=$(ENGINE)/5_route.v)
	$(call backend_report,detailed_route,$(ENGINE)/5_route.v)
$(ENGINE)/stage_eco.txt: $(ENGINE)/5_3_eco.odb scripts/stage_netlist.tcl
	$(call layout,scripts/stage_netlist.tcl,$(ENGINE)/5_3_eco_netlist.log,DATABASE=$< NETLIST=$(ENGINE)/5_3_eco.v)
	$(call backend_report,eco,$(ENGINE)/5_3_eco.v)
$(ENGINE)/stage_final.txt: $(ENGINE)/6_final.odb
	$(call backend_report,final,$(ENGINE)/6_final.def)
ENGINE_STAGE_REPORTS := $(ENGINE)/stage_detailed_route.txt $(ENGINE)/stage_eco.txt $(ENGINE)/stage_final.txt

$(ENGINE)/gds.sum: $(ENGINE)/6_final.odb flow/merge_gds.py FORCE
	$(content_sum)
$(ENGINE)/6_final.gds: $(ENGINE)/gds.sum
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ENGINE)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(IMAGE_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --out $@
engine-gds: $(ENGINE)/6_final.gds

$(ENGINE)/6_final.png: $(ENGINE)/6_final.odb scripts/layout_image.tcl
	LEFS="$(IMAGE_LEFS)" DEF=$(ENGINE)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(ENGINE)/final_image.log 2>&1
engine-final-image: $(ENGINE)/6_final.png

# VIEWS
# Each corner's timing view comes from a session with that corner alone,
# and from constraints without the driving cell on the ports.
VIEWS := $(ENGINE)/views
VIEW_SDC := $(VIEWS)/sdc/nias_engine_flow.sdc
$(VIEW_SDC): constraints/nias_engine_flow.sdc constraints/nias_engine.sdc
	mkdir -p $(dir $@)
	sed '/^\s*set_driving_cell/d' constraints/nias_engine_flow.sdc > $@
	sed '/^\s*set_driving_cell/d' constraints/nias_engine.sdc > $(dir $@)nias_engine.sdc
	! grep -q set_driving_cell $(dir $@)*.sdc

$(VIEWS)/views.sum: $(ENGINE)/6_final.odb $(VIEW_SDC) $(BACKEND_COMMON) flow/engine_views.tcl FORCE
	$(content_sum)
$(VIEWS)/nias_engine_SS.lib $(VIEWS)/nias_engine.lef &: $(VIEWS)/views.sum flow/abstract_pins.py flow/abstract_cover.py
	$(call layout,flow/engine_views.tcl,$(VIEWS)/views_SS.log,OUT=$(ENGINE) VIEW_SDC=$(VIEW_SDC) LIBS_DIR=$(LIBS_DIR) CORNERS=SS ABSTRACT=1)
	$(KLAYOUT_PYTHON) flow/abstract_pins.py --merged $(VIEWS)/nias_engine_merged.lef --exact $(VIEWS)/nias_engine_exact.lef \
	  --settings flow/engine_settings.tcl --out $(VIEWS)/nias_engine_pins.lef
	$(PYTHON) flow/abstract_cover.py --abstract $(VIEWS)/nias_engine_pins.lef --bands $(VIEWS)/nias_engine_bands.txt \
	  --settings flow/engine_settings.tcl --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef --out $(VIEWS)/nias_engine.lef
$(VIEWS)/nias_engine_TT.lib: $(VIEWS)/views.sum
	$(call layout,flow/engine_views.tcl,$(VIEWS)/views_TT.log,OUT=$(ENGINE) VIEW_SDC=$(VIEW_SDC) LIBS_DIR=$(LIBS_DIR) CORNERS=TT)
$(VIEWS)/nias_engine_FF.lib: $(VIEWS)/views.sum
	$(call layout,flow/engine_views.tcl,$(VIEWS)/views_FF.log,OUT=$(ENGINE) VIEW_SDC=$(VIEW_SDC) LIBS_DIR=$(LIBS_DIR) CORNERS=FF)
engine-views: $(VIEWS)/nias_engine.lef $(VIEWS)/nias_engine_SS.lib $(VIEWS)/nias_engine_TT.lib $(VIEWS)/nias_engine_FF.lib

engine-backend: engine-gds engine-final-image engine-views $(ENGINE_STAGE_REPORTS)

# SIGN-OFF
# The run goes to sign-off's own folder for the level, where the top's
# levels check and the own checks read it.
SIGNOFF_RECORD ?=
engine-signoff: $(ENGINE)/6_final.gds
	@mkdir -p build/signoff
	signoff run signoff/nias_engine.toml --out build/signoff/nias_engine -j $(THREADS) $(SIGNOFF_RECORD) \
	  | tee build/signoff/nias_engine.log
	tail -1 build/signoff/nias_engine.log | grep -q '^SIGNOFF PASS'
engine-signoff-timing: $(ENGINE)/6_final.odb
	signoff run signoff/nias_engine.toml --only slack,electrical --out build/signoff/engine_timing -j $(THREADS)
