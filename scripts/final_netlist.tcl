# ============================================================================
# final_netlist.tcl - structural netlist of a layout database
# ============================================================================

foreach name {MEASURE_LAYOUT MEASURE_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {![file exists $::env(MEASURE_LAYOUT)]} {
    puts "Error: $::env(MEASURE_LAYOUT) does not exist"
    exit 1
}

read_db $::env(MEASURE_LAYOUT)
write_verilog $::env(MEASURE_NETLIST)
