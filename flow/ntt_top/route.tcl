# ============================================================================
# route.tcl - top routing settings
# ============================================================================

# Share of each layer's tracks kept from the global router for the detailed one
set layer_adjustment 0.15

# Clock trunk on the upper layers, as the tree stage built it
set layer_nets [get_nets {clk_trunk_*_out clk_branch_*_out}]
lappend layer_nets {*}[get_nets -of_objects [get_pins clk_trunk_root/A]]
run_hook trunk_layers
