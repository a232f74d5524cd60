# ============================================================================
# shift_clocks.tcl - tclk edges at every register in shift
# ============================================================================

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc env_words {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [regexp -all -inline {\S+} $::env($name)]
}

set top    [lindex [env_words MEASURE_TOP] 0]
set sdc    [lindex [env_words MEASURE_SDC] 0]
set blocks [env_words MEASURE_BLOCKS]
set figure [lindex [env_words MEASURE_FIGURE] 0]

foreach path [concat [env_words MEASURE_LIBS] [env_words MEASURE_NETLISTS] $sdc] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach lib [env_words MEASURE_LIBS] {
    read_liberty $lib
}
foreach netlist [env_words MEASURE_NETLISTS] {
    read_verilog $netlist
}
link_design $top

set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet tclk]] != 1} {
    fail "mode shift creates no clock tclk"
}

# Arrivals exist only once the timing graph is built
report_checks > /dev/null

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Register clock pins, clock gates aside, and the clock pins of the hardened
# blocks, whose registers the timer sees only through their views
set block_masters [lmap block $blocks {lindex [split $block /] 0}]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && $master ni $block_masters} {
        dict set clock_pins [get_full_name $pin] register
    }
}
set registers [dict size $clock_pins]
set block_pins 0
foreach block $blocks {
    if {$block eq "none"} {
        continue
    }
    lassign [split $block /] master port
    set copies [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
    if {![llength $copies]} {
        fail "no instance of $master"
    }
    foreach copy $copies {
        set pin [get_pins -quiet [get_full_name $copy]/$port]
        if {$pin eq ""} {
            fail "[get_full_name $copy] has no pin $port"
        }
        dict set clock_pins [get_full_name $pin] block
        incr block_pins
    }
}
if {!$registers} {
    fail "no register found in $top"
}

# A pin is reached when tclk arrives at it with both edges. A clock gate
# whose enable or test enable is held at 1 passes only the falling edge.
set reached 0
set missed {}
dict for {name kind} $clock_pins {
    set pin [get_pins $name]
    set clocks [lmap reaching [get_property $pin clocks] {get_name $reaching}]
    set edges 0
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e9} {
            incr edges
        }
    }
    if {"tclk" in $clocks && $edges == 4} {
        incr reached
    } else {
        lappend missed "$name ($kind)"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set total [dict size $clock_pins]
puts [format "%-28s %8d" "Register clock pins" $registers]
puts [format "%-28s %8d" "Block clock pins" $block_pins]
puts [format "%-28s %8d" "Reached by both tclk edges" $reached]
puts [format "%-28s %8d" "Not reached" [llength $missed]]
foreach name [lrange [lsort -command {apply {{a b} {
    expr {[string match {*(block)} $b] - [string match {*(block)} $a]}
}}} $missed] 0 9] {
    puts "  $name"
}
puts [format "FIGURE %s_unreached %d" $figure [llength $missed]]
if {[llength $missed]} {
    puts "FAIL $figure: [llength $missed] of $total clock pins get no rising and falling edge of tclk in mode shift"
    exit 1
}
puts "PASS $figure: all $total clock pins get both edges of tclk in mode shift"
exit 0
