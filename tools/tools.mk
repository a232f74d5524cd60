# ============================================================================
# tools.mk - tool commands and the synthesis recipe
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
VIEW_TOOL   := openroad

# Layout sessions read OpenROAD scripts; the viewer draws pictures offscreen.
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS)
VIEW   = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Layout hooks with commands of the router's own
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl

# Sources read by the last synthesis of a build folder; the record lists
# every file of the hierarchy, so a change elsewhere in the source folder
# does not rerun this level.
synth_sources = $(wildcard $(shell python3 tools/synth_sources.py $(1)/logs/1_synth.run.json))
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
                  $(filter-out $(SYNTH_CLOCK_GATE),$(foreach vt,R L SL,$(foreach size,1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC,ICGx$(size)_ASAP7_75t_$(vt))))

define synth_recipe
	rm -rf $(BUILD)/1_synth.stages $(BUILD)/1_synth.hints
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SIGNOFF_MODE=flow \
	SYNTH_NETLIST=$(1) SYNTH_STAGES=$(BUILD)/1_synth.stages SYNTH_HINTS=$(BUILD)/1_synth.hints \
	SYNTH_REPORTS=$(BUILD)/reports/synth \
	$(SYNTH_TOOL) --run-record $(BUILD)/logs/1_synth.run.json $(SYNTH_SCRIPT) > $(BUILD)/logs/1_synth.log 2>&1
	python3 tools/synth_figures.py $(BUILD)
endef

# Equivalence of the final netlists
include tools/equiv.mk
