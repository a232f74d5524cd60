# ============================================================================
# common.tcl - session setup shared by every layout stage
# ============================================================================

proc env_words {name} {
    if {![info exists ::env($name)]} {
        return {}
    }
    return [regexp -all -inline {\S+} $::env($name)]
}

proc env_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Hooks hold commands that belong to one tool, outside the flow's scripts.
proc run_hook {name} {
    set path [file join [env_value FLOW_HOOKS .] $name.tcl]
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

proc fail {message} {
    puts "Error: $message"
    exit 1
}

set build     $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
set top       $::env(TOP)
file mkdir $build/reports $build/logs

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_technology {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat [env_words CELL_LEFS] [env_words MACRO_LEFS]] {
        read_lef $lef
    }
}

# Corners are slow, typ and fast; one session may load several.
proc read_corners {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [env_words [string toupper $corner]_LIBS] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::env(KIT_DIR)/setRC.tcl
}

# Stages from the clock tree on are timed with propagated clocks, and the
# constraints then take port budgets from the mean arrival at the registers.
proc load_stage {stage {corners slow}} {
    read_corners $corners
    read_db $::build/$stage.odb
    set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
    read_constraints
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {stage {def 0}} {
    write_db $::build/$stage.odb
    if {$def} {
        write_def $::build/$stage.def
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Standard cells without taps, fill and decap
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc placement_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set slvt 0
    set flops 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {^TAPCELL} $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} $name]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL $name]} {
                incr slvt
            }
            if {[regexp {^(DFF|SDF)} $name]} {
                incr flops
            }
        }
    }
    return [dict create \
        cells          $cells \
        flops          $flops \
        cell_area_um2  [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        core_area_um2  [format %.1f $core_area] \
        utilization    [format %.4f [expr {($cell_area + $macro_area + $tap_area) / $core_area}]] \
        slvt_share     [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]]]
}

proc timing_figures {} {
    return [dict create \
        setup_wns_ps [format %.1f [worst_slack -max]] \
        setup_tns_ps [format %.1f [total_negative_slack -max]] \
        hold_wns_ps  [format %.1f [worst_slack -min]]]
}

# One JSON file of figures for each stage, read by the runs table.
proc write_figures {stage figures} {
    set lines {}
    dict for {key value} $figures {
        if {[string is double -strict $value]} {
            lappend lines "  \"$key\": $value"
        } else {
            lappend lines "  \"$key\": \"$value\""
        }
    }
    set stream [open $::build/reports/$stage.json w]
    puts $stream "\{\n[join $lines ",\n"]\n\}"
    close $stream
}

proc count_lines {path pattern} {
    if {![file exists $path]} {
        return 0
    }
    set stream [open $path]
    set count [llength [regexp -all -inline -line $pattern [read $stream]]]
    close $stream
    return $count
}

proc report_stage {stage {extra {}}} {
    set reports $::build/reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
    report_design_area > $reports/$stage.area.rpt
    report_cell_usage > $reports/$stage.cells.rpt
    set figures [dict merge [placement_figures] [timing_figures] $extra]
    write_figures $stage $figures
    puts "Figures of $stage: $figures"
}
