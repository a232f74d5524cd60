# ============================================================================
# routed.tcl - repair on extracted parasitics after detailed routing
# ============================================================================

repair_routed_timing -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules]
