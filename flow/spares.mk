PYTHON ?= python3
SPARE_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS := --tech-lef $(SPARE_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(addprefix --cells-lef ,$(SPARE_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(SPARE_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(SPARE_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(SPARE_KIT_LEF)/fakeram_256x64.lef)
SPARE_WITHDRAWN ?= build/libs/withdrawn.txt
ENGINE_SPARE_LEVEL = --level engine --settings flow/engine_settings.tcl $(SPARE_LEFS)
ENGINE_SPARES = $(ENGINE_SPARE_LEVEL) --chains $(ENGINE)/scan_chains.txt
TOP_SPARE_LEVEL = --level top --settings flow/top_settings.tcl --partition-lef $(TOP_PARTITION_LEF) $(SPARE_LEFS)
TOP_SPARES = $(TOP_SPARE_LEVEL) --chains $(TOP_DIR)/scan_chains.txt

.PHONY: spares engine-spares top-spares spare-map-fails top-spare-map-fails

# SPARE MAPS
# Each stage's map, from its DEF, must equal the placement's, where the
# spares are inserted: no later step may remove, resize, move, reclock or
# unstitch one. The summary beside each map counts the spares by kind and
# region and gives their reach. A map that differs is left as .new.
# $(call spare_map,OPTIONS,DEF,STAGE,MAP,PLACEMENT_MAP,EXTRA)
define spare_map
	@rm -f $(4)
	set -o pipefail; $(PYTHON) scripts/spare_map.py $(1) --def $(2) --stage $(3) --out $(4).new \
	  $(if $(5),--compare $(5)) $(6) | tee $(basename $(4)).txt
	mv $(4).new $(4)
endef

$(ENGINE)/spare_map_placement.tsv: $(ENGINE)/3_place.odb scripts/spare_map.py
	$(call spare_map,$(ENGINE_SPARES),$(ENGINE)/3_place.def,placement,$@)
$(ENGINE)/spare_map_cts.tsv: $(ENGINE)/4_cts.odb $(ENGINE)/spare_map_placement.tsv
	$(call spare_map,$(ENGINE_SPARES),$(ENGINE)/4_cts.def,cts,$@,$(ENGINE)/spare_map_placement.tsv)
$(ENGINE)/spare_map_final.tsv: $(ENGINE)/6_final.odb $(ENGINE)/spare_map_placement.tsv
	$(call spare_map,$(ENGINE_SPARES),$(ENGINE)/6_final.def,final,$@,$(ENGINE)/spare_map_placement.tsv,\
	  --image $(ENGINE)/spare_map_final.png)

$(TOP_DIR)/spare_map_placement.tsv: $(TOP_DIR)/3_place.odb scripts/spare_map.py
	$(call spare_map,$(TOP_SPARES),$(TOP_DIR)/3_place.def,placement,$@)
$(TOP_DIR)/spare_map_cts.tsv: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_map,$(TOP_SPARES),$(TOP_DIR)/4_cts.def,cts,$@,$(TOP_DIR)/spare_map_placement.tsv)
$(TOP_DIR)/spare_map_final.tsv: $(TOP_DIR)/6_final.odb $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_map,$(TOP_SPARES),$(TOP_DIR)/6_final.def,final,$@,$(TOP_DIR)/spare_map_placement.tsv)
$(TOP_DIR)/spare_map_eco.tsv: $(TOP_ECO_DIR)/6_final.odb $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_map,$(TOP_SPARES),$(TOP_ECO_DIR)/6_final.def,eco,$@,$(TOP_DIR)/spare_map_placement.tsv,\
	  --image $(TOP_DIR)/spare_map_eco.png)

# SPARES IN THE STAGE REPORTS
# Every stage after insertion, from its DEF or its netlist, against the
# placement's map: each spare present with its master, counted by kind and
# region. The netlists of routing and the ECO come with their stage reports.
# $(call spare_stage,STAGE,LAYOUT,MAP)
define spare_stage
	$(PYTHON) scripts/stage_report.py --stage $(1) --withdrawn $(SPARE_WITHDRAWN) --spare-map $(3) $(2) > $@.new
	mv $@.new $@
endef

$(ENGINE)/stage_placement_spares.txt: $(ENGINE)/spare_map_placement.tsv
	$(call spare_stage,placement,$(ENGINE)/3_place.def,$<)
$(ENGINE)/stage_cts_spares.txt: $(ENGINE)/4_cts.odb $(ENGINE)/spare_map_placement.tsv
	$(call spare_stage,cts,$(ENGINE)/4_cts.def,$(ENGINE)/spare_map_placement.tsv)
$(ENGINE)/stage_detailed_route_spares.txt: $(ENGINE)/stage_detailed_route.txt $(ENGINE)/spare_map_placement.tsv
	$(call spare_stage,detailed_route,$(ENGINE)/5_route.v,$(ENGINE)/spare_map_placement.tsv)
$(ENGINE)/stage_eco_spares.txt: $(ENGINE)/stage_eco.txt $(ENGINE)/spare_map_placement.tsv
	$(call spare_stage,eco,$(ENGINE)/5_3_eco.v,$(ENGINE)/spare_map_placement.tsv)
$(ENGINE)/stage_final_spares.txt: $(ENGINE)/6_final.odb $(ENGINE)/spare_map_placement.tsv
	$(call spare_stage,final,$(ENGINE)/6_final.def,$(ENGINE)/spare_map_placement.tsv)

$(TOP_DIR)/stage_placement_spares.txt: $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_stage,placement,$(TOP_DIR)/3_place.def,$<)
$(TOP_DIR)/stage_cts_spares.txt: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_stage,cts,$(TOP_DIR)/4_cts.def,$(TOP_DIR)/spare_map_placement.tsv)
$(TOP_DIR)/stage_detailed_route_spares.txt: $(TOP_DIR)/stage_detailed_route.txt $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_stage,detailed_route,$(TOP_DIR)/5_route.v,$(TOP_DIR)/spare_map_placement.tsv)
$(TOP_DIR)/stage_final_spares.txt: $(TOP_DIR)/6_final.odb $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_stage,final,$(TOP_DIR)/6_final.v,$(TOP_DIR)/spare_map_placement.tsv)
$(TOP_DIR)/stage_eco_spares.txt: $(TOP_ECO_DIR)/6_final.odb $(TOP_DIR)/spare_map_placement.tsv
	$(call spare_stage,eco,$(TOP_ECO_DIR)/6_final.v,$(TOP_DIR)/spare_map_placement.tsv)

ENGINE_SPARE_FILES := $(foreach stage,placement cts final,$(ENGINE)/spare_map_$(stage).tsv) \
  $(foreach stage,placement cts detailed_route eco final,$(ENGINE)/stage_$(stage)_spares.txt)
TOP_SPARE_FILES = $(foreach stage,placement cts final eco,$(TOP_DIR)/spare_map_$(stage).tsv) \
  $(foreach stage,placement cts detailed_route final eco,$(TOP_DIR)/stage_$(stage)_spares.txt)
engine-spares: $(ENGINE_SPARE_FILES)
top-spares: $(TOP_SPARE_FILES)
spares: engine-spares top-spares

# DAMAGED LAYOUT
# The partition's placed DEF with its first spare moved by one site, the
# first spare of an RVT master made SLVT and its last spare gate or tie
# renamed: the map must differ from the placement's in all three, and the
# stage report must fail on them. The chain list without its first spare
# flop must stop the map.
SPARE_BAD := $(ENGINE)/spares_bad
spare-map-fails: $(ENGINE)/spare_map_placement.tsv
	@mkdir -p $(SPARE_BAD)
	last=$$(awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$2 ~ /^spare_/ && $$3 !~ /^(SDF|DFF|ICG)/ { name = $$2 } \
	  END { print name }' $(ENGINE)/3_place.def); \
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" && $$2 ~ /^spare_/ && !moved { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break }; \
	    moved = $$2; print "moved " $$2 > "/dev/stderr" } \
	  on && $$1 == "-" && $$2 ~ /^spare_/ && $$2 != moved && !resized && $$3 ~ /_ASAP7_75t_R$$/ { \
	    sub(/_ASAP7_75t_R$$/, "_ASAP7_75t_SL", $$3); resized = $$2; print "resized " $$2 > "/dev/stderr" } \
	  { print }' $(ENGINE)/3_place.def | sed -E "s/ $$last / $${last}_renamed /g" > $(SPARE_BAD)/3_place.def; \
	echo "renamed $$last"
	@if $(PYTHON) scripts/spare_map.py $(ENGINE_SPARES) --def $(SPARE_BAD)/3_place.def --stage damaged \
	  --compare $(ENGINE)/spare_map_placement.tsv > $(SPARE_BAD)/map.txt; then \
	  echo "the spare map passed a damaged layout"; exit 1; fi
	@sed -n '/^SPARE MAP/,$$p' $(SPARE_BAD)/map.txt
	@grep -q '^  changed .*: x_um ' $(SPARE_BAD)/map.txt && grep -q '^  changed .*: master .*_ASAP7_75t_SL' $(SPARE_BAD)/map.txt \
	  && grep -q '^  missing ' $(SPARE_BAD)/map.txt && grep -q '^  added ' $(SPARE_BAD)/map.txt \
	  || { echo "the spare map missed the moved, the resized or the renamed spare"; exit 1; }
	@if $(PYTHON) scripts/stage_report.py --stage damaged --withdrawn $(SPARE_WITHDRAWN) \
	  --spare-map $(ENGINE)/spare_map_placement.tsv $(SPARE_BAD)/3_place.def > $(SPARE_BAD)/stage.txt; then \
	  echo "the stage report passed a damaged layout"; exit 1; fi
	@grep '^STAGE FAIL' $(SPARE_BAD)/stage.txt
	@grep -q 'spares missing' $(SPARE_BAD)/stage.txt && grep -q 'spares with another master' $(SPARE_BAD)/stage.txt \
	  && grep -q 'spares not in the map' $(SPARE_BAD)/stage.txt \
	  || { echo "the stage report missed the resized or the renamed spare"; exit 1; }
	flop=$$(awk '$$1 ~ /^spare_g[0-9]+_p?ff[0-9]*$$/ { print $$1; exit }' $(ENGINE)/scan_chains.txt); \
	awk -v flop="$$flop" '{ line[NR] = $$0 } /^[0-9]/ { head = NR } $$1 == flop { drop = NR; at = head } \
	  END { for (i = 1; i <= NR; i++) { if (i == drop) continue; \
	    if (i == at) { split(line[i], word, " "); line[i] = word[1] " " (word[2] - 1) " " word[3] " " word[4] } \
	    print line[i] } }' $(ENGINE)/scan_chains.txt > $(SPARE_BAD)/scan_chains.txt; \
	if $(PYTHON) scripts/spare_map.py $(ENGINE_SPARES) --chains $(SPARE_BAD)/scan_chains.txt --def $(ENGINE)/3_place.def \
	  > $(SPARE_BAD)/chains.txt; then echo "the spare map passed a spare flop in no chain"; exit 1; fi; \
	cat $(SPARE_BAD)/chains.txt; grep -q "^SPARE MAP FAIL: spare flop $$flop is in no chain" $(SPARE_BAD)/chains.txt
	@echo "the spare map failed on a moved, a resized and a renamed spare and on a spare flop in no chain, and the stage report on the first three, as they must"

# The top's chain list with its first pclk spare flop moved into its first
# chain, a clk chain, must stop the map.
top-spare-map-fails: $(TOP_DIR)/spare_map_placement.tsv
	@mkdir -p $(TOP_DIR)/spares_bad
	flop=$$(awk -F'\t' '$$3 == "flop" && $$8 == "pclk" { print $$1; exit }' $(TOP_DIR)/spare_map_placement.tsv); \
	test -n "$$flop" || { echo "no pclk spare flop in the top's map"; exit 1; }; \
	awk -v flop="$$flop" '{ line[NR] = $$0 } /^[0-9]/ { head = NR; if (!first) first = NR } $$1 == flop { drop = NR; from = head } \
	  END { if (from == first) exit 1; for (i = 1; i <= NR; i++) { if (i == drop) continue; split(line[i], word, " "); \
	    if (i == first) line[i] = word[1] " " (word[2] + 1) " " word[3] " " word[4]; \
	    if (i == from) line[i] = word[1] " " (word[2] - 1) " " word[3] " " word[4]; \
	    print line[i]; if (i == first) print "  " flop } }' $(TOP_DIR)/scan_chains.txt > $(TOP_DIR)/spares_bad/scan_chains.txt; \
	if $(PYTHON) scripts/spare_map.py $(TOP_SPARE_LEVEL) \
	  --chains $(TOP_DIR)/spares_bad/scan_chains.txt --def $(TOP_DIR)/3_place.def > $(TOP_DIR)/spares_bad/chains.txt; then \
	  echo "the spare map passed a pclk spare flop in a clk chain"; exit 1; fi; \
	grep '^SPARE MAP FAIL' $(TOP_DIR)/spares_bad/chains.txt; \
	grep -q "^SPARE MAP FAIL: spare flop $$flop on pclk is stitched into chain [0-9]* of clk registers" $(TOP_DIR)/spares_bad/chains.txt
	@echo "the spare map failed on a pclk spare flop in a clk chain, as it must"

# Both levels' flows end with their spare maps and spare counts.
engine-backend: engine-spares
top-eco: top-spares
