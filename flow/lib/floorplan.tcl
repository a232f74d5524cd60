# ============================================================================
# floorplan.tcl - outline, macros, pins, taps, grid and scan cells
# ============================================================================

source flow/lib/common.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/lib/taps.tcl
source flow/lib/scan.tcl
source flow/lib/power.tcl

read_technology
read_corners slow
read_verilog $build/1_synth.v
link_design $top
read_constraints
run_hook setup

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sides are snapped to the block's steps in x and y (see its settings).
set site_name [env_value PLACE_SITE asap7sc7p5t]
lassign [env_value CORE_STEP {0.054 0.27}] step_x step_y
set width  [snap $::env(CORE_WIDTH) $step_x]
set height [snap $::env(CORE_HEIGHT) $step_y]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "Outline %.3f x %.3f um" $width $height]

# ----------------------------------------------------------------------------
# Macros and keep-outs of the block
# ----------------------------------------------------------------------------

source $block_dir/floorplan.tcl
check_macros_placed

# ----------------------------------------------------------------------------
# Taps, power grid and pins
# ----------------------------------------------------------------------------

insert_taps TAPCELL_ASAP7_75t_R $::env(TAP_DISTANCE) $macro_halo_x $macro_halo_y
source $block_dir/pdn.tcl

# Pins come after the grid, which they keep clear of
source $block_dir/pins.tcl
check_pins_placed

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

if {![info exists scan_keep]} {
    set scan_keep {}
}
scan_swap_flops scan_en $scan_keep
connect_gate_test_enables scan_en

save_stage 2_floorplan
report_stage 2_floorplan
