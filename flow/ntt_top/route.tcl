# ============================================================================
# route.tcl - top routing settings
# ============================================================================

# Share of each layer's tracks kept from the global router for the detailed one
set layer_adjustment 0.15

# Clock trunk on the upper layers, as the tree stage built it
set trunk_nets [get_nets {clk_trunk_*_out clk_branch_*_out}]
lappend trunk_nets {*}[get_nets -of_objects [get_pins clk_trunk_root/A]]
set_net_routing -layers $trunk_layers $trunk_nets
