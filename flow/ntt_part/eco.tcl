# ============================================================================
# eco.tcl - partition changes on the routed database
# ============================================================================
# Sourced by the routing stage on the routed, extracted partition.

# ----------------------------------------------------------------------------
# Buffers on the scan outputs
# ----------------------------------------------------------------------------

# Each chain leaves on its lockup latch, which sign-off does not take as a
# port buffer. A buffer goes next to each such port, and only its two nets
# are routed again.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set latched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
            lappend latched $bterm
        }
    }
}

if {[llength $latched]} {
    global_route -start_incremental
    set index 0
    foreach bterm $latched {
        set net [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set buffer [odb::dbInst_create $block $buffer_master "eco_scan_out_buffer_$index"]
        $buffer setLocation [expr {[$box xMax] + 500}] [$box yMin]
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block "eco_scan_out_$index"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set latch [[lindex [lsearch -all -inline -not [$net getITerms] [$buffer findITerm A]] 0] getInst]
        set latch_master [[$latch getMaster] getName]
        if {[regsub {_ASAP7_75t_[RL]$} $latch_master {_ASAP7_75t_SL} faster]
            && [[ord::get_db] findMaster $faster] ne "NULL"} {
            $latch swapMaster [[ord::get_db] findMaster $faster]
        }
        puts "ECO: [$bterm getName] buffered"
        incr index
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_route.drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $build/5_route.spef
    read_spef $build/5_route.spef
}

# ----------------------------------------------------------------------------
# SLVT registers at the ends of the nearest paths
# ----------------------------------------------------------------------------

# The flavours share one footprint and one set of pin shapes, so a swap needs
# neither placement nor routing. Only the capturing register is swapped,
# which leaves the hold buffers in front of it as they are.

# Setup slack to keep over the flow's extraction, in ps
set eco_margin 5.0

set swapped {}
foreach path [find_timing_paths -path_delay max -slack_max $eco_margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF} $master] || ![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} faster]} {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    lappend swapped "[$inst getName] $master"
}

puts "ECO: [llength $swapped] registers moved to SLVT"
foreach entry $swapped {
    puts "ECO: $entry"
}
