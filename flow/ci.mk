# ============================================================================
# ci.mk - continuous integration targets
# ============================================================================

CI_OUT       := build/ci
CI_THREADS   := 4
CI_LEVELS    := ntt_part ntt_top
CI_FUNCTION  := lock,design,bench,coverage,mutants
CI_LAYOUT    := placement,macros,grid,slack
CI_FLOW_GOAL ?= all
CI_JOBS      := 4
PENDING      := signoff/pending

CI_STEPS     := bench flow early layout routes floorplan equiv shift

.PHONY: ci ci-steps ci-clean ci-bumps $(foreach step,$(CI_STEPS),$(CI_LEVELS:%=ci-$(step)-%))

# Each step records pass, open or fail and never stops the others. A failure
# that signoff/pending lists under the step's key is open; a listed step that
# passes fails, so that its row is removed.
define ci_step
	@mkdir -p $(CI_OUT)/logs $(CI_OUT)/results
	@log=$(CI_OUT)/logs/$(subst /,_,$(1)).log; \
	if $(2) > $$log 2>&1; then result=pass; else result=fail; fi; \
	row=$$(grep '^$(1)[[:space:]]' $(PENDING) 2>/dev/null | head -n 1 | sed 's/^[^[:space:]]*[[:space:]]*//'); \
	if [ -n "$$row" ] && [ $$result = pass ]; then result=fail; line="FAIL $(1): passes, so its pending row must go"; \
	elif [ -n "$$row" ]; then result=open; line="OPEN $(1): $$row"; \
	elif [ $$result = pass ]; then line="PASS $(1)"; \
	else line="FAIL $(1) (log $$log)"; fi; \
	printf '%s\n%s\n\n' "$$(tail -n 12 $$log)" "$$line"; \
	echo $$result > $(CI_OUT)/results/$(subst /,_,$(1))
endef

# The benches and the layout run side by side, four threads each
ci:
	@rm -rf $(CI_OUT)/results
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps
	@passed=$$(grep -lx pass $(CI_OUT)/results/* | wc -l); \
	failed=$$(grep -lx fail $(CI_OUT)/results/* | wc -l); \
	opened=$$(grep -lx open $(CI_OUT)/results/* | wc -l); \
	echo "ci: $$passed passed, $$failed failed, $$opened skipped"; \
	test $$failed -eq 0

ci-steps: $(foreach step,$(CI_STEPS),$(CI_LEVELS:%=ci-$(step)-%)) ci-bumps

ci-clean:
	rm -rf $(CI_OUT)

# ----------------------------------------------------------------------------
# Sources and bench
# ----------------------------------------------------------------------------

$(CI_LEVELS:%=ci-bench-%): ci-bench-%:
	$(call ci_step,ci/function/$*,signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/function_$*)

# ----------------------------------------------------------------------------
# Layout at full size, as far as each level goes
# ----------------------------------------------------------------------------

$(CI_LEVELS:%=ci-flow-%): ci-flow-%:
	$(call ci_step,ci/flow/$*,$(MAKE) --no-print-directory BLOCK=$* THREADS=$(CI_THREADS) $(CI_FLOW_GOAL))

ci-flow-ntt_top: ci-flow-ntt_part

# ----------------------------------------------------------------------------
# Constraints on the placed layout, or on the netlist of a level not placed
# ----------------------------------------------------------------------------

ci_early_input = $(firstword $(wildcard build/$(1)/3_place.def build/$(1)/1_synth.v) build/$(1)/3_place.def)

$(CI_LEVELS:%=ci-early-%): ci-early-%: ci-flow-%
	$(call ci_step,ci/early/$*,signoff run signoff/$*.toml --early $(call ci_early_input,$*) -j $(CI_THREADS) --out $(CI_OUT)/early_$*)

# ----------------------------------------------------------------------------
# Final layout: legal placement, supplies and slack, and apart from them the
# routes, whose check takes longest
# ----------------------------------------------------------------------------

# signoff/pending names each miss that may stand
$(CI_LEVELS:%=ci-layout-%): ci-layout-%: ci-flow-%
	$(call ci_step,ci/layout/$*,test -f build/$*/6_final.def && \
	    signoff run signoff/$*.toml --only $(CI_LAYOUT) -j $(CI_THREADS) --out $(CI_OUT)/layout_$*)

$(CI_LEVELS:%=ci-routes-%): ci-routes-%: ci-flow-%
	$(call ci_step,ci/routes/$*,test -f build/$*/6_final.def && \
	    signoff run signoff/$*.toml --only routing -j $(CI_THREADS) --out $(CI_OUT)/routes_$*)

# ----------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ----------------------------------------------------------------------------

$(CI_LEVELS:%=ci-equiv-%): ci-equiv-%: ci-flow-%
	$(call ci_step,ci/equiv/$*,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) equiv-$*)

# ----------------------------------------------------------------------------
# tclk at every register under the shift constraints
# ----------------------------------------------------------------------------

$(CI_LEVELS:%=ci-shift-%): ci-shift-%: ci-flow-%
	$(call ci_step,ci/shift/$*,$(MAKE) --no-print-directory shift-clocks-$*)

# ----------------------------------------------------------------------------
# Floorplan and scan targets, on the furthest layout of each level
# ----------------------------------------------------------------------------

ci_layout = $(firstword $(wildcard build/$(1)/6_final.def build/$(1)/5_route.def) build/$(1)/3_place.def)

$(CI_LEVELS:%=ci-floorplan-%): ci-floorplan-%: ci-flow-%
	$(call ci_step,ci/floorplan/$*,python3 scripts/check_floorplan.py $* $(call ci_layout,$*) \
	    --settings flow/$*/setup.mk --settings flow/$*/floorplan.tcl $(if $(filter ntt_top,$*),--lef build/ntt_part/views/ntt_part.lef))

# ----------------------------------------------------------------------------
# Supply feed points of the top, written from its outline
# ----------------------------------------------------------------------------

ci-bumps:
	$(call ci_step,ci/bumps,python3 scripts/bump_sources.py --check)
