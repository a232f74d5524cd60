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

# Flops of the masters matched by keep stay off the chains (reset
# synchronizers, which need an asynchronous clear).
proc scan_swap_flops {enable_port {keep {}}} {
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
            set kept 0
            foreach pattern $keep {
                if {[string match $pattern $name]} {
                    set kept 1
                }
            }
            if {!$kept} {
                lappend left "[$inst getName] ($name)"
            }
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

# Net at the output pin of an instance, made if the pin is open
proc pin_net {inst_name pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${inst_name}_$pin_name"]
        $iterm connect $net
    }
    return $net
}

# Chains take equal shares of the flops in sectors of a fan around the
# apex, where the chain ports are. Each chain walks out along one half of
# its sector and back along the other, so that its first and last flops lie
# near the ports and the long hops fall between flops.
proc order_chains_fan {flops chains apex_x apex_y} {
    set pi [expr {acos(-1)}]
    set placed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set angle [expr {atan2($y - $apex_y, $x - $apex_x)}]
        set radius [expr {hypot($x - $apex_x, $y - $apex_y)}]
        lappend placed [list $inst $angle $radius]
    }
    set placed [lsort -real -index 1 $placed]
    set count [llength $placed]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set sector [lrange $placed [expr {$chain * $count / $chains}] \
            [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $sector] / 2}]
        set outward [lsort -real -increasing -index 2 [lrange $sector 0 [expr {$half - 1}]]]
        set inward [lsort -real -decreasing -index 2 [lrange $sector $half end]]
        lappend ordered [lmap entry [concat $outward $inward] {lindex $entry 0}]
    }
    return $ordered
}

# Centre of the pins of the given ports, in microns
proc ports_centre {names} {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
        set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# Stitch chain k from the net starts[k] through its flops to the port
# ends[k]. With a latch master, each chain ends on a lockup latch on the
# block clock, which holds the last bit for half a cycle because the chain
# goes on behind another clock gate.
# The order is bands (strip height in um) or fan (ports at the apex).
proc scan_stitch {starts ends clock_port latch_master order} {
    set block [ord::get_db_block]
    set clock [port_net $clock_port]
    if {[lindex $order 0] eq "fan"} {
        set walks [order_chains_fan [scan_flops] [llength $starts] {*}[ports_centre $ends]]
    } else {
        set walks [order_chains [scan_flops] [llength $starts] [lindex $order 1]]
    }
    set lengths {}
    set chain 0
    foreach walk $walks {
        set previous [lindex $starts $chain]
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

        if {$latch_master ne ""} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_master] "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $clock
            lassign [[lindex $walk end] getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous [odb::dbNet_create $block "scan_chain${chain}_out"]
            [$latch findITerm Q] connect $previous
        }

        set out_bterm [$block findBTerm [lindex $ends $chain]]
        set old [$out_bterm getNet]
        $out_bterm disconnect
        remove_idle_tie $old
        $out_bterm connect $previous

        lappend lengths [llength $walk]
        incr chain
    }
    puts "Scan: [llength $starts] chains of $lengths flops"
    return $lengths
}
