# ============================================================================
# eco.tcl - SLVT registers at the ends of routed setup misses
# ============================================================================
# Sourced by the routing stage on the routed, extracted partition. The
# flavours share one footprint and one set of pin shapes, so a swap needs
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
