# ============================================================================
# flat_timing.tcl - flat setup and hold of one mode and corner
# ============================================================================

source scripts/load_flat.tcl

set figure [lindex [env_words MEASURE_FIGURE] 0]

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

# Every check runs, and a finding fails unless it is listed here
set expected {}
# apb_paddr[1:0] and apb_pprot have no load (word addresses, ignored protection), so each is an endpoint without a check.
dict set expected ntt_top -unconstrained_endpoints {apb_paddr[0] apb_paddr[1] apb_pprot[0] apb_pprot[1] apb_pprot[2]}
# The asynchronous resets are bounded by set_max_delay from their ports instead of an input delay.
dict set expected ntt_top -no_input_delay {rst_n presetn}

set setup_faults {}
set setup_known {}
foreach check {-no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints
               -loops -generated_clocks -clock_gating} {
    with_output_to_variable found {set clean [check_setup -verbose $check]}
    if {$clean} {
        continue
    }
    set items {}
    foreach line [split $found "\n"] {
        if {[regexp {^\s+(\S.*)$} $line -> item]} {
            lappend items [string trim $item]
        }
    }
    if {![llength $items]} {
        lappend setup_faults "$check: [string trim $found]"
        continue
    }
    set allowed [expr {[dict exists $expected $top $check] ? [dict get $expected $top $check] : {}}]
    foreach item $items {
        if {$item in $allowed} {
            lappend setup_known "$check $item"
        } else {
            lappend setup_faults "$check $item"
        }
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no constrained path in mode $mode at the $corner corner"
    }
}

# Worst slack of each pair of launch and capture clocks
puts ""
puts [format "%-8s %-8s %12s %12s" Launch Capture "Setup (ps)" "Hold (ps)"]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        set row {}
        foreach delay {max min} {
            set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
            lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        if {$row ne {- -}} {
            puts [format "%-8s %-8s %12s %12s" [get_name $from] [get_name $to] {*}$row]
        }
    }
}

puts ""
puts [format "%-6s %-6s %12s %12s %12s %12s" Mode Corner "Setup (ps)" "TNS (ps)" "Hold (ps)" "THS (ps)"]
puts [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner $setup $setup_total $hold $hold_total]
puts ""
puts [format "FIGURE %s_setup_%s_%s_ps %.1f" $figure $mode $corner $setup]
puts [format "FIGURE %s_hold_%s_%s_ps %.1f" $figure $mode $corner $hold]
if {[llength $setup_known]} {
    puts "Expected constraint findings: [join $setup_known {, }]"
}
set failed 0
if {[llength $setup_faults]} {
    puts [format "FAIL %s %s %s: %d constraint findings, such as %s" $figure $mode $corner \
        [llength $setup_faults] [join [lrange $setup_faults 0 4] {, }]]
    set failed 1
}
if {$setup < 0 || $hold < 0} {
    puts [format "FAIL %s %s %s: setup %.1f ps, hold %.1f ps" $figure $mode $corner $setup $hold]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "PASS %s %s %s: setup %.1f ps, hold %.1f ps" $figure $mode $corner $setup $hold]
exit 0
