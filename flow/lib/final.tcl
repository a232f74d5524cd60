# ============================================================================
# final.tcl - fill, antenna check and the final database
# ============================================================================

source flow/lib/common.tcl

load_stage 5_route {slow fast}
run_hook setup
source flow/lib/via_clearance.tcl

# ----------------------------------------------------------------------------
# Supply vias beside macro pins
# ----------------------------------------------------------------------------

# 40 nm of M4 spacing in the rule deck, and 2 nm more so that rounding
# can't take it back
clear_supply_vias M4 M5 0.042

# M4 pads of the vias onto the macros' supply bars at an odd multiple of the
# layer's minimum width; 11 nm of M4 enclosure of V4 in the rule deck
if {[trim_bar_pads M4 M5 0.011] > 0} {
    error "supply via pads on M4 left at an even multiple of the minimum width"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires beside them.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $build/reports/6_final.antenna.rpt
set router_markers [count_lines $build/reports/5_route.drc.rpt {^violation type}]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

save_stage 6_final 1
write_verilog $build/6_final.v
file copy -force $build/5_route.spef $build/6_final.spef

read_spef $build/6_final.spef
report_stage 6_final [dict create drc $router_markers]
