# ============================================================================
# synth.tcl - gatesyn script for every hardened level
# ============================================================================
# Paths and names come from the environment that tools.mk exports.

proc env_words {name} {
    if {![info exists ::env($name)]} {
        return {}
    }
    return [regexp -all -inline {\S+} $::env($name)]
}

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# Libraries, macros last
foreach lib [env_words SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [env_words SYNTH_DONT_USE]
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Sources: the packages and the top, and every other module from its own
# file in the source folder. Hardened blocks stay instances, timed by the
# views among the libraries.
set boxes {}
foreach module [env_words SYNTH_BLACKBOXES] {
    lappend boxes -blackbox $module
}
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$boxes {*}[env_words SYNTH_RTL]

# Register rules for equivalence and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $::env(SYNTH_STAGES)
write_hints $::env(SYNTH_HINTS)

# Results
report_results                > $reports/results.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_cell_usage -flat       > $reports/cells.rpt
report_checks -path_count 20  > $reports/paths.rpt
write_register_record -flat     $reports/registers.tsv
write_netlist -flat $out
