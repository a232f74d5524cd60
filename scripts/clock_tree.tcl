# ============================================================================
# clock_tree.tcl - flat clock insertion delay and skew
# ============================================================================

source scripts/load_flat.tcl

set clock         [lindex [env_words MEASURE_CLOCK] 0]
set max_insertion [lindex [env_words MEASURE_MAX_INSERTION_PS] 0]
set max_skew      [lindex [env_words MEASURE_MAX_SKEW_PS] 0]
set figure        [lindex [env_words MEASURE_FIGURE] 0]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins and every clock pin of the macros. Clock gates are part
# of the tree, not sinks.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set clock_pins [get_full_name $pin] $pin
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    set master [get_property $macro ref_name]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property [get_lib_pins $master/[get_property $pin lib_pin_name]] is_clock]} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}

# Pins by the clocks that reach them
set sinks {}
set other_clocks {}
set no_clock {}
dict for {name pin} $clock_pins {
    set names [lsort [lmap reaching [get_property $pin clocks] {get_name $reaching}]]
    if {$clock in $names} {
        dict set sinks $name $pin
    } elseif {[llength $names]} {
        dict incr other_clocks [join $names +]
    } else {
        lappend no_clock $name
    }
}
if {[llength $no_clock]} {
    puts [format "FAIL %s: %d register or macro clock pins are reached by no clock, for example %s" \
        $figure [llength $no_clock] [lindex $no_clock 0]]
    exit 1
}
if {![dict size $sinks]} {
    fail "no register or macro is clocked by $clock"
}

# ----------------------------------------------------------------------------
# Arrivals of the rising edge
# ----------------------------------------------------------------------------

# Late arrivals carry the late derate; the early ones are kept only to show
# the spread that OCV would add without credit for the common path.
set late {}
set early {}
set unclocked {}
dict for {name pin} $sinks {
    set latest [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {![string is double -strict $latest] || abs($latest) > 1e6} {
        lappend unclocked $name
        continue
    }
    dict set late $name $latest
    dict set early $name $earliest
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks have no arrival of $clock, for example [lindex $unclocked 0]"
}

set ranked [lsort -real -stride 2 -index 1 $late]
lassign [lrange $ranked 0 1] first_name first_arrival
lassign [lrange $ranked end-1 end] last_name last_arrival
set ranked_early [lsort -real -stride 2 -index 1 $early]
set first_early [lindex $ranked_early 1]

set insertion $last_arrival
set skew [expr {$last_arrival - $first_arrival}]
set ocv_spread [expr {$last_arrival - $first_early}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Sinks grouped by the block copy that holds them
set groups {}
dict for {name arrival} $late {
    set parts [split $name /]
    set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : $top}]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $arrival $arrival]
    }
    lassign [dict get $groups $group] count low high
    dict set groups $group [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}

puts ""
puts [format "%-12s %8s %10s %10s" Group Sinks "Min (ps)" "Max (ps)"]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count low high
    puts [format "%-12s %8d %10.1f %10.1f" $group $count $low $high]
}
dict for {names count} $other_clocks {
    puts [format "Other clock  %8d sinks on %s, not measured" $count $names]
}
puts ""
puts [format "Latest sink    %7.1f ps  %s" $last_arrival $last_name]
puts [format "Earliest sink  %7.1f ps  %s" $first_arrival $first_name]
puts [format "Spread with OCV and no common-path credit: %.1f ps" $ocv_spread]
puts ""

puts [format "FIGURE %s_insertion_%s_ps %.1f" $figure $corner $insertion]
puts [format "FIGURE %s_skew_%s_ps %.1f" $figure $corner $skew]
set failed 0
if {$insertion > $max_insertion} {
    puts [format "FAIL %s: insertion %.1f ps at the %s corner, at most %s ps" $figure $insertion $corner $max_insertion]
    set failed 1
}
if {$skew > $max_skew} {
    puts [format "FAIL %s: skew %.1f ps at the %s corner, at most %s ps" $figure $skew $corner $max_skew]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "PASS %s: insertion %.1f ps (at most %s) and skew %.1f ps (at most %s) over %d sinks at the %s corner" \
    $figure $insertion $max_insertion $skew $max_skew [dict size $late] $corner]
exit 0
