# ============================================================================
# scan.tcl - scan flop swap, gate test enables and chain stitching
# ============================================================================
# The router has no scan commands, so scan is built on the database. Flops are
# swapped after the floorplan and stitched by location after a first global
# placement.

set scan_swaps {
    {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} SDFHx
    {^DFFLQNx([1-3])_ASAP7_75t_(R|L|SL)$} SDFLx
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}

# Replace an instance by one of another master with the same pin names plus
# more. The old instance goes first, so that its name stays with the new one.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    return $new
}

proc scan_swap_flops {enable_port} {
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set count 0
    set left {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        set swapped 0
        foreach {pattern stem} $::scan_swaps {
            if {[regexp $pattern $name -> drive flavor]} {
                set new [replace_master $inst [$db findMaster ${stem}${drive}_ASAP7_75t_$flavor]]
                [$new findITerm SE] connect $enable
                incr count
                set swapped 1
                break
            }
        }
        if {!$swapped && [regexp {^(DFF|DHL|DLL)} $name]} {
            lappend left "[$inst getName] ($name)"
        }
    }
    puts "Scan: $count flops swapped to scan flops"
    if {[llength $left]} {
        fail "flops without a scan twin: [lrange $left 0 20]"
    }
}

# Every clock gate opens with the scan enable, also those that synthesis
# inferred with the test enable tied low.
proc connect_gate_test_enables {enable_port} {
    set enable [port_net $enable_port]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $enable} {
            set old [$pin getNet]
            if {$old ne "NULL"} {
                $pin disconnect
                remove_idle_tie $old
            }
            $pin connect $enable
            incr count
        }
    }
    puts "Scan: $count clock gate test enables joined to $enable_port"
}

# A tie cell whose net has no load left is removed with its net.
proc remove_idle_tie {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chains take equal shares of the flops in horizontal bands, south to north.
# Each band is walked in an even number of strips, alternating direction, so
# that a chain starts and ends at the west side near its ports.
proc order_chains {flops chains strip_height} {
    set placed [lmap inst $flops {list $inst {*}[inst_center $inst]}]
    set placed [lsort -real -index 2 $placed]
    set count [llength $placed]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lrange $placed $first $last]
        set bottom [lindex $band 0 2]
        set height [expr {[lindex $band end 2] - $bottom}]
        set strips [expr {max(2, 2 * round($height / (2.0 * $strip_height)))}]
        set step [expr {$height / $strips + 1e-6}]
        set walk {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set members {}
            foreach entry $band {
                set index [expr {min($strips - 1, int(([lindex $entry 2] - $bottom) / $step))}]
                if {$index == $strip} {
                    lappend members $entry
                }
            }
            set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -real $direction -index 1 $members] {
                lappend walk [lindex $entry 0]
            }
        }
        lappend ordered $walk
    }
    return $ordered
}

# Stitch chain k from scan_in[k] through its flops and a lockup latch on the
# block clock to scan_out[k]. The latch holds the last bit for half a cycle,
# because the next partition's chain is clocked from another gate.
proc scan_stitch {chains in_port out_port clock_port latch_master strip_height} {
    set block [ord::get_db_block]
    set latch_cell [[ord::get_db] findMaster $latch_master]
    set clock [port_net $clock_port]
    set lengths {}
    set chain 0
    foreach walk [order_chains [scan_flops] $chains $strip_height] {
        set previous [port_net "$in_port\[$chain\]"]
        foreach flop $walk {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                fail "[$flop getName] is stitched already"
            }
            $si connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
                $qn connect $previous
            }
        }

        set latch [odb::dbInst_create $block $latch_cell "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $clock
        lassign [[lindex $walk end] getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED

        set out_bterm [$block findBTerm "$out_port\[$chain\]"]
        set old [$out_bterm getNet]
        $out_bterm disconnect
        remove_idle_tie $old
        set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
        $out_bterm connect $out_net
        [$latch findITerm Q] connect $out_net

        lappend lengths [llength $walk]
        incr chain
    }
    puts "Scan: $chains chains of $lengths flops, each ending on a lockup latch"
    return $lengths
}
