# ============================================================================
# eco.tcl - timing repair of a routed ECO round
# ============================================================================

repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules]
