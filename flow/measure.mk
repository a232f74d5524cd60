# ============================================================================
# measure.mk - own measurements of the targets beyond sign-off
# ============================================================================

MEASURE        := build/measure
MEASURE_LEVELS := ntt_part ntt_top
MEASURE_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MEASURE_COPIES := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5

export MEASURE_LEFS = $(CELL_LEFS) $(foreach macro,$(MEASURE_MACROS),$(KIT)/lef/$(macro).lef)
corner_libs = $(call cell_libs,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))) \
    $(foreach macro,$(MEASURE_MACROS),$(KIT_LIBS)/$(macro).lib)

# Limits of the specification
CLOCK_INSERTION_PS      := 640
CLOCK_SKEW_PS           := 120
PART_CLOCK_INSERTION_PS := 290

MEASURE_TARGETS := gate-share slvt-share scan-shift-part scan-shift-top shift-clocks clock-tree-part clock-tree \
                   flat-timing-part flat-timing power-ratio reset-unknowns
.PHONY: measure measure-netlists $(MEASURE_TARGETS) $(MEASURE_LEVELS:%=measure-netlist-%) $(MEASURE_LEVELS:%=shift-clocks-%)

# Every measurement runs, and the summary names those that failed
measure:
	@failed=""; \
	for target in $(MEASURE_TARGETS); do \
	    echo "==== $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi; \
	echo "measure: all $(words $(MEASURE_TARGETS)) passed"

# ----------------------------------------------------------------------------
# Final netlists and parasitics
# ----------------------------------------------------------------------------

# Measurements read copies of a level's netlist and parasitics, taken together
# from its furthest layout, because the flow may rewrite its outputs at any
# moment. Flow outputs are never prerequisites, so that no measurement can
# start the flow.
# A level's layout may be taken from another build folder, for a trial
level_build   = $(or $(MEASURE_BUILD_$(1)),build/$(1))
level_layout  = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(call level_build,$(1))/$(stage).odb)))
level_stages  = $(wildcard $(foreach stage,2_floorplan 3_place 4_cts 5_route,$(call level_build,$(1))/$(stage).odb))
level_netlist = $(MEASURE)/$(1)/final.v
level_spef    = $(wildcard $(MEASURE)/$(1)/final.spef)

measure-netlists: $(MEASURE_LEVELS:%=measure-netlist-%)

$(MEASURE_LEVELS:%=measure-netlist-%): measure-netlist-%:
	@mkdir -p $(MEASURE)/$*
	@rm -f $(MEASURE)/$*/final.v $(MEASURE)/$*/final.spef
	@layout=$(call level_layout,$*); stage=$(call level_build,$*)/$$(basename "$$layout" .odb); \
	if [ -z "$$layout" ]; then \
	    echo "Error: $* has no layout database under $(call level_build,$*)"; exit 1; \
	fi; \
	for done_stage in $(call level_stages,$*) $$layout; do \
	    if ! $(STAMP) --check $${done_stage%.odb}.key; then \
	        echo "Error: $$done_stage no longer matches its inputs, so $$layout is stale"; exit 1; \
	    fi; \
	done; \
	if [ -f $$stage.v ]; then \
	    cp $$stage.v $(MEASURE)/$*/final.v; \
	else \
	    MEASURE_LAYOUT=$$layout MEASURE_NETLIST=$(MEASURE)/$*/final.v \
	        $(LAYOUT) -log $(MEASURE)/$*/final_netlist.log scripts/final_netlist.tcl > /dev/null || exit 1; \
	fi; \
	if [ -f $$stage.spef ]; then \
	    cp $$stage.spef $(MEASURE)/$*/final.spef; \
	fi; \
	echo "$*: netlist$$([ -f $$stage.spef ] && echo ' and parasitics') of $$layout"

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

gate-share: measure-netlists
	python3 scripts/gate_share.py $(call level_netlist,ntt_top) --block ntt_part $(call level_netlist,ntt_part) \
	    --clocks clk pclk tclk --lef $(MEASURE_LEFS) --report $(MEASURE)/gate_share.rpt

slvt-share: measure-netlists
	python3 scripts/slvt_share.py $(call level_netlist,ntt_top) --block ntt_part $(call level_netlist,ntt_part) \
	    --macros $(MEASURE_MACROS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift-part: measure-netlist-ntt_part
	scripts/scan_shift.sh ntt_part $(MEASURE)/scan_ntt_part $(call level_netlist,ntt_part)

scan-shift-top: measure-netlists
	scripts/scan_shift.sh ntt_top $(MEASURE)/scan_ntt_top $(call level_netlist,ntt_top) $(call level_netlist,ntt_part)

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------

# Every register, and at the top every partition's clock pin, must see both
# edges of tclk under the shift constraints. The check runs in OpenSTA, the
# timer that sign-off and chip integration use, because the layout tool's
# timer passes a rising edge through a clock gate held open by case analysis.
SHIFT_CLOCK_BLOCKS_ntt_part := none
SHIFT_CLOCK_BLOCKS_ntt_top  := ntt_part/clk
SHIFT_CLOCK_LIBS_ntt_top    := build/ntt_part/views/ntt_part_fast.lib

shift-clocks: $(MEASURE_LEVELS:%=shift-clocks-%)

$(MEASURE_LEVELS:%=shift-clocks-%): shift-clocks-%: measure-netlist-%
	MEASURE_TOP=$* MEASURE_SDC=constraints/$*.sdc MEASURE_FIGURE=shift_clocks_$* \
	MEASURE_LIBS="$(call corner_libs,fast) $(SHIFT_CLOCK_LIBS_$*)" MEASURE_NETLISTS=$(call level_netlist,$*) \
	MEASURE_BLOCKS="$(SHIFT_CLOCK_BLOCKS_$*)" \
	sta -no_init -exit scripts/shift_clocks.tcl > $(MEASURE)/shift_clocks_$*.log 2>&1 || status=1; \
	grep -E "^(Register|Block|Reached|Not reached|  |FIGURE|PASS|FAIL|Error)" $(MEASURE)/shift_clocks_$*.log; exit $${status:-0}

# ----------------------------------------------------------------------------
# Clock tree and flat timing
# ----------------------------------------------------------------------------

# Sessions of the partition alone, and of the top with each copy's parasitics
part_session = MEASURE_TOP=ntt_part MEASURE_SDC=constraints/ntt_part.sdc \
    MEASURE_NETLISTS="$(call level_netlist,ntt_part)" MEASURE_SPEFS=". $(call level_spef,ntt_part)"
top_session = MEASURE_TOP=ntt_top MEASURE_SDC=constraints/ntt_top.sdc \
    MEASURE_NETLISTS="$(call level_netlist,ntt_part) $(call level_netlist,ntt_top)" \
    MEASURE_SPEFS=". $(call level_spef,ntt_top) $(foreach copy,$(MEASURE_COPIES),$(copy) $(call level_spef,ntt_part))"

require_spef = @test -n "$(call level_spef,$(1))" || { echo "Error: $(1) is not routed, so build/$(1) has no parasitics"; \
    echo "FAIL $(2): not measured"; exit 1; }

clock_run = MEASURE_MODE=func MEASURE_CORNER=$(1) MEASURE_LIBS="$(call corner_libs,$(1))" MEASURE_CLOCK=clk \
    MEASURE_FIGURE=$(2) MEASURE_MAX_INSERTION_PS=$(3) MEASURE_MAX_SKEW_PS=$(CLOCK_SKEW_PS) \
    $(LAYOUT) -log $(MEASURE)/$(2)_$(1).log scripts/clock_tree.tcl > /dev/null || status=1; \
    grep -E "^(Group|ntt_|u_part|Other|Latest|Earliest|Spread|FIGURE|PASS|FAIL|Error|\[ERROR)" $(MEASURE)/$(2)_$(1).log;

clock-tree-part: measure-netlist-ntt_part
	$(call require_spef,ntt_part,part_clock)
	@status=0; $(foreach corner,slow fast,$(part_session) $(call clock_run,$(corner),part_clock,$(PART_CLOCK_INSERTION_PS))) exit $$status

clock-tree: measure-netlists
	$(call require_spef,ntt_part,flat_clock)
	$(call require_spef,ntt_top,flat_clock)
	@status=0; $(foreach corner,slow fast,$(top_session) $(call clock_run,$(corner),flat_clock,$(CLOCK_INSERTION_PS))) exit $$status

timing_run = MEASURE_MODE=$(1) MEASURE_CORNER=$(2) MEASURE_LIBS="$(call corner_libs,$(2))" MEASURE_FIGURE=$(3) \
    $(LAYOUT) -log $(MEASURE)/$(3)_$(1)_$(2).log scripts/flat_timing.tcl > /dev/null || status=1; \
    grep -E "^(Error|\[ERROR)" $(MEASURE)/$(3)_$(1)_$(2).log; sed -n '/^Launch /,$$p' $(MEASURE)/$(3)_$(1)_$(2).log | grep -v -e "^$$" -e "^\[WARNING";

flat-timing-part: measure-netlist-ntt_part
	$(call require_spef,ntt_part,part_flat)
	@status=0; $(foreach mode,func shift bist,$(foreach corner,slow fast,$(part_session) $(call timing_run,$(mode),$(corner),part_flat))) exit $$status

flat-timing: measure-netlists
	$(call require_spef,ntt_part,flat)
	$(call require_spef,ntt_top,flat)
	@status=0; $(foreach mode,func shift bist,$(foreach corner,slow fast,$(top_session) $(call timing_run,$(mode),$(corner),flat))) exit $$status

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------

power-ratio: measure-netlists
	$(call require_spef,ntt_part,power)
	$(call require_spef,ntt_top,power)
	$(top_session) MEASURE_LIBS="$(call corner_libs,typ)" python3 scripts/power_ratio.py \
	    --netlist $(call level_netlist,ntt_top) --block ntt_part $(call level_netlist,ntt_part) \
	    --models $(MEASURE_MACROS:%=rtl/models/%.sv) --lef $(MEASURE_LEFS) \
	    --session "$(LAYOUT)" --work $(MEASURE)/power

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

# Four-state runs of each level's RTL and final netlist from power-up, with
# its resets at their minimum length and every input idle
reset-unknowns: measure-netlists
	RESET_WORK=$(MEASURE)/reset tests/reset/run.sh $(call level_netlist,ntt_part) $(call level_netlist,ntt_top)
