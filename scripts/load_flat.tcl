# ============================================================================
# load_flat.tcl - levels linked flat with their parasitics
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

proc require_file {path} {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}

set top    [lindex [env_words MEASURE_TOP] 0]
set mode   [lindex [env_words MEASURE_MODE] 0]
set corner [lindex [env_words MEASURE_CORNER] 0]
set sdc    [lindex [env_words MEASURE_SDC] 0]

# Parasitics come in pairs of instance path and SPEF, "." for the level
# itself, and every copy of a block gets its own.
set parasitics [env_words MEASURE_SPEFS]
if {[llength $parasitics] % 2} {
    fail "MEASURE_SPEFS must hold pairs of path and file"
}
foreach path [concat [env_words MEASURE_LIBS] [env_words MEASURE_NETLISTS] $sdc] {
    require_file $path
}
foreach {path spef} $parasitics {
    require_file $spef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [env_words MEASURE_LIBS] {
    read_liberty $lib
}
foreach netlist [env_words MEASURE_NETLISTS] {
    read_verilog $netlist
}
link_design $top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC picks its mode from SIGNOFF_MODE, and takes port budgets from the
# built tree. Parasitics come after it, because a port load set later is
# timed without them.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach {path spef} $parasitics {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# A netlist read against parasitics of another run leaves many drivers bare,
# where a matching pair leaves only outputs that drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail "no count of unannotated drivers"
}
set listed {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend listed $name
    }
}
if {[llength $listed] != $bare} {
    fail "$bare unannotated drivers counted, [llength $listed] listed"
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "drivers with part of their parasitics: [lindex [regexp -inline {Found \d+ partially unannotated drivers} $annotation] 0]"
}
set loaded {}
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0], so the netlists and parasitics do not belong together"
}
set nets [llength [get_nets -hierarchical *]]
puts "$bare drivers without parasitics on $nets nets, none with a load"
puts "Loaded $top in mode $mode at the $corner corner"
