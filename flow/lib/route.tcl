# ============================================================================
# route.tcl - global and detailed routing, extraction and figures
# ============================================================================

source flow/lib/common.tcl

load_stage 4_cts {slow fast}
run_hook setup

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set layer_adjustment 0.20
set hold_margin      10
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $layer_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed wire estimates, then legalize and reroute what moved
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/reports/5_route.drc.rpt -verbose 1

# Repair on extracted wires, then route again whatever the repair left open
run_hook routed
detailed_route -output_drc $build/reports/5_route.drc.rpt -verbose 1
save_stage 5_route 1

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef

# ----------------------------------------------------------------------------
# Changes of the block's own on the routed database
# ----------------------------------------------------------------------------

# An ECO here changes no wire, so the parasitics just written still hold.
if {[file exists $block_dir/eco.tcl]} {
    source $block_dir/eco.tcl
    save_stage 5_route 1
}

# Global routing stops on overflow, so a routed stage has none. Gcells that
# use the tracks kept back by the adjustment are counted as crowded.
report_stage 5_route [dict create \
    overflow        0 \
    crowded_gcells  [count_lines $build/reports/5_route.congestion.rpt {^violation type}] \
    drc             [count_lines $build/reports/5_route.drc.rpt {^violation type}]]
