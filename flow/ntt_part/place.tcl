# ============================================================================
# place.tcl - partition placement settings
# ============================================================================

# The chain ports sit together near the north end of the port edge, and
# their budgets leave little for wire, so every chain starts and ends there.
set scan_order fan
