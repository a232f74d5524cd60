# ============================================================================
# straps.tcl - second strap of each M8 and M9 pair
# ============================================================================

set block [ord::get_db_block]
set shift [ord::microns_to_dbu $strap_shift]
set die   [$block getDieArea]

proc covers {rects box} {
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            return 1
        }
    }
    return 0
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set metal [dict create]
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
                continue
            }
            set layer [[$box getTechLayer] getName]
            dict lappend metal $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer in {M8 M9}} {
                lappend straps $box
            }
        }

        # M8 runs east-west, so its copy moves north; M9 moves east. A copy
        # that would cross the die edge is cut back to it.
        foreach box $straps {
            set layer [$box getTechLayer]
            lassign [expr {[$layer getName] eq "M8" ? [list 0 $shift] : [list $shift 0]}] dx dy
            set copy [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {min([$box xMax] + $dx, [$die xMax])}] [expr {min([$box yMax] + $dy, [$die yMax])}]]
            if {[lindex $copy 2] - [lindex $copy 0] < [$box getDX] / 2 || [lindex $copy 3] - [lindex $copy 1] < [$box getDY] / 2} {
                continue
            }
            odb::dbSBox_create $swire $layer {*}$copy STRIPE
            dict lappend metal [$layer getName] $copy
        }

        # The M9 straps end on the last M8 strap of their net, and its copy
        # lies one shift further north, so every M9 strap runs on to it.
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set extension [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $shift}]]
            odb::dbSBox_create $swire [$box getTechLayer] {*}$extension STRIPE
            dict lappend metal M9 $extension
        }

        # Each via to M8 or M9 is copied onto the new crossings that hold
        # metal of its net on both of its layers.
        foreach box $vias {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top_layer [[$via getTopLayer] getName]
            if {$top_layer ni {M8 M9}} {
                continue
            }
            lassign [$box getViaXY] x y
            foreach offset [list [list 0 $shift] [list $shift 0] [list $shift $shift]] {
                lassign $offset dx dy
                set moved [odb::Rect [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                if {[covers [dict get $metal $bottom] $moved] && [covers [dict get $metal $top_layer] $moved]} {
                    odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
                }
            }
        }
    }
}
