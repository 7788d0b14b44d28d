include tools/checks.mk
CHECKS_DIR := build/checks
PYTHON ?= python3
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS := $(CHECK_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(CHECK_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) $(CHECK_KIT)/lef/fakeram_256x64.lef
CHECK_MACRO_LIB := $(CHECK_KIT)/lib/NLDM/fakeram_256x64.lib
CHECK_LIBS_DIR ?= build/libs
# The partition's final abstract where it exists, else the early one
CHECK_PARTITION_LEF ?= $(firstword $(wildcard build/engine/views/nias_engine.lef) build/top/abstract/nias_engine.lef)
CHECK_PARTITION_LIB ?= $(firstword $(wildcard build/engine/views/nias_engine_SS.lib) build/top/abstract/nias_engine.lib)

.PHONY: checks checks-fails scan-check scan-check-fails flat-check flat-check-fails boundary-check \
  boundary-check-fails layer-check layer-check-fails ir-check ir-check-fails

# NETLISTS AND LAYOUTS
# Each level's final netlist where it exists (the top's after its ECO), else
# its placed one.
ENGINE_CHECK_STAGE ?= $(if $(wildcard build/engine/6_final.v),6_final,3_place)
TOP_CHECK_STAGE ?= $(if $(wildcard build/top/6_final.v),6_final,3_place)
ENGINE_CHECK_NETLIST ?= build/engine/$(ENGINE_CHECK_STAGE).v
TOP_CHECK_NETLIST ?= $(firstword $(wildcard build/top/eco/6_final.v) build/top/$(TOP_CHECK_STAGE).v)
ENGINE_CHAINS ?= build/engine/scan_chains.txt
TOP_CHAINS ?= build/top/scan_chains.txt
# Each level's whole run in sign-off's own folder, where make signoff puts it
ENGINE_SIGNOFF_DIR ?= build/signoff/nias_engine
TOP_SIGNOFF_DIR ?= build/signoff/nias_prc

checks:
	@failed=""; \
	for check in scan-check flat-check boundary-check layer-check ir-check; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

checks-fails: scan-check-fails flat-check-fails boundary-check-fails layer-check-fails ir-check-fails

# SCAN SHIFT
# A bench is written for each netlist, shifts a pattern through every chain
# with scan enable high, and compares what leaves each chain.
SCAN_MODELS := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
ENGINE_SCAN_BENCH := --top nias_engine --chains $(ENGINE_CHAINS) --clock clk
TOP_SCAN_BENCH := --top nias_prc --netlist $(TOP_CHECK_NETLIST) --netlist $(ENGINE_CHECK_NETLIST) --chains $(TOP_CHAINS) \
  --partition nias_engine --partition-chains $(ENGINE_CHAINS) --clock clk --clock pclk

# $(call scan_run,NAME,BENCH_OPTIONS): one shell command, true when the check passes
scan_run = { $(PYTHON) scripts/scan_shift_check.py bench --out $(CHECKS_DIR)/$(1) $(addprefix --model ,$(SCAN_MODELS)) $(2) \
  && { $(call scan_simulate,$(CHECKS_DIR)/$(1)/files.f,$(CHECKS_DIR)/$(1)/sim.log); \
       $(PYTHON) scripts/scan_shift_check.py judge --log $(CHECKS_DIR)/$(1)/sim.log --status $$?; }; }

scan-check:
	@echo "scan shift: $(ENGINE_CHECK_NETLIST) and $(TOP_CHECK_NETLIST)"
	@status=0; \
	$(call scan_run,scan_engine,$(ENGINE_SCAN_BENCH) --netlist $(ENGINE_CHECK_NETLIST)) || status=1; \
	$(call scan_run,scan_top,$(TOP_SCAN_BENCH)) || status=1; \
	exit $$status

# The check must fail on the partition's netlist with two scan inputs
# swapped in one chain, with one scan input cut, and on a bench whose scan
# enable rises only half a shift period before the first edge.
scan-check-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	@for kind in swap cut; do \
	  $(PYTHON) scripts/scan_shift_check.py damage --netlist $(ENGINE_CHECK_NETLIST) --chains $(ENGINE_CHAINS) \
	    --chain 2 --kind $$kind --out $(CHECKS_DIR)/bad/nias_engine_$$kind.v || exit 1; \
	  if $(call scan_run,bad/scan_$$kind,$(ENGINE_SCAN_BENCH) --netlist $(CHECKS_DIR)/bad/nias_engine_$$kind.v); then \
	    echo "the scan check passed a netlist with a $$kind in a chain"; exit 1; \
	  fi; \
	done; \
	if $(call scan_run,bad/scan_late_enable,$(ENGINE_SCAN_BENCH) --netlist $(ENGINE_CHECK_NETLIST) --enable-lead 5); then \
	  echo "the scan check passed a scan enable that settled too late"; exit 1; \
	fi; \
	echo "scan check failed on both damaged netlists and on the late scan enable, as it must"

# FLAT TIMING
# Parasitics of each level: sign-off's extraction, else the flow's, else an
# estimate from the placed layout. Placed netlists have ideal clocks.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
ifneq ($(wildcard $(ENGINE_SIGNOFF_DIR)/parasitics/SS.spef),)
ENGINE_FLAT_NETLIST := $(ENGINE_SIGNOFF_DIR)/layout/final.v
engine_flat_spef = $(ENGINE_SIGNOFF_DIR)/parasitics/$(1).spef
ENGINE_PARASITICS := extracted
else ifneq ($(wildcard build/engine/6_final.spef),)
ENGINE_FLAT_NETLIST := build/engine/6_final.v
engine_flat_spef = build/engine/6_final.spef
ENGINE_PARASITICS := flow-extracted
else
ENGINE_FLAT_NETLIST := build/engine/3_place.v
engine_flat_spef = $(FLAT_DIR)/nias_engine_estimate.spef
ENGINE_PARASITICS := estimate
endif
ifneq ($(wildcard $(TOP_SIGNOFF_DIR)/parasitics/SS.spef),)
TOP_FLAT_NETLIST := $(TOP_SIGNOFF_DIR)/layout/final.v
top_flat_spef = $(TOP_SIGNOFF_DIR)/parasitics/$(1).spef
TOP_PARASITICS := extracted
else ifneq ($(wildcard build/top/6_final.spef),)
TOP_FLAT_NETLIST := build/top/6_final.v
top_flat_spef = build/top/6_final.spef
TOP_PARASITICS := flow-extracted
else
TOP_FLAT_NETLIST := build/top/3_place.v
top_flat_spef = $(FLAT_DIR)/nias_prc_estimate.spef
TOP_PARASITICS := estimate
endif
FLAT_CLOCK_TREE := $(if $(filter estimate,$(ENGINE_PARASITICS) $(TOP_PARASITICS)),0,1)
FLAT_INPUTS := $(ENGINE_FLAT_NETLIST) $(TOP_FLAT_NETLIST) $(call engine_flat_spef,SS) $(call top_flat_spef,SS)

$(FLAT_DIR)/nias_engine_estimate.spef: build/engine/3_place.def scripts/estimate_spef.tcl
	@mkdir -p $(dir $@)
	$(call estimate_session,scripts/estimate_spef.tcl,$(FLAT_DIR)/nias_engine_estimate.log,\
	  LEFS="$(CHECK_LEFS)" LIBS="$$(cat $(CHECK_LIBS_DIR)/SS.list) $(CHECK_MACRO_LIB)" DEF=$< SPEF=$@)
$(FLAT_DIR)/nias_prc_estimate.spef: build/top/3_place.def scripts/estimate_spef.tcl
	@mkdir -p $(dir $@)
	$(call estimate_session,scripts/estimate_spef.tcl,$(FLAT_DIR)/nias_prc_estimate.log,\
	  LEFS="$(CHECK_LEFS) $(CHECK_PARTITION_LEF)" \
	  LIBS="$$(cat $(CHECK_LIBS_DIR)/SS.list) $(CHECK_MACRO_LIB) $(CHECK_PARTITION_LIB)" DEF=$< SPEF=$@)

# $(call flat_environment,MODE,CORNER,SDC,RESULT)
flat_environment = CORNER=$(2) MODE=$(1) SDC=$(3) RESULT=$(4) LIBS_DIR=$(CHECK_LIBS_DIR) \
  TOP=nias_prc TOP_NETLIST=$(TOP_FLAT_NETLIST) TOP_SPEF=$(call top_flat_spef,$(2)) \
  PARTITION=nias_engine PARTITION_NETLIST=$(ENGINE_FLAT_NETLIST) PARTITION_SPEF=$(call engine_flat_spef,$(2)) \
  PARASITICS="top $(TOP_PARASITICS), partition $(ENGINE_PARASITICS)" CLOCK_TREE=$(FLAT_CLOCK_TREE)

flat-check: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*_*.txt
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call timing_session,scripts/flat_timing.tcl,$(FLAT_DIR)/$${mode}_$$corner.log,\
	    $(call flat_environment,$$mode,$$corner,constraints/nias_prc_$$mode.sdc,$(FLAT_DIR)/$${mode}_$$corner.txt)) \
	    || echo "FAIL flat $$mode $$corner: the session stopped, see $(FLAT_DIR)/$${mode}_$$corner.log"; \
	  cat $(FLAT_DIR)/$${mode}_$$corner.txt 2>/dev/null; \
	done; done | tee $(FLAT_DIR)/summary.txt
	@grep -q PASS $(FLAT_DIR)/summary.txt && ! grep -q FAIL $(FLAT_DIR)/summary.txt \
	  && echo "FLAT TIMING PASS" || { echo "FLAT TIMING FAIL"; exit 1; }

# With the core period cut in half the functional setup check must fail at
# the fast corner.
flat-check-fails: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/bad
	sed 's/^set core_period 1000$$/set core_period 500/' constraints/nias_prc_func.sdc > $(FLAT_DIR)/bad/nias_prc_func.sdc
	cp constraints/nias_prc.sdc $(FLAT_DIR)/bad/nias_prc.sdc
	grep -q '^set core_period 500$$' $(FLAT_DIR)/bad/nias_prc_func.sdc
	$(call timing_session,scripts/flat_timing.tcl,$(FLAT_DIR)/bad/func_FF.log,\
	  $(call flat_environment,func,FF,$(FLAT_DIR)/bad/nias_prc_func.sdc,$(FLAT_DIR)/bad/func_FF.txt))
	@cat $(FLAT_DIR)/bad/func_FF.txt
	@grep -q '^FAIL flat setup func FF' $(FLAT_DIR)/bad/func_FF.txt \
	  && echo "flat timing failed setup at half the period, as it must" \
	  || { echo "flat timing passed setup at half the period"; exit 1; }

# PARTITION BOUNDARY
# Clock arrival at the boundary in flat sessions of the functional mode, then
# utilization and M6 bands of the partition, the pin strip of its abstract
# and channel widths of the top.
BOUNDARY_DIR := $(CHECKS_DIR)/boundary
BOUNDARY_ENGINE_DEF ?= build/engine/6_final.def
BOUNDARY_TOP_DEF ?= $(firstword $(wildcard build/top/eco/6_final.def) build/top/6_final.def)
BOUNDARY_LAYOUT := --partition-settings flow/engine_settings.tcl --top-settings flow/top_settings.tcl \
  --partition-lef $(CHECK_PARTITION_LEF) $(addprefix --lef ,$(CHECK_CELL_LEFS))

boundary-check: $(FLAT_INPUTS)
	@mkdir -p $(BOUNDARY_DIR)
	@rm -f $(BOUNDARY_DIR)/clock_*.txt
	@for corner in $(FLAT_CORNERS); do \
	  $(call timing_session,scripts/boundary_check.tcl,$(BOUNDARY_DIR)/clock_$$corner.log,\
	    $(call flat_environment,func,$$corner,constraints/nias_prc_func.sdc,$(BOUNDARY_DIR)/flat_$$corner.txt) \
	    CLOCK=clk SCAN_ENABLE=scan_en BOUNDARY_RESULT=$(BOUNDARY_DIR)/clock_$$corner.txt) \
	    || echo "the boundary session at $$corner stopped, see $(BOUNDARY_DIR)/clock_$$corner.log"; \
	done
	$(PYTHON) scripts/boundary_check.py --partition-def $(BOUNDARY_ENGINE_DEF) --top-def $(BOUNDARY_TOP_DEF) \
	  $(BOUNDARY_LAYOUT) $(foreach corner,$(FLAT_CORNERS),--clock-result $(BOUNDARY_DIR)/clock_$(corner).txt)

# The check must fail on the top's layout with the second partition of its
# north row moved 5 um east, which widens the channel before it to about 17 um, on the
# partition's routed layout with one M6 wire moved into the first band, and
# on the abstract with an M5 obstruction over its first edge pin.
BOUNDARY_BAD_TOP = $(firstword $(wildcard $(BOUNDARY_TOP_DEF)) build/top/3_place.def)
BOUNDARY_BAD_PARTITION = $(firstword $(wildcard $(BOUNDARY_ENGINE_DEF)) build/engine/3_place.def)
boundary-check-fails:
	@mkdir -p $(BOUNDARY_DIR)/bad
	awk '/ nias_engine \+ (FIXED|PLACED) \(.*\) N ;/ { count++; if (count == 2) $$7 += 5000 } { print }' \
	  $(BOUNDARY_BAD_TOP) > $(BOUNDARY_DIR)/bad/top.def
	sed -E '0,/(NEW|ROUTED) M6 \( ([0-9]+) [0-9]+ \)/s//\1 M6 ( \2 912 )/' $(BOUNDARY_BAD_PARTITION) \
	  > $(BOUNDARY_DIR)/bad/partition.def
	awk '/^  PIN / { pin = 1 } pin && $$1 == "RECT" && $$3 == 0 && !left { left = $$2; right = $$4 } \
	  /^  OBS/ { print; print "    LAYER M5 ;"; print "      RECT " left " 0 " right " 0.084 ;"; next } { print }' \
	  $(CHECK_PARTITION_LEF) > $(BOUNDARY_DIR)/bad/partition.lef
	@if $(PYTHON) scripts/boundary_check.py --partition-def $(BOUNDARY_DIR)/bad/partition.def \
	  --top-def $(BOUNDARY_DIR)/bad/top.def $(BOUNDARY_LAYOUT) --partition-lef $(BOUNDARY_DIR)/bad/partition.lef \
	  > $(BOUNDARY_DIR)/bad/check.txt; then \
	  echo "the boundary check passed"; exit 1; fi
	@grep "^FAIL" $(BOUNDARY_DIR)/bad/check.txt
	@grep -q "^FAIL channel .* gap " $(BOUNDARY_DIR)/bad/check.txt \
	  && grep -q "^FAIL M6 band wires" $(BOUNDARY_DIR)/bad/check.txt \
	  && grep -q "^FAIL pin strip: 1 of " $(BOUNDARY_DIR)/bad/check.txt \
	  && echo "boundary check failed on a channel over 12 um, a wire in a band and an obstruction over a pin, as it must" \
	  || { echo "the boundary check missed the widened channel, the wire in a band or the obstruction over a pin"; exit 1; }

# LAYER PLAN
# Top shapes inside each partition's outline on the partition's layers:
# signal wires on M1 to M5 other than each pin's own wire in the pin strip,
# and on M6 outside the bands that the partition's layout blocks; supply
# shapes other than the straps' landings on the partition's M6 supply pins.
LAYER_DIR := $(CHECKS_DIR)/layer
LAYER_TOP_DEF ?= $(BOUNDARY_TOP_DEF)
LAYER_ENGINE_DEF ?= $(BOUNDARY_ENGINE_DEF)
LAYER_INPUTS = --partition-def $(LAYER_ENGINE_DEF) --partition-lef $(CHECK_PARTITION_LEF) \
  --tech-lef $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef --settings flow/engine_settings.tcl

layer-check:
	@mkdir -p $(LAYER_DIR)
	$(PYTHON) scripts/layer_plan_check.py --top-def $(LAYER_TOP_DEF) $(LAYER_INPUTS) --shapes $(LAYER_DIR)/shapes.txt

# The check must fail on the top's layout with three nets added in the first
# north partition: an M4 wire in its middle, an M6 wire between its first two
# bands, and an M5 wire on its first edge pin's net one track east of the
# pin, inside the strip. It must also fail on a routing line it cannot read.
layer-check-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	awk 'function dbu(value) { return int(value * units + 0.5) } \
	  FNR == NR { if ($$1 == "PIN") name = $$2; if ($$1 == "RECT" && $$3 == 0 && pin == "") { pin = name; left = $$2 }; next } \
	  $$1 == "UNITS" { units = $$4 } \
	  / nias_engine \+ (FIXED|PLACED) \(.*\) N ;/ && inst == "" { inst = $$2; x = $$7; y = $$8 } \
	  /^NETS [0-9]+ ;/ { $$2 += 3 } \
	  /^END NETS/ { \
	    printf "    - layer_damage_m4 + USE SIGNAL\n      + ROUTED M4 ( %d %d ) ( %d * ) ;\n", x + dbu(80), y + dbu(60), x + dbu(90); \
	    printf "    - layer_damage_m6 + USE SIGNAL\n      + ROUTED M6 ( %d %d ) ( %d * ) ;\n", x + dbu(80), y + dbu(3.024), x + dbu(90); \
	    printf "    - layer_damage_m5 ( %s %s ) + USE SIGNAL\n      + ROUTED M5 ( %d %d ) ( * %d ) ;\n", \
	      inst, pin, x + dbu(left + 0.060), y - dbu(0.5), y + dbu(0.2) } \
	  { print }' $(CHECK_PARTITION_LEF) $(LAYER_TOP_DEF) > $(CHECKS_DIR)/bad/layer_top.def
	@if $(PYTHON) scripts/layer_plan_check.py --top-def $(CHECKS_DIR)/bad/layer_top.def $(LAYER_INPUTS) \
	  --shapes $(CHECKS_DIR)/bad/layer_shapes.txt > $(CHECKS_DIR)/bad/layer_check.txt; then \
	  echo "the layer plan check passed"; exit 1; fi
	@grep "^FAIL" $(CHECKS_DIR)/bad/layer_check.txt
	@grep " layer_damage_" $(CHECKS_DIR)/bad/layer_shapes.txt
	@grep -q "^signal M4 segment layer_damage_m4 " $(CHECKS_DIR)/bad/layer_shapes.txt \
	  && grep -q "^signal M6 segment layer_damage_m6 " $(CHECKS_DIR)/bad/layer_shapes.txt \
	  && grep -q "^signal M5 segment layer_damage_m5 " $(CHECKS_DIR)/bad/layer_shapes.txt \
	  || { echo "the layer plan check missed the M4 wire, the M6 wire outside the bands or the M5 wire off its pin's track"; exit 1; }
	sed '0,/^\( *NEW M[0-9]*\) (/s//\1 OFFTRACK (/' $(LAYER_TOP_DEF) > $(CHECKS_DIR)/bad/layer_unread.def
	@if $(PYTHON) scripts/layer_plan_check.py --top-def $(CHECKS_DIR)/bad/layer_unread.def $(LAYER_INPUTS) \
	  > $(CHECKS_DIR)/bad/layer_unread.txt; then echo "the layer plan check passed a line it cannot read"; exit 1; fi
	@cat $(CHECKS_DIR)/bad/layer_unread.txt
	@grep -q "^FAIL layer plan: not judged, .* not understood in NETS: .*OFFTRACK" $(CHECKS_DIR)/bad/layer_unread.txt \
	  && echo "layer plan check failed on an M4 wire, an M6 wire outside the bands, an M5 wire off its pin's track and a line it cannot read, as it must" \
	  || { echo "the layer plan check did not name the line it cannot read"; exit 1; }

# IR-DROP SHARES
# Each level's static drop from its whole sign-off run, against its share
# of the 3% limit.
IR_LEVELS = --level nias_engine $(1)/nias_engine.json signoff/nias_engine.limits.toml \
  --level nias_prc $(1)/nias_prc.json signoff/nias_prc.limits.toml

ir-check:
	$(PYTHON) scripts/ir_share_check.py --level nias_engine $(ENGINE_SIGNOFF_DIR)/report.json signoff/nias_engine.limits.toml \
	  --level nias_prc $(TOP_SIGNOFF_DIR)/report.json signoff/nias_prc.limits.toml

# Reports written here stand for whole runs: the check must pass 0.6% and
# 1.5%, and fail a partition at 1.4% and a level with no report.
ir-check-fails:
	@mkdir -p $(CHECKS_DIR)/ir/good $(CHECKS_DIR)/ir/bad
	@for case in good/nias_engine:0.6 good/nias_prc:1.5 bad/nias_engine:1.4; do \
	  printf '{"early": false, "not_run": [], "checks": {"ir": {"status": "pass"}}, "figures": {"ir_drop_pct": %s}}\n' \
	    $${case#*:} > $(CHECKS_DIR)/ir/$${case%:*}.json; \
	done
	@rm -f $(CHECKS_DIR)/ir/bad/nias_prc.json
	$(PYTHON) scripts/ir_share_check.py $(call IR_LEVELS,$(CHECKS_DIR)/ir/good)
	@if $(PYTHON) scripts/ir_share_check.py $(call IR_LEVELS,$(CHECKS_DIR)/ir/bad); then \
	  echo "the IR share check passed a partition over its share"; exit 1; fi
	@echo "IR share check failed on a partition over its share and a missing report, as it must"

# POWER BY CORNER
# Each level's whole sign-off run gives its layout, parasitics, port loads
# and workload activity; only the cells' libraries change with the corner.
# The SRAM macro has a typical model alone, so its figure is that one at
# every corner. Sign-off's own power check is the typical figure.
POWER_DIR := build/power
.PHONY: power-corners
power-corners:
	@mkdir -p $(POWER_DIR)
	@for level in nias_engine:$(ENGINE_SIGNOFF_DIR) nias_prc:$(TOP_SIGNOFF_DIR); do \
	  name=$${level%%:*}; run=$${level#*:}; \
	  test -f $$run/activity/activity.tcl || { echo "no sign-off run of $$name in $$run"; exit 1; }; \
	  for corner in SS TT FF; do \
	    $(call estimate_session,scripts/corner_power.tcl,$(POWER_DIR)/$${name}_$$corner.log,\
	      POWER_LIBS="$$(echo $(CHECK_LIBS_DIR)/$$corner/*.lib $$run/power/macro*.lib)" POWER_ODB=$$run/layout/final.odb \
	      POWER_SPEF=$$run/parasitics/$$corner.spef POWER_PORTS=$$run/power/ports.sdc \
	      POWER_ACTIVITY=$$run/activity/activity.tcl) || { echo "power session failed: $$name $$corner"; exit 1; }; \
	    line=$$(grep "^POWER own_cells_mw" $(POWER_DIR)/$${name}_$$corner.log) \
	      || { echo "no power figure for $$name at $$corner"; exit 1; }; \
	    echo "$$name $$corner $$line"; \
	  done; \
	done | tee $(POWER_DIR)/power_corners.txt
	@test "$$(grep -c 'POWER own_cells_mw' $(POWER_DIR)/power_corners.txt)" -eq 6

# CLOCK INSERTION
# Each clock's arrival at the top's registers, the partitions' registers and
# the partitions' clock pins at every corner, read flat from the same
# netlists and parasitics as flat timing, in the functional mode.
.PHONY: clock-insertion
clock-insertion: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@for corner in SS TT FF; do \
	  $(call timing_session,scripts/clock_insertion.tcl,$(FLAT_DIR)/insertion_$$corner.log,\
	    $(call flat_environment,func,$$corner,constraints/nias_prc_func.sdc,$(FLAT_DIR)/insertion_$$corner.txt)) \
	    || { echo "clock insertion session failed at $$corner"; exit 1; }; \
	  grep "^INSERTION" $(FLAT_DIR)/insertion_$$corner.log || { echo "no insertion figure at $$corner"; exit 1; }; \
	done | tee $(FLAT_DIR)/insertion.txt
	@test "$$(grep -c '^INSERTION' $(FLAT_DIR)/insertion.txt)" -eq 12

# HOLD CELLS
# Every hold cell of the top's ECO layout by the step that placed it, its
# region and the worst path through it, timed with the top's sign-off
# parasitics in sign-off's functional mode and in the layout's own
# constraints. The layout's files are only read here, never rebuilt.
HOLD_DIR := build/hold
HOLD_LAYOUT_DIR ?= $(TOP_DIR)
HOLD_ENGINE_VIEWS ?= $(TOP_ENGINE_VIEWS)
HOLD_SESSIONS := func:FF flow:FF func:SS
# One ingress slot to segmenter path, reported with its clock paths
HOLD_REPORT_PATHS := '{u_ingress.g_slot[0].data[221]$$_DFF_P_} {u_seg_core.s1_data[221]$$_DFF_P_}'
HOLD_LAYOUT = --def $(HOLD_LAYOUT_DIR)/eco/6_final.def --partition-lef $(HOLD_ENGINE_VIEWS)/nias_engine.lef \
  --settings flow/top_settings.tcl --spare-map $(HOLD_LAYOUT_DIR)/spare_map_eco.tsv \
  --stage tree=$(HOLD_LAYOUT_DIR)/4_cts.def --stage routing=$(HOLD_LAYOUT_DIR)/5_route.v \
  --stage eco=$(HOLD_LAYOUT_DIR)/eco/6_final.v

# $(call hold_environment,MODE,CORNER,DATABASE,RESULT[,estimate])
hold_environment = CORNER=$(2) LIBS_DIR=$(CHECK_LIBS_DIR) PARTITION_LIB=$(HOLD_ENGINE_VIEWS)/nias_engine_$(2).lib \
  DB=$(3) SPEF=$(if $(filter estimate,$(5)),,$(TOP_SIGNOFF_DIR)/parasitics/$(2).spef) \
  SDC=constraints/nias_prc_$(1).sdc RESULT=$(4) \
  REPORT_PATHS=$(HOLD_REPORT_PATHS)

.PHONY: top-hold-cells top-hold-cells-fails input-hold
top-hold-cells:
	@mkdir -p $(HOLD_DIR)
	@for session in $(HOLD_SESSIONS); do mode=$${session%:*}; corner=$${session#*:}; \
	  $(call timing_session,scripts/hold_paths.tcl,$(HOLD_DIR)/paths_$${mode}_$$corner.log,\
	    $(call hold_environment,$$mode,$$corner,$(HOLD_LAYOUT_DIR)/eco/6_final.odb,$(HOLD_DIR)/paths_$${mode}_$$corner.tsv)) \
	    || { echo "hold path session failed: $$mode $$corner"; exit 1; }; \
	  grep "^hold paths:" $(HOLD_DIR)/paths_$${mode}_$$corner.log; \
	done
	set -o pipefail; $(PYTHON) scripts/hold_cells.py \
	  $(foreach session,$(HOLD_SESSIONS),--paths "$(subst :, ,$(session))=$(HOLD_DIR)/paths_$(subst :,_,$(session)).tsv") \
	  $(HOLD_LAYOUT) --out $(HOLD_DIR)/hold_cells.tsv | tee $(HOLD_DIR)/hold_cells.txt

# The session must stop on the placed layout, which has no hold cell yet,
# and the summary must fail on a session that lost one cell's row.
top-hold-cells-fails:
	@mkdir -p $(HOLD_DIR)/bad
	@if $(call timing_session,scripts/hold_paths.tcl,$(HOLD_DIR)/bad/paths_placed.log,\
	  $(call hold_environment,func,FF,$(HOLD_LAYOUT_DIR)/3_place.odb,$(HOLD_DIR)/bad/paths_placed.tsv)); then \
	  echo "the hold path session passed a layout without hold cells"; exit 1; fi
	@grep "no hold cell" $(HOLD_DIR)/bad/paths_placed.log
	sed '2d' $(HOLD_DIR)/paths_func_FF.tsv > $(HOLD_DIR)/bad/paths_func_FF.tsv
	@if $(PYTHON) scripts/hold_cells.py --paths "FF func=$(HOLD_DIR)/bad/paths_func_FF.tsv" $(HOLD_LAYOUT) \
	  > $(HOLD_DIR)/bad/hold_cells.txt; then \
	  echo "the hold cell summary passed a session without one of its cells"; exit 1; fi
	@cat $(HOLD_DIR)/bad/hold_cells.txt
	@grep -q "^HOLD CELLS FAIL: FF func paths do not match the layout's [0-9]* hold cells: 1 missing" \
	  $(HOLD_DIR)/bad/hold_cells.txt \
	  && echo "the hold path session and summary failed on a layout without hold cells and a lost row, as they must" \
	  || { echo "the hold cell summary did not name the lost row"; exit 1; }

# INPUT HOLD REFERENCE
# The worst hold of each core clock data input group at FF and SS, timed
# flat and with the top alone in sign-off's functional mode, and with the
# top alone in the layout's own constraints, with sign-off's parasitics.
# The count below 15 ps in the layout's constraints is the count below the
# repair's 10 ps margin with the reference 5 ps earlier.
INPUT_HOLD_MARGIN := 15
# $(call input_hold_environment,LABEL,MODE,CORNER,PARTITION_NETLIST)
input_hold_environment = LABEL=$(1) CORNER=$(3) SDC=constraints/nias_prc_$(2).sdc MARGIN=$(INPUT_HOLD_MARGIN) \
  LIBS_DIR=$(CHECK_LIBS_DIR) TOP=nias_prc TOP_NETLIST=$(TOP_FLAT_NETLIST) TOP_SPEF=$(call top_flat_spef,$(3)) \
  PARTITION=nias_engine PARTITION_NETLIST=$(4) PARTITION_SPEF=$(call engine_flat_spef,$(3)) \
  PARTITION_LIB=$(HOLD_ENGINE_VIEWS)/nias_engine_$(3).lib

input-hold:
	@mkdir -p $(FLAT_DIR)
	@for corner in FF SS; do \
	  for session in top:func: top:flow: flat:func:$(ENGINE_FLAT_NETLIST); do \
	    label=$${session%%:*}; rest=$${session#*:}; mode=$${rest%%:*}; netlist=$${rest#*:}; \
	    $(call timing_session,scripts/input_hold.tcl,$(FLAT_DIR)/input_hold_$${label}_$${mode}_$$corner.log,\
	      $(call input_hold_environment,$$label-$$mode,$$mode,$$corner,$$netlist)) \
	      || { echo "input hold session failed: $$label $$mode $$corner"; exit 1; }; \
	    grep "^INPUT HOLD" $(FLAT_DIR)/input_hold_$${label}_$${mode}_$$corner.log; \
	  done; \
	done | tee $(FLAT_DIR)/input_hold.txt
	@test "$$(grep -c '^INPUT HOLD' $(FLAT_DIR)/input_hold.txt)" -eq 36
