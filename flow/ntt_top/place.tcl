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

# ----------------------------------------------------------------------------
# Link registers in the spine
# ----------------------------------------------------------------------------

# The specification registers both links in the spine (Floorplan, pins and
# channels): the link wires cross the west column in its channels with
# repeaters. A free placement left the port registers along the channels,
# up to 176 um west of the spine, where the gated tree reached them through
# long branches, about 48 ps after the spine's mean, and the input link's
# hold and port skew both failed. After the first placement, each port
# register west of the spine moves into a band at the spine's west edge on
# its own row; the order along the channel is kept, so the chains stitch
# as before. They stay fixed through the timing-driven placement, so that
# the repeaters and the logic around them follow, and are legalized with
# the rest.
set link_ports   {in_data* in_valid out_credit out_data* out_valid in_credit}
set link_band    {1.0 18.0}

# Registers that take a link input directly or through one gate, or drive a
# link output directly or through one inverter or buffer
proc link_port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![llength [lmap pattern $::link_ports {expr {[string match $pattern $port] ? 1 : [continue]}}]]} {
            continue
        }
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set frontier [list $net]
            for {set depth 0} {$depth < 2} {incr depth} {
                set next {}
                foreach n $frontier {
                    foreach iterm [$n getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        set inst [$iterm getInst]
                        if {[regexp {^SDF|^DFF} [[$inst getMaster] getName]]} {
                            dict set registers [$inst getName] $inst
                        } else {
                            foreach out [$inst getITerms] {
                                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                    lappend next [$out getNet]
                                }
                            }
                        }
                    }
                }
                set frontier $next
            }
        } else {
            for {set depth 0} {$depth < 2} {incr depth} {
                set driver {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq {}} {
                    break
                }
                set master [[$driver getMaster] getName]
                if {[regexp {^SDF|^DFF} $master]} {
                    dict set registers [$driver getName] $driver
                    break
                }
                if {![regexp {^(INV|BUF)} $master]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return [dict values $registers]
}

proc before_stitch {} {
    set block   [ord::get_db_block]
    set die     [$block getDieArea]
    set width   [ord::dbu_to_microns [$die dx]]
    set spine_x [expr {($width - $::env(SPINE_WIDTH)) / 2.0}]
    lassign $::link_band band_start band_width
    set moved 0
    set ::link_registers {}
    foreach inst [link_port_registers] {
        lappend ::link_registers $inst
        lassign [inst_center $inst] x y
        if {$x >= $spine_x} {
            continue
        }
        set new_x [expr {$spine_x + $band_start + $x / $spine_x * $band_width}]
        set new_x [expr {round($new_x / 0.054) * 0.054}]
        set new_y [expr {round(($y - 0.135) / 0.27) * 0.27}]
        $inst setLocation [ord::microns_to_dbu $new_x] [ord::microns_to_dbu $new_y]
        $inst setPlacementStatus LOCKED
        incr moved
    }
    puts "Link port registers: [llength $::link_registers], $moved moved into the spine's west band"
}

proc after_timing_placement {} {
    foreach inst $::link_registers {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
