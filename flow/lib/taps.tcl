# ============================================================================
# taps.tcl - well taps, also in short rows beside macros
# ============================================================================

proc insert_taps {master distance halo_x halo_y} {
    tapcell -distance $distance -tapcell_master $master -endcap_master $master \
        -halo_width_x $halo_x -halo_width_y $halo_y

    # The tap command leaves rows under 14 um beside macros without a tap, so
    # each such row gets one at its west end.
    set block [ord::get_db_block]
    set tap_master [[ord::get_db] findMaster $master]
    set tapped {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            lassign [$inst getLocation] x y
            dict lappend tapped $y $x
        }
    }
    set index 0
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set covered 0
        if {[dict exists $tapped [$box yMin]]} {
            foreach x [dict get $tapped [$box yMin]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set covered 1
                    break
                }
            }
        }
        if {!$covered} {
            set name "TAP_SHORT_ROW_$index"
            set inst [odb::dbInst_create $block $tap_master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus FIRM
            incr added
        }
        incr index
    }
    puts "Taps: $added added in rows that had none"
}
