# ============================================================================
# equiv.mk - equivalence of the final netlists with the RTL
# ============================================================================

EQUIV_LEVELS  := ntt_part ntt_top
EQUIV_OUT     ?= build/equiv/$(BLOCK)
EQUIV_NETLIST ?= $(BUILD)/6_final.v

# A pass takes under a minute on either level. The budget stays below ten
# minutes so that an undecided run fails inside the CI step.
EQUIV_BUDGET  := 540

# Scan is inserted in layout, so the check holds shift off and leaves out
# the scan outputs, which the RTL ties low.
EQUIV_HOLD    := scan_en=0 test_mode=0
EQUIV_REMOVE  := scan_out

equiv_clocks_ntt_part := clk
equiv_clocks_ntt_top  := clk pclk tclk

.PHONY: equiv $(EQUIV_LEVELS:%=equiv-%)

$(EQUIV_LEVELS:%=equiv-%): equiv-%:
	$(MAKE) --no-print-directory BLOCK=$* BUILD=build/$* equiv

equiv:
	EQUIV_TOP=$(TOP) EQUIV_NETLIST=$(EQUIV_NETLIST) \
	EQUIV_STAGES=$(BUILD)/1_synth.stages EQUIV_HINTS=$(BUILD)/1_synth.hints \
	EQUIV_RTL="$(RTL_FILES) $(or $(call synth_sources,$(BUILD)),$(RTL_KEYS))" \
	EQUIV_LIBS="$(call cell_libs,SS) $(MACRO_LIBS)" EQUIV_BOXES="$(SYNTH_BLACKBOXES)" \
	EQUIV_CLOCKS="$(equiv_clocks_$(BLOCK))" EQUIV_HOLD="$(EQUIV_HOLD)" EQUIV_REMOVE="$(EQUIV_REMOVE)" \
	EQUIV_BUDGET=$(EQUIV_BUDGET) THREADS=$(THREADS) \
	tools/equiv.sh $(EQUIV_OUT)
