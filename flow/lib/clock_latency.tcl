# ============================================================================
# clock_latency.tcl - clock insertion delay and skew, flat
# ============================================================================
# Hardened blocks count with their pin arrival plus the internal latency
# range that this script wrote for them at their own level.

source flow/lib/common.tcl

set stage  [env_value LATENCY_STAGE 5_route]
set corner [env_value LATENCY_CORNER slow]
set clock  [env_value LATENCY_CLOCK clk]
set output [env_value LATENCY_OUT $build/reports/$stage.latency.json]

load_stage $stage $corner
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

# Source latency is left out, so the figures count from the clock port.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Register and macro clock pins
# ----------------------------------------------------------------------------

set groups [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set names {}
    foreach item [get_property $pin clocks] {
        lappend names [get_name $item]
    }
    if {$clock ni $names} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    set inst [[ord::get_db_block] findInst [get_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        continue
    }
    dict lappend groups own $arrival
}

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

set block_latency [env_words LATENCY_BLOCKS]
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [llength $block_latency] == 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    set stream [open [lindex $block_latency 0]]
    set text [read $stream]
    close $stream
    regexp {"min_ps": ([-0-9.]+)} $text -> inner_min
    regexp {"max_ps": ([-0-9.]+)} $text -> inner_max
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups blocks [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]
    lappend blocks [format {"%s": {"pin_ps": %.1f, "min_ps": %.1f, "max_ps": %.1f}} \
        [$inst getName] $arrival [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set lines {}
set all {}
dict for {group values} $groups {
    set values [lsort -real $values]
    set all [concat $all $values]
    lappend lines [format {  "%s": {"count": %d, "min_ps": %.1f, "max_ps": %.1f, "mean_ps": %.1f}} \
        $group [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set all [lsort -real $all]
lappend lines [format {  "min_ps": %.1f,%s  "max_ps": %.1f,%s  "skew_ps": %.1f} \
    [lindex $all 0] "\n" [lindex $all end] "\n" [expr {[lindex $all end] - [lindex $all 0]}]]
if {[llength $blocks]} {
    lappend lines "  \"pins\": \{[join $blocks {, }]\}"
}
set stream [open $output w]
puts $stream "\{\n  \"stage\": \"$stage\", \"corner\": \"$corner\", \"clock\": \"$clock\",\n[join $lines ",\n"]\n\}"
close $stream
puts "Clock latency of $clock at $stage ($corner): [lindex $all 0] to [lindex $all end] ps"
