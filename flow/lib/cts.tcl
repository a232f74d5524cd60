# ============================================================================
# cts.tcl - clock tree with setup and hold repair
# ============================================================================

source flow/lib/common.tcl

load_stage 3_place {slow fast}
run_hook setup

# Block settings: tree cells, skew bound, wire layer and hold margin
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL
set max_skew      30
set clock_layer   M5
set hold_margin   10
set clock_tree_script {}
source $block_dir/clock.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set tree_options {}
run_hook tree_options
if {$clock_tree_script ne {}} {
    source $clock_tree_script
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer {*}$tree_options
}
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts.skew.rpt
report_clock_latency > $build/reports/4_cts.latency.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
