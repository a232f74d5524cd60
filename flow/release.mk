# ============================================================================
# release.mk - sign-off of every level and hand-off views
# ============================================================================

RELEASE_LEVELS := ntt_part ntt_top
HANDOFF        := build/handoff

.PHONY: signoff handoff $(RELEASE_LEVELS:%=signoff-%) $(RELEASE_LEVELS:%=handoff-%)

# Levels are built and judged one after the other, partition first, because
# the top reads the partition's views and its sign-off reads the partition's.
signoff:
	$(MAKE) --no-print-directory signoff-ntt_part
	$(MAKE) --no-print-directory signoff-ntt_top
	$(MAKE) --no-print-directory measure

$(RELEASE_LEVELS:%=signoff-%): signoff-%:
	$(MAKE) --no-print-directory BLOCK=$* all
	signoff run signoff/$*.toml

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

handoff: $(RELEASE_LEVELS:%=handoff-%)

$(RELEASE_LEVELS:%=handoff-%): handoff-%:
	$(MAKE) --no-print-directory BLOCK=$* final views
	mkdir -p $(HANDOFF)/$*
	cp build/$*/6_final.gds build/$*/6_final.v build/$*/6_final.spef $(HANDOFF)/$*/
	cp build/$*/views/$*.lef build/$*/views/$*_*.lib $(HANDOFF)/$*/
	cp constraints/$*.sdc $(HANDOFF)/$*/
	for mode in func shift bist; do \
	    printf 'set ::env(SIGNOFF_MODE) %s\nsource [file join [file dirname [info script]] %s.sdc]\n' $$mode $* > $(HANDOFF)/$*/$*_$$mode.sdc; \
	done
