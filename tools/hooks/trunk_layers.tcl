# ============================================================================
# trunk_layers.tcl - clock trunk nets held to their layers
# ============================================================================

set_net_routing -layers $trunk_layers $layer_nets
