# ============================================================================
# pins.tcl - signal pins spread along an edge by bus
# ============================================================================

# Signal ports whose names match any of the patterns, bits in index order
proc find_ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach pattern $patterns {
            # A plain name, such as a bus bit, is compared as it stands.
            if {[regexp {[*?]} $pattern] ? [string match $pattern $name] : $pattern eq $name} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# Track positions of a layer across the edge's direction, in microns, less
# those that supply wires on the same layer take up at the edge
proc edge_tracks {layer edge} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }

    set reach [ord::microns_to_dbu 1.0]
    set clear [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
    set die [$block getDieArea]
    set taken {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $tech_layer} {
                    continue
                }
                switch -- $edge {
                    west  { set near [expr {[$box xMin] - [$die xMin] < $reach}] }
                    east  { set near [expr {[$die xMax] - [$box xMax] < $reach}] }
                    south { set near [expr {[$box yMin] - [$die yMin] < $reach}] }
                    north { set near [expr {[$die yMax] - [$box yMax] < $reach}] }
                }
                if {!$near} {
                    continue
                }
                if {$edge in {west east}} {
                    lappend taken [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]
                } else {
                    lappend taken [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        set blocked 0
        foreach {low high} $taken {
            if {$track > $low && $track < $high} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free [ord::dbu_to_microns $track]
        }
    }
    return $free
}

# Groups are {label patterns} pairs placed in order from start to end along
# the edge. Each group gets a section in proportion to its pin count, and its
# pins are spread evenly over that section on free tracks, taking the layers
# in turn.
proc spread_pins {edge layers start end groups} {
    set tracks {}
    set used {}
    set widths {}
    foreach layer $layers {
        dict set tracks $layer [edge_tracks $layer $edge]
        dict set used $layer {}
        dict set widths $layer [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    }
    lassign [die_size] die_width die_height

    set total 0
    set members {}
    foreach {label patterns} $groups {
        set ports [find_ports $patterns]
        if {![llength $ports]} {
            fail "pin group $label matches no port"
        }
        lappend members $label $ports
        incr total [llength $ports]
    }

    set position $start
    set span [expr {double($end - $start)}]
    set count 0
    foreach {label ports} $members {
        set section [expr {$span * [llength $ports] / $total}]
        set step [expr {$section / [llength $ports]}]
        set index 0
        foreach port $ports {
            set layer [lindex $layers [expr {$count % [llength $layers]}]]
            set width [dict get $widths $layer]
            set taken [dict get $used $layer]
            set along [expr {$position + ($index + 0.5) * $step}]
            set along [nearest_free_track [dict get $tracks $layer] $along taken]
            dict set used $layer $taken
            switch -- $edge {
                west  { set location [list 0 $along] }
                east  { set location [list $die_width $along] }
                south { set location [list $along 0] }
                north { set location [list $along $die_height] }
            }
            # Pins run into the die along their layer's own direction.
            set size [list [expr {4 * $width}] $width]
            if {$edge in {north south}} {
                set size [lreverse $size]
            }
            place_pin -pin_name $port -layer $layer -location $location \
                -pin_size $size -force_to_die_boundary
            incr index
            incr count
        }
        puts [format "Pins %-12s %4d on %s %s from %8.3f to %8.3f" $label [llength $ports] \
            $edge $layers $position [expr {$position + $section}]]
        set position [expr {$position + $section}]
    }
}

proc nearest_free_track {tracks along used_name} {
    upvar $used_name used
    set best ""
    foreach track $tracks {
        if {[dict exists $used $track]} {
            continue
        }
        if {$best eq "" || abs($track - $along) < abs($best - $along)} {
            set best $track
        }
    }
    dict set used $best 1
    return $best
}

# Every signal port must have a pin by now.
proc check_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        fail "ports without a pin: [lrange $loose 0 20]"
    }
}
