# ============================================================================
# eco.tcl - functional-mode timing repair on the routed top
# ============================================================================
# The flow's own mode leaves test_mode and scan_en free, where sign-off's
# functional mode holds them. The link outputs and the ends of the scan
# chains at the north edge miss only there, so the routed top is repaired
# once more with the functional constraints. The slow corner is loaded
# alone, as sign-off times it: with the fast one beside it, the repair read
# the link outputs about 25 ps better than sign-off did.

source flow/lib/common.tcl

set ::env(SIGNOFF_MODE) func
load_stage 5_route {slow}
run_hook setup
read_spef $build/5_route.spef

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set trunk_layers M6-M7
set layer_adjustment 0.15
source $block_dir/route.tcl
report_worst_slack -max
report_worst_slack -min

run_hook eco
detailed_route -output_drc $build/reports/5_route.drc.rpt -verbose 1
save_stage 5_route 1

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_stage 5_eco [dict create \
    overflow 0 \
    drc      [count_lines $build/reports/5_route.drc.rpt {^violation type}]]
