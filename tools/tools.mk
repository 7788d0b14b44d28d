THREADS ?= 8
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,EXTRA_WORDS)
define synthesize
	mkdir -p $(4)
	gatesyn tools/synth.tcl top=$(1) files=$(2) sdc=$(3) out=$(4) libs=build/libs/SS.list \
	  macros=$(KIT_LIB)/fakeram_256x64.lib threads=$(THREADS) $(5) > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	grep -h "FLOW-040" $(4)/synth.log
endef

# $(call layout,SCRIPT,LOG,ENVIRONMENT)
# A constraint whose object is not found, or an exception left with nothing
# to act on, stops the flow as an error would.
define layout
	env $(3) laypnr -threads $(THREADS) -exit -no_splash -log $(2) $(1) > /dev/null \
	  || { grep -h "ERROR" $(2) | head -20; exit 1; }
	! grep -hE "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(2)
endef

# $(call layout_status,SCRIPT,LOG,ENVIRONMENT)
# One shell command with the layout step's own exit status, for a step that
# is expected to stop, such as an edit list that must be refused.
layout_status = env $(3) laypnr -threads $(THREADS) -exit -no_splash -log $(2) $(1) > /dev/null

# $(call prove,TOP,FILE_LIST,NETLIST,STAGES_DIR,WORK_DIR,EXTRA_OPTIONS)
define prove
	python3 tools/equiv.py --top $(1) --files $(2) --netlist $(3) --stages $(4) --work $(5) \
	  --macro-lib $(KIT_LIB)/fakeram_256x64.lib --threads $(THREADS) $(6)
endef
