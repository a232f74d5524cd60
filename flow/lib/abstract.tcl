# ============================================================================
# abstract.tcl - abstract LEF and one corner's timing view
# ============================================================================
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the next level.

source flow/lib/common.tcl

set stage  $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

if {$corner eq "none"} {
    read_db $build/$stage.odb
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    exit
}

load_stage $stage $corner
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

# The model counts clock latency from the pin, so source latency is cleared.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
