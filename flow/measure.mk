# ============================================================================
# measure.mk - own measurements of the targets beyond sign-off
# ============================================================================

MEASURE        := build/measure
MEASURE_LEVELS := ntt_part ntt_top
MEASURE_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

export MEASURE_LEFS = $(CELL_LEFS) $(foreach macro,$(MEASURE_MACROS),$(KIT)/lef/$(macro).lef)

MEASURE_TARGETS := gate-share slvt-share scan-shift-part scan-shift-top
.PHONY: measure measure-netlists $(MEASURE_TARGETS) $(MEASURE_LEVELS:%=measure-netlist-%)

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

# A level's netlist is the flow's final one or, before the final stage, one
# written from its furthest layout. Flow outputs are never prerequisites, so
# that a measurement cannot start the flow.
level_layout  = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,build/$(1)/$(stage).odb)))
level_netlist = $(or $(wildcard build/$(1)/6_final.v),$(MEASURE)/$(1)/final.v)
level_spef    = $(firstword $(wildcard build/$(1)/6_final.spef build/$(1)/5_route.spef))

measure-netlists: $(MEASURE_LEVELS:%=measure-netlist-%)

$(MEASURE_LEVELS:%=measure-netlist-%): measure-netlist-%:
	@mkdir -p $(MEASURE)/$*
	@if [ -f build/$*/6_final.v ]; then \
	    echo "$*: netlist build/$*/6_final.v"; \
	elif [ -z "$(call level_layout,$*)" ]; then \
	    echo "Error: $* has no layout database under build/$*"; exit 1; \
	else \
	    echo "$*: netlist written from $(call level_layout,$*)"; \
	    MEASURE_LAYOUT=$(call level_layout,$*) MEASURE_NETLIST=$(MEASURE)/$*/final.v \
	        $(LAYOUT) -log $(MEASURE)/$*/final_netlist.log scripts/final_netlist.tcl > /dev/null; \
	fi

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
