# ============================================================================
# route_eco.tcl - sign-off mode repair rounds on the routed top
# ============================================================================
# The flow's own mode leaves test_mode and scan_en free, where sign-off's
# modes hold them. Each round loads one mode and one corner, as sign-off
# times them, in a session of its own. The hold rounds come first, so that
# the last round repairs setup with their buffers in place.
#   shift       hold at the fast corner. Every clock is tclk, so paths from
#               the register file to the sequencer, which the other modes
#               time as crossings, get a hold check.
#   func_fast   hold at the fast corner on the link inputs.
#   func        setup at the slow corner. The link outputs and the ends of
#               the scan chains at the north edge miss only in this mode.
#   port_clocks the link and scan port registers that clock more than 20 ps
#               after the mean at SS move one level up their clock tree.
#   shift_slow  hold at the slow corner in shift. The APB registers' tree
#               starts behind a chain of delay cells, which at the slow
#               corner puts them up to 270 ps after the registers whose mean
#               arrival the tester's budget counts from, so APB inputs can
#               miss hold there. It comes last, so that the rounds before it
#               stay as they were, and touches only paths that miss.
#
# Sign-off gives a port path no common-path credit between the budget's
# reference register and the register at the port, and read the link
# outputs' setup up to 20 ps worse and the link inputs' hold up to 15 ps
# worse than these sessions. The setup round keeps 15 ps of margin, and the
# hold rounds put a delay cell at the pin of each link input register with
# less than 20 ps of hold. A hold margin on every path added thousands of
# buffers in shift, and a tighter input budget let the repair drive the
# link wires from delay cells.

source flow/lib/common.tcl

set round $::env(ECO_ROUND)
lassign [dict get {func {func slow} func_fast {func fast} shift {shift fast} shift_slow {shift slow} port_clocks {func slow}} $round] mode corner
set ::env(SIGNOFF_MODE) $mode
load_stage 5_route [list $corner]
run_hook setup
read_spef $build/5_route.spef

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set trunk_layers M6-M7
set layer_adjustment 0.15
source $block_dir/route.tcl
report_worst_slack -max
report_worst_slack -min

# The hold rounds leave the link inputs to the delay cells below, because
# the repair put its delay cells at the ports, where they drive the whole
# link wire and cost up to 300 ps at the slow corner. The repair sees the
# inputs 200 ps late, and the budget's own early arrival comes back after.
set link_inputs  [get_ports {in_data* in_valid out_credit}]
set link_outside [at_mean_arrival [expr {$mode eq "shift" ? "tclk" : "clk"}]]
if {$corner eq "fast"} {
    set_input_delay {*}$link_outside -min 200 $link_inputs
}
set setup_margin [expr {$round eq "func" ? 15 : 0}]
set hold_margin  5
if {$round ni {shift_slow port_clocks}} {
    run_hook eco
}

# The link's port registers must clock within 35.7 ps of the mean arrival of
# the clk registers. A few of them hang on late leaves of the free tree (up
# to 53 ps after the mean at SS in one build), whose branches serve many
# other registers. This round moves each link port register that clocks
# more than 20 ps after the mean at SS onto the net ahead of its leaf
# buffer, which takes that buffer's delay (30 to 45 ps at SS) off its clock;
# the rounds after it repair the paths that this moves.
if {$round eq "port_clocks"} {
    set found   [::clock_arrival::sinks clk]
    set arrival [dict get $found [lindex [dict keys $found] 0]]
    set mean    [::clock_arrival::mean $arrival]
    set latency [dict create]
    dict for {pin time} $arrival {
        dict set latency [get_full_name $pin] $time
    }
    set registers {}
    foreach path [find_timing_paths -from [get_ports {in_data* in_valid out_credit scan_in*}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [get_ports {out_data* out_valid in_credit scan_out*}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    set moved 0
    foreach name [lsort -unique $registers] {
        set clock_pin "$name/CLK"
        if {![dict exists $latency $clock_pin] || [dict get $latency $clock_pin] - $mean <= 20} {
            continue
        }
        set iterm [[$block findInst $name] findITerm CLK]
        set leaf_net [$iterm getNet]
        set leaf_buffer {}
        foreach other [$leaf_net getITerms] {
            if {[$other isOutputSignal]} {
                set leaf_buffer [$other getInst]
            }
        }
        if {$leaf_buffer eq {} || [$leaf_buffer findITerm A] eq "NULL"} {
            continue
        }
        set parent_net [[$leaf_buffer findITerm A] getNet]
        set parent_driver {}
        foreach other [$parent_net getITerms] {
            if {[$other isOutputSignal]} {
                set parent_driver [$other getInst]
            }
        }
        lassign [[$iterm getInst] getLocation] rx ry
        lassign [$parent_driver getLocation] px py
        set distance [ord::dbu_to_microns [expr {abs($rx - $px) + abs($ry - $py)}]]
        puts [format "Port register %s: %.1f ps after the mean, moved from %s to %s, %.0f um from its driver" \
            $name [expr {[dict get $latency $clock_pin] - $mean}] [$leaf_net getName] [$parent_net getName] $distance]
        $iterm disconnect
        $iterm connect $parent_net
        # A register far from that net's driver gets a buffer of its own
        # beside it, so that the long wire doesn't break the clock slew limit.
        if {$distance > 60} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $clock_pin] -buffer_name port_clock
        }
        incr moved
    }
    detailed_placement
    global_route -end_incremental
    puts "Port registers moved up their clock tree: $moved"
}

# At the slow corner in shift, sign-off counted the tester's APB budget from
# a register clocked 30 ps earlier than the one that this session chooses
# (400.7 against 430.8 ps in one build), and read APB inputs up to 21 ps
# short of hold. A general hold repair here put its delay cells at the APB
# registers' inputs, on the paths from the clk domain too, whose 714 ps
# bound they then broke. This round instead puts delay cells only on the
# APB input wires, behind each port's input buffer, until every APB input
# has 10 ps of hold against an arrival 40 ps earlier than the budget's.
if {$round eq "shift_slow"} {
    set_input_delay {*}$apb_outside -min -40 $apb_inputs
    global_route -start_incremental
    set added 0
    foreach port [get_ports $apb_inputs] {
        for {set step 0} {$step < 3} {incr step} {
            set path [find_timing_paths -from $port -path_delay min -group_path_count 1]
            if {$path eq {} || [get_property $path slack] >= 10} {
                break
            }
            # The port's wire ends on its input buffer; the delay cell goes
            # between that buffer and everything that it drives.
            set buffer_out [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]] -filter "direction == output"]
            set loads [get_pins -of_objects [get_nets -of_objects $buffer_out] -filter "direction == input"]
            set cell [expr {[get_property $path slack] < -15 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
            insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name apb_hold
            incr added
        }
    }
    detailed_placement
    global_route -end_incremental
    puts "APB input delay cells: $added"
    set_input_delay {*}$apb_outside -min 0 $apb_inputs
    report_worst_slack -min
}

if {$corner eq "fast"} {
    set_input_delay {*}$link_outside -min 0 $link_inputs
    set short [find_timing_paths -from $link_inputs -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max 20]
    global_route -start_incremental
    foreach path $short {
        set cell [expr {[get_property $path slack] < 5 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
        insert_buffer -buffer_cell $cell -load_pins [get_property $path endpoint] -buffer_name link_hold
    }
    detailed_placement
    global_route -end_incremental
    puts "Link input hold cells: [llength $short]"
    report_worst_slack -min
}
detailed_route -output_drc $build/reports/5_route.drc.rpt -verbose 1
save_stage 5_route 1

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_stage 5_eco_$round [dict create \
    overflow 0 \
    drc      [count_lines $build/reports/5_route.drc.rpt {^violation type}]]
