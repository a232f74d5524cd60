# ============================================================================
# power.tcl - supply pins where the next level's straps cross
# ============================================================================

# Pins of a supply net on its straps of one layer, each a section as wide as
# the crossing strap of the level above, centred on the given positions.
# Straps of the layer run east-west, and positions are x coordinates.
proc add_crossing_pins {net_name layer positions strap_width} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half [ord::microns_to_dbu [expr {$strap_width / 2.0}]]

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT

    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tech_layer} {
                continue
            }
            foreach position $positions {
                set x [ord::microns_to_dbu $position]
                if {$x - $half < [$box xMin] || $x + $half > [$box xMax]} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $tech_layer [expr {$x - $half}] [$box yMin] \
                    [expr {$x + $half}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {!$count} {
        fail "no $layer strap of $net_name under the crossing positions"
    }
    puts "Supply pins: $count on $net_name $layer"
}

# Positions from a centre line outwards at a fixed pitch, so that the set is
# the same after the block is mirrored about that line.
proc mirrored_positions {centre offset pitch low high} {
    set positions {}
    for {set k [expr {int(floor(($low - $centre - $offset) / $pitch))}]} {1} {incr k} {
        set x [expr {$centre + $offset + $k * $pitch}]
        if {$x > $high} {
            break
        }
        if {$x >= $low} {
            lappend positions $x
        }
    }
    return $positions
}
