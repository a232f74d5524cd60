# ============================================================================
# macros.tcl - macro queries and edge-flush placement
# ============================================================================

# Macro instances whose name matches a glob pattern, in name order
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {
        string compare -nocase [$a getName] [$b getName]
    }}} $found]
}

set macro_pin_layer M4

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# A macro whose height is no whole number of pitches stays a fraction of a
# pitch below the north edge, so that its pins stay on track.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc site_width {} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    return [ord::dbu_to_microns [[$row getSite] getWidth]]
}

proc layer_pitch {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    return [ord::dbu_to_microns [$layer getPitch]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Lower left corner of a placed instance, in microns
proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc die_size {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
}

# Place a macro with its lower left corner at x, or flush with an edge where
# x or y is the word west, east, south or north.
proc place_flush {inst x y orient} {
    lassign [macro_size $inst] width height
    lassign [die_size] die_width die_height
    # Free positions snap to the site in x and to the pin layer's tracks in y,
    # so that the pins of mirrored copies stay on track as well.
    switch -- $x {
        west    { set x 0 }
        east    { set x [expr {$die_width - $width}] }
        default { set x [snap $x [site_width]] }
    }
    switch -- $y {
        south   { set y 0 }
        north   { set y [snap_down [expr {$die_height - $height}] [layer_pitch $::macro_pin_layer]] }
        default { set y [snap $y [layer_pitch $::macro_pin_layer]] }
    }
    if {$orient ni {R0 MX MY R180}} {
        fail "macro [$inst getName] may only be mirrored, not turned ($orient)"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-20s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Place a hardened block exactly where the level's plan puts it.
proc place_block {inst x y orient} {
    if {$orient ni {R0 MX MY R180}} {
        fail "block [$inst getName] may only be mirrored, not turned ($orient)"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Block %-12s %-12s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Every macro must be placed by the block's own table.
proc check_macros_placed {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
            lappend loose [$inst getName]
        }
    }
    if {[llength $loose]} {
        fail "macros left unplaced: $loose"
    }
}
