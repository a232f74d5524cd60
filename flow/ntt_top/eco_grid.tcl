# ============================================================================
# eco_grid.tcl - run M9 straps on to the last M8 copy
# ============================================================================

source flow/lib/common.tcl

set stage [env_value ECO_STAGE 6_final]
read_technology
read_db $build/$stage.odb

set block [ord::get_db_block]
set shift [ord::microns_to_dbu [env_value STRAP_SHIFT 3.2]]

proc covers {rects box} {
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            return 1
        }
    }
    return 0
}

# The database's M9 straps stop one shift short of their net's northmost
# M8 strap. Each is extended, and the via of its northmost crossing is
# copied onto the new one.
set added 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set m8 {}
        set m9 {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getTopLayer] getName] eq "M9"} {
                    lappend vias $box
                }
                continue
            }
            switch -- [[$box getTechLayer] getName] {
                M8 { lappend m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                M9 { lappend m9 $box }
            }
        }
        set m9_rects {}
        foreach box $m9 {
            set extension [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $shift}]]
            odb::dbSBox_create $swire [$box getTechLayer] {*}$extension STRIPE
            lappend m9_rects [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $shift}]]
        }
        foreach box $vias {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set moved [odb::Rect [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
            if {![covers $m8 $moved] || ![covers $m9_rects $moved]} {
                continue
            }
            # Skip crossings that already hold a via.
            lassign [$box getViaXY] x y
            set taken 0
            foreach other $vias {
                lassign [$other getViaXY] ox oy
                if {$ox == $x && $oy == $y + $shift} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                odb::dbSBox_create $swire $via $x [expr {$y + $shift}] STRIPE
                incr added
            }
        }
    }
}
puts "Grid ECO: $added vias added"

write_db $build/$stage.odb
write_def $build/$stage.def
