# ============================================================================
# flat_timing.tcl - flat setup and hold of one mode and corner
# ============================================================================

source scripts/load_flat.tcl

set figure [lindex [env_words MEASURE_FIGURE] 0]

# A clock gate whose test enable is held at 1 passes no clock edge in the
# timer, which would leave every gated register untimed in shift. The test
# enable is freed instead, so shift times the chains and, at tclk, the
# capture paths too.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops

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
if {$setup < 0 || $hold < 0} {
    puts [format "FAIL %s %s %s: setup %.1f ps, hold %.1f ps" $figure $mode $corner $setup $hold]
    exit 1
}
puts [format "PASS %s %s %s: setup %.1f ps, hold %.1f ps" $figure $mode $corner $setup $hold]
exit 0
