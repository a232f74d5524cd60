# ============================================================================
# route_eco.tcl - sign-off mode repair rounds on the routed top
# ============================================================================
# The flow's own mode leaves test_mode and scan_en free, where sign-off's
# modes hold them. Each round loads one mode and one corner, as sign-off
# times them, in a session of its own.
#   func   setup and hold at the slow corner. The link outputs and the ends
#          of the scan chains at the north edge miss only in this mode, and
#          with the fast corner beside it the repair read the link outputs
#          about 25 ps better than sign-off did.
#   shift  hold at the fast corner. Every clock is tclk, so paths from the
#          register file to the sequencer, which the other modes time as
#          crossings without a hold check, get one.

source flow/lib/common.tcl

set round $::env(ECO_ROUND)
set corner [dict get {func slow shift fast} $round]
set ::env(SIGNOFF_MODE) $round
load_stage 5_route [list $corner]
run_hook setup
read_spef $build/5_route.spef

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set trunk_layers M6-M7
set layer_adjustment 0.15
source $block_dir/route.tcl
report_worst_slack -max
report_worst_slack -min

if {$round eq "func"} {
    run_hook eco
} else {
    run_hook routed
}
detailed_route -output_drc $build/reports/5_route.drc.rpt -verbose 1
save_stage 5_route 1

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_stage 5_eco_$round [dict create \
    overflow 0 \
    drc      [count_lines $build/reports/5_route.drc.rpt {^violation type}]]
