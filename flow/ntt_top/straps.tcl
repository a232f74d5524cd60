# ============================================================================
# straps.tcl - M8 and M9 strap pairs and added M7 straps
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

# ----------------------------------------------------------------------------
# Added M7 straps
# ----------------------------------------------------------------------------

# Copies the M7 strap of a net at x = from to x = to, with the via stacks
# under it and its vias to M8, between y = low and y = high (um).
proc copy_strap {net_name from to low high} {
    set block [ord::get_db_block]
    set half [ord::microns_to_dbu [expr {$::m7_width / 2.0}]]
    set from [ord::microns_to_dbu $from]
    set dx [expr {[ord::microns_to_dbu $to] - $from}]
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]

    set shapes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] >= $from - $half && [$box xMax] <= $from + $half} {
                lappend shapes $swire $box
            }
        }
    }

    set count 0
    foreach {swire box} $shapes {
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
            if {$y < $low || $y > $high} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
        } else {
            set y1 [expr {max([$box yMin], $low)}]
            set y2 [expr {min([$box yMax], $high)}]
            if {$y2 <= $y1} {
                continue
            }
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] $y1 \
                [expr {[$box xMax] + $dx}] $y2 STRIPE
        }
        incr count
    }
    puts [format "Strap copy: %s M7 from %.3f to %.3f um, %d shapes" $net_name [ord::dbu_to_microns $from] $to $count]
}

# Rows merged into spans of y (dbu)
proc row_spans {rows} {
    set spans {}
    foreach extent [lsort -integer -index 0 $rows] {
        lassign $extent low high
        if {[llength $spans] && $low <= [lindex $spans end 1]} {
            lset spans end 1 [expr {max($high, [lindex $spans end 1])}]
        } else {
            lappend spans $extent
        }
    }
    return $spans
}

# Spine rows lie beside the partitions, channel rows run across the die.
set spine_low $width
set spine_rows {}
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > 0} {
        set spine_low [expr {min($spine_low, [ord::dbu_to_microns [$box xMin]])}]
        lappend spine_rows [list [$box yMin] [$box yMax]]
    } else {
        lappend channel_rows [list [$box yMin] [$box yMax]]
    }
}

# Copies keep off the rails at the ends of a span. Stacks on the end rails
# of the south channel, beside the input link pins, left router violations.
set span_margin 0.135

# The rails at the spine's west edge lie 8 um from the first VDD stack, and
# clock and port buffers for the west partitions sit there. A VDD strap
# copied to the edge feeds them beside each partition row. In the channels
# the rails run on west to the next VDD strap, and the east edge stays
# below the limit without one.
set spine_vdd [expr {$first_vdd + ceil(($spine_low - $first_vdd) / $m7_pitch) * $m7_pitch}]
set edge_strap [expr {$spine_low + $m7_width / 2 + 0.05}]
foreach span [row_spans $spine_rows] {
    lassign $span span_low span_high
    copy_strap VDD $spine_vdd $edge_strap \
        [expr {[ord::dbu_to_microns $span_low] + $span_margin}] \
        [expr {[ord::dbu_to_microns $span_high] - $span_margin}]
}

# Channels carry the link buses and their buffers, up to several times the
# spine's current per area. In the channel rows west of the spine every M7
# strap gets a copy a quarter pitch to its west, and the first VSS copy goes
# 3/8 pitch west instead, which shortens the rails at the die edge. The
# copies stay within the channel rows.
set first_vss [expr {$first_vdd + $m7_pitch / 2}]
set channel_straps {}
set net_name VSS
set copy_shift [expr {3 * $m7_pitch / 8}]
for {set x $first_vss} {$x < $spine_low} {set x [expr {$x + $m7_pitch / 2}]} {
    lappend channel_straps $net_name $x [expr {$x - $copy_shift}]
    set net_name [expr {$net_name eq "VSS" ? "VDD" : "VSS"}]
    set copy_shift [expr {$m7_pitch / 4}]
}
foreach span [row_spans $channel_rows] {
    set span_low  [expr {[ord::dbu_to_microns [lindex $span 0]] + $span_margin}]
    set span_high [expr {[ord::dbu_to_microns [lindex $span 1]] - $span_margin}]
    foreach {net_name from to} $channel_straps {
        copy_strap $net_name $from $to $span_low $span_high
    }
}
