# ============================================================================
# place.tcl - global placement, scan chains, repair and legal placement
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan
run_hook setup

# Block settings: density, repair, scan chains and input buffers. Chain k
# runs by default from scan_in[k] to scan_out[k] and ends on a lockup latch.
set density      [env_value PLACE_DENSITY 0.70]
set setup_repair 1
set routability  0
set scan_order   {bands 5.0}
set scan_starts  {}
set scan_ends    {}
for {set chain 0} {$chain < [env_value SCAN_CHAINS 4]} {incr chain} {
    lappend scan_starts [port_net "scan_in\[$chain\]"]
    lappend scan_ends "scan_out\[$chain\]"
}
set scan_latch DLLx1_ASAP7_75t_R
set port_buffers 0
source $block_dir/place.tcl

# ----------------------------------------------------------------------------
# Scan chains from a first placement
# ----------------------------------------------------------------------------

global_placement -density $density
if {[info procs before_stitch] ne {}} {
    before_stitch
}
scan_stitch $scan_starts $scan_ends [env_value SCAN_CLOCK_PORT clk] $scan_latch $scan_order

# Input buffers come after the chains, so that each scan input's buffer also
# drives the first flop of its chain.
if {$port_buffers} {
    buffer_ports -inputs
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven {*}[expr {$routability ? "-routability_driven" : ""}] -density $density
if {[info procs after_timing_placement] ne {}} {
    after_timing_placement
}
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
