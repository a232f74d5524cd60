# ============================================================================
# Makefile - synthesis, layout and hand-off views
# ============================================================================

BLOCK   ?= ntt_part
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT       := $(FLOW_HOME)/platforms/asap7
BUILD     ?= build/$(BLOCK)
BLOCK_DIR := flow/$(BLOCK)
STAMP     := python3 flow/lib/stamp.py

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth floorplan place cts route final views picture doc-picture script record clean-block FORCE

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

VT_FLAVORS := RVT LVT SLVT
KIT_LIBS   := $(KIT)/lib/NLDM

# Cell libraries of one corner (SS, TT or FF) in every flavor, RVT first
cell_libs = $(foreach vt,$(VT_FLAVORS), \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
export KIT_DIR  := $(KIT)

# ----------------------------------------------------------------------------
# Block settings and tools
# ----------------------------------------------------------------------------

include tools/tools.mk
include $(BLOCK_DIR)/setup.mk

# The macros have a typical view only, which serves every corner.
export MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef) $(BLOCK_LEFS)
MACRO_LIBS        := $(foreach macro,$(MACROS),$(KIT_LIBS)/$(macro).lib)
export SLOW_LIBS  := $(call cell_libs,SS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export TYP_LIBS   := $(call cell_libs,TT) $(MACRO_LIBS) $(BLOCK_TYP_LIBS)
export FAST_LIBS  := $(call cell_libs,FF) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
SYNTH_LIBS        := $(SLOW_LIBS)

# Views of the hardened blocks inside this level, made by their own flow
BLOCK_VIEWS := $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYP_LIBS) $(BLOCK_FAST_LIBS)
# The block's make gets none of this level's command-line settings, which
# would otherwise override its own outline and stage settings. Its final
# stage comes too, so that the GDS merged here is never older than the block.
ifneq ($(HARD_BLOCKS),)
$(BLOCK_VIEWS) $(BLOCK_GDS) &: FORCE
	$(foreach block,$(HARD_BLOCKS),MAKEFLAGS= $(MAKE) --no-print-directory BLOCK=$(block) BUILD=build/$(block) THREADS=$(THREADS) views final &&) true
endif

# Constraints fall back to a scratch clock until the block's own file exists.
SDC_HELPER_DIR := /opt/signoff
ifneq ($(wildcard constraints/$(TOP).sdc),)
SDC := constraints/$(TOP).sdc
else
SDC := $(BUILD)/scratch.sdc
endif

export BLOCK TOP THREADS BLOCK_DIR SDC SDC_HELPER_DIR VIEW_STAGE
export BUILD_DIR := $(BUILD)
export SIGNOFF_MODE := flow

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

all: route final views picture

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb
final:     $(BUILD)/6_final.gds
views:     $(BUILD)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib)
picture:   $(BUILD)/$(TOP)_placed.png

$(BUILD)/logs $(BUILD)/reports $(BUILD)/views:
	mkdir -p $@

$(BUILD)/scratch.sdc: flow/lib/scratch_sdc.tcl | $(BUILD)/logs
	tclsh flow/lib/scratch_sdc.tcl $(SCRATCH_PERIOD) > $@

# Each key holds the content of a stage's inputs and is rewritten only when
# that content changes, so a stage reruns exactly when its inputs change.
$(BUILD)/1_synth.key: $(SDC) $(BLOCK_VIEWS) FORCE | $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $@ $(RTL_FILES) $(or $(call synth_sources,$(BUILD)),$(RTL_KEYS)) $(SDC) $(SYNTH_SCRIPT) $(BLOCK_VIEWS) \
	    --set "libs=$(notdir $(SYNTH_LIBS))" --set "dont_use=$(SYNTH_DONT_USE)" \
	    --set "clock_gate=$(SYNTH_CLOCK_GATE)"

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	$(call synth_recipe,$@)

# A layout stage: name, input, script, the scripts it sources and its settings
define layout_stage
$(BUILD)/$(1).key: $(BUILD)/$(2) FORCE
	@$$(STAMP) $$@ $$< $$(SDC) $$(BLOCK_VIEWS) $(4) --set "$(5)"

$(BUILD)/$(1).odb: $(BUILD)/$(1).key
	$$(LAYOUT) -log $(BUILD)/logs/$(1).log flow/lib/$(3).tcl
	$$(foreach round,$$($(1)_ROUNDS),ECO_ROUND=$$(round) $$(LAYOUT) -log $(BUILD)/logs/$(1)_$$(round).log $$($(1)_ROUND_SCRIPT) &&) true
endef

$(eval $(call layout_stage,2_floorplan,1_synth.v,floorplan,$(FLOORPLAN_SCRIPTS),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,3_place,2_floorplan.odb,place,$(PLACE_SCRIPTS),$(PLACE_SETTINGS)))
$(eval $(call layout_stage,4_cts,3_place.odb,cts,$(CTS_SCRIPTS),$(CTS_SETTINGS)))
$(eval $(call layout_stage,5_route,4_cts.odb,route,$(ROUTE_SCRIPTS),$(ROUTE_SETTINGS)))

FINAL_SCRIPTS ?= flow/lib/common.tcl flow/lib/final.tcl flow/lib/via_clearance.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
$(eval $(call layout_stage,6_final,5_route.odb,final,$(FINAL_SCRIPTS),))

# DEF and parasitics are written with the database.
$(BUILD)/3_place.def: $(BUILD)/3_place.odb
$(BUILD)/5_route.def $(BUILD)/5_route.spef: $(BUILD)/5_route.odb

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# The final GDS takes each cell's layout from the kit and the hardened blocks.
# Macros without a layout stay empty cells. The database is named as well,
# because make does not look again at a DEF that has no recipe of its own.
GDS_FILES := $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(BLOCK_GDS)
GDS_EMPTY ?= fake(ram|regfile)_.*
$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/6_final.odb flow/lib/gds.py $(BLOCK_GDS)
	klayout -zz -r flow/lib/gds.py -rd lyt=$(KIT)/KLayout/asap7.lyt -rd def_file=$< \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" \
	    -rd empty='$(GDS_EMPTY)' -rd out=$@ > $(BUILD)/logs/6_final.gds.log 2>&1

# Timing views, one corner a session
$(BUILD)/views/$(TOP).lef: $(BUILD)/$(VIEW_STAGE).odb flow/lib/abstract.tcl | $(BUILD)/views
	VIEW_CORNER=none $(LAYOUT) -log $(BUILD)/logs/views_lef.log flow/lib/abstract.tcl

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/$(VIEW_STAGE).odb $(SDC) flow/lib/abstract.tcl | $(BUILD)/views
	VIEW_CORNER=$* SDC_DRIVERS=0 $(LAYOUT) -log $(BUILD)/logs/views_$*.log flow/lib/abstract.tcl

$(BUILD)/$(TOP)_placed.png: $(BUILD)/3_place.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_OUT=$@ $(VIEW) -log $(BUILD)/logs/picture.log flow/lib/picture.tcl

# Small picture of the routed block for the documents, committed with the
# command that made it stored in the file
doc-picture: doc/$(TOP)_layout.png
doc/$(TOP)_layout.png: $(BUILD)/5_route.def flow/lib/density_picture.py
	python3 flow/lib/density_picture.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --note "make BLOCK=$(BLOCK) doc-picture, from $(notdir $<) by flow/lib/density_picture.py"

# Runs any script in a layout session with the flow's settings
script:
	$(LAYOUT) $(SCRIPT)

# Adds the furthest stage's figures to the table of runs
record:
	python3 flow/lib/metrics.py record $(BUILD) $(RUN) --block $(BLOCK) --note "$(NOTE)"

clean-block:
	rm -rf $(BUILD)

FORCE:

-include flow/ci.mk
-include flow/measure.mk
-include flow/release.mk
