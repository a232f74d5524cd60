# ============================================================================
# place.tcl - partition placement settings
# ============================================================================

# Flops of one chain are walked in strips of about this height (um).
set strip_height 5.0
