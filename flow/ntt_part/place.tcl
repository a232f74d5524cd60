# ============================================================================
# place.tcl - partition placement settings
# ============================================================================

# The chain ports sit together near the north end of the port edge, and
# their budgets leave little for wire, so every chain starts and ends there.
set scan_order fan

# Every input drives one buffer at the edge, which sign-off asks of a port
# that switches; the repair otherwise leaves short inputs on logic gates.
set port_buffers 1
