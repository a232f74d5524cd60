# ============================================================================
# via_clearance.tcl - supply vias clear of the macros' signal pins
# ============================================================================
# The kit's SRAM abstracts put each signal pin on the macro's edge at the
# height of a supply bar, 24 nm from the bar's end. Where a strap crosses the
# bar's end, the grid generator centres its via on the overlap, and the via's
# lower pad then lies 39 nm from the pin and from the router's wire that ends
# on it, against a spacing of 40 nm (M4.S.2 in the rule deck). Each such via
# moves along its strap's width, away from the pin, until its pad is clear;
# it stays on the same strap and the same bar, so the grid's connections are
# those that the generator made.

proc pad_box {via x y layer} {
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return {}
}

# Shapes of the macros' signal pins (or supply pins) on one layer, in the
# block's coordinates
proc macro_signal_pins {layer {supply 0}} {
    set shapes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach mterm [$master getMTerms] {
            if {([$mterm getSigType] in {POWER GROUND}) != $supply} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} {
                        continue
                    }
                    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    $transform apply $rect
                    lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $shapes
}

proc clear_supply_vias {bottom top clearance} {
    set block [ord::get_db_block]
    set need  [ord::microns_to_dbu $clearance]
    set pins  [macro_signal_pins $bottom]
    set bars  [macro_signal_pins $bottom 1]
    set moved 0
    set stuck 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            # Straps on the upper layer, which each moved via must stay on
            set straps {}
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $top} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} {
                    continue
                }
                lassign [$box getViaXY] x y
                lassign [pad_box $via 0 0 $bottom] px1 py1 px2 py2
                # Only a via that lands on a macro's supply bar; one in a
                # stack from the rails would leave the stack if moved.
                set on_bar 0
                foreach bar $bars {
                    lassign $bar bx1 by1 bx2 by2
                    if {$x + $px2 > $bx1 && $x + $px1 < $bx2 && $y + $py2 > $by1 && $y + $py1 < $by2} {
                        set on_bar 1
                        break
                    }
                }
                if {!$on_bar} {
                    continue
                }
                set shift 0
                foreach pin $pins {
                    lassign $pin qx1 qy1 qx2 qy2
                    if {$qy2 <= $y + $py1 || $qy1 >= $y + $py2} {
                        continue
                    }
                    set east_gap [expr {$x + $px1 - $qx2}]
                    set west_gap [expr {$qx1 - ($x + $px2)}]
                    if {$east_gap >= 0 && $east_gap < $need} {
                        set shift [expr {$need - $east_gap}]
                    } elseif {$west_gap >= 0 && $west_gap < $need} {
                        set shift [expr {$west_gap - $need}]
                    }
                }
                if {$shift == 0} {
                    continue
                }
                # The cut and both pads must stay on one strap of the upper layer.
                set new_x [expr {$x + $shift}]
                lassign [pad_box $via $new_x $y $top] tx1 ty1 tx2 ty2
                set fits 0
                foreach strap $straps {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$tx1 >= $sx1 && $tx2 <= $sx2 && $ty1 >= $sy1 && $ty2 <= $sy2} {
                        set fits 1
                    }
                }
                if {!$fits} {
                    incr stuck
                    puts "Supply via at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um on $net_name stays [ord::dbu_to_microns [expr {abs($shift)}]] um short of clearance: it would leave its strap"
                    continue
                }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $via $new_x $y STRIPE
                incr moved
            }
        }
    }
    puts "Supply vias $bottom-$top moved clear of macro signal pins: $moved, left: $stuck"
    return $stuck
}

# ----------------------------------------------------------------------------
# Lower pads of the vias onto the macros' supply bars
# ----------------------------------------------------------------------------
# The grid generator gives a via the height of the bar that it lands on, and
# the kit's SRAM bars are 96 nm tall on M4: four times the layer's minimum
# width, which the rule deck bars for any M4 shape (M4.W.3: a vertical width
# may not be an even multiple of the minimum width). Inside the block the bar
# is the macro's own shape; where the block is a black box at the next level,
# the via's pad stands alone in the layout and breaks the rule. Each such pad
# is cut down by one minimum width at its top, so that it keeps the bar's
# lower edge (on the layer's grid) and lies inside the bar, and it must still
# enclose its cuts by the given margin; the cuts and their places stay.

proc trim_bar_pads {bottom top enclosure} {
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer $bottom]
    set width  [$layer getWidth]
    set margin [ord::microns_to_dbu $enclosure]
    set bars   [macro_signal_pins $bottom 1]
    array set trimmed_via {}
    set trimmed 0
    set left    0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} {
                    continue
                }
                lassign [pad_box $via 0 0 $bottom] px1 py1 px2 py2
                set height [expr {$py2 - $py1}]
                if {$height % $width != 0 || ($height / $width) % 2 != 0} {
                    continue
                }
                lassign [$box getViaXY] x y
                set on_bar 0
                foreach bar $bars {
                    lassign $bar bx1 by1 bx2 by2
                    if {$x + $px1 >= $bx1 && $x + $px2 <= $bx2 && $y + $py1 >= $by1 && $y + $py2 <= $by2} {
                        set on_bar 1
                        break
                    }
                }
                if {!$on_bar} {
                    incr left
                    puts "Supply via at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um keeps a $bottom pad [ord::dbu_to_microns $height] um tall: it lies on no macro supply bar"
                    continue
                }
                set name [$via getName]
                if {![info exists trimmed_via($name)]} {
                    set new_top [expr {$py2 - $width}]
                    set cut_top $py1
                    foreach via_box [$via getBoxes] {
                        set box_layer [$via_box getTechLayer]
                        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                            set cut_top [expr {max($cut_top, [$via_box yMax])}]
                        }
                    }
                    if {$new_top - $cut_top < $margin} {
                        error "trim_bar_pads: via $name would enclose its cuts by [ord::dbu_to_microns [expr {$new_top - $cut_top}]] um"
                    }
                    set new [odb::dbVia_create $block ${name}_trim]
                    foreach via_box [$via getBoxes] {
                        set box_layer [$via_box getTechLayer]
                        set y2 [$via_box yMax]
                        if {[$box_layer getName] eq $bottom} {
                            set y2 $new_top
                        }
                        odb::dbBox_create $new $box_layer [$via_box xMin] [$via_box yMin] [$via_box xMax] $y2
                    }
                    set trimmed_via($name) $new
                }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $trimmed_via($name) $x $y STRIPE
                incr trimmed
            }
        }
    }
    puts "Supply via pads on macro bars trimmed to an odd multiple of the $bottom width: $trimmed, left: $left"
    return $left
}
