# ============================================================================
# place.tcl - top placement settings and scan chains
# ============================================================================

# Top chain j continues the chains of partitions 0 to 2 (j < 4) or 3 to 5
# from the last partition's scan_out, through the spine's own flops, to the
# top's scan_out[j]. Spine flops share no clock gate with a partition, and
# the partitions already end on lockup latches, so no latch is added here.
set scan_order {bands 10.0}
set scan_starts {}
set scan_ends   {}
for {set chain 0} {$chain < 8} {incr chain} {
    set last [expr {$chain < 4 ? "u_part2" : "u_part5"}]
    lappend scan_starts [pin_net $last "scan_out\[[expr {$chain % 4}]\]"]
    lappend scan_ends "scan_out\[$chain\]"
}
set scan_latch ""

set routability $::env(PLACE_ROUTABILITY)

# A buffer at every input, so that no port drives spine logic directly
set port_buffers 1
