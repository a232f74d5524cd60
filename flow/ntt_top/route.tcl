# ============================================================================
# route.tcl - top routing settings
# ============================================================================

# Share of each layer's tracks kept from the global router for the detailed one
set layer_adjustment 0.20
