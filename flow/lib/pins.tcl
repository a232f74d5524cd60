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
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# Track positions of a layer across the edge's direction, in microns
proc edge_tracks {layer edge} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    return [lmap track $tracks {ord::dbu_to_microns $track}]
}

# Groups are {label patterns} pairs placed in order from start to end along
# the edge. Each group gets a section in proportion to its pin count, and its
# pins are spread evenly over that section on free tracks.
proc spread_pins {edge layer start end groups} {
    set tracks [edge_tracks $layer $edge]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set length [expr {4 * $width}]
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

    set used {}
    set position $start
    set span [expr {double($end - $start)}]
    foreach {label ports} $members {
        set section [expr {$span * [llength $ports] / $total}]
        set step [expr {$section / [llength $ports]}]
        set index 0
        foreach port $ports {
            set along [expr {$position + ($index + 0.5) * $step}]
            set along [nearest_free_track $tracks $along used]
            switch -- $edge {
                west  { set location [list 0 $along] }
                east  { set location [list $die_width $along] }
                south { set location [list $along 0] }
                north { set location [list $along $die_height] }
            }
            place_pin -pin_name $port -layer $layer -location $location \
                -pin_size [list $length $width] -force_to_die_boundary
            incr index
        }
        puts [format "Pins %-10s %4d on %s %s from %8.3f to %8.3f" $label [llength $ports] \
            $edge $layer $position [expr {$position + $section}]]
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
