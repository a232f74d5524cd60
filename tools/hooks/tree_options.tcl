# ============================================================================
# tree_options.tcl - clock tree options of the router's own
# ============================================================================

lappend tree_options -max_skew $max_skew
