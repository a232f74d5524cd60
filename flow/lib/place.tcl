# ============================================================================
# place.tcl - global placement, scan chains, repair and legal placement
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan
run_hook setup

# Block settings: density, padding and repair margins
set density        [env_value PLACE_DENSITY 0.70]
set setup_repair   1
set strip_height   5.0
set chain_count    [env_value SCAN_CHAINS 4]
source $block_dir/place.tcl

# ----------------------------------------------------------------------------
# Scan chains from a first placement
# ----------------------------------------------------------------------------

global_placement -density $density
scan_stitch $chain_count scan_in scan_out [env_value SCAN_CLOCK_PORT clk] DLLx1_ASAP7_75t_R $strip_height

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $density
estimate_parasitics -placement
report_worst_slack -max

repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

if {$setup_repair} {
    repair_timing -setup
    detailed_placement
}
improve_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 3_place 1
report_stage 3_place
