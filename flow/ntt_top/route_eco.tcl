# ============================================================================
# route_eco.tcl - sign-off mode repair rounds on the routed top
# ============================================================================
# The flow's own mode leaves test_mode and scan_en free, where sign-off's
# modes hold them. Each round loads one mode and one corner, as sign-off
# times them, in a session of its own. The moves come first, then the hold
# rounds, so that the setup round repairs with their buffers in place.
#   spine_moves placement only: port registers far west of the spine move
#               into it, and large clock buffers off the spine's edge
#               strips, where the rails are fed from one side.
#   shift       hold at the fast corner. Every clock is tclk, so paths from
#               the register file to the sequencer, which the other modes
#               time as crossings, get a hold check.
#   func_fast   hold at the fast corner on the link inputs.
#   func        setup at the slow corner. The link outputs and the ends of
#               the scan chains at the north edge miss only in this mode.
#   port_clocks the link and scan port registers that clock more than 20 ps
#               after the mean at SS move one level up their clock tree,
#               latest first and at most 100 um of wire onto each parent
#               net; a leaf buffer left without loads is removed.
#   shift_slow  hold at the slow corner in shift. The APB registers' tree
#               starts behind a chain of delay cells, which at the slow
#               corner puts them up to 270 ps after the registers whose mean
#               arrival the tester's budget counts from, so APB inputs can
#               miss hold there. It comes last, so that the rounds before it
#               stay as they were, and touches only paths that miss.
#   link_trim   hold at the fast corner on the link inputs: where the
#               general hold repair left a link input path far more hold
#               than it needs, one of its hold cells goes, since each costs
#               the path about 30 ps of setup at the slow corner.
#   shift_steps hold at the fast corner in shift on the scan steps from the
#               register file into the spine, which cross from the APB tree
#               to the spine's tree. It comes last for the same reason as
#               shift_slow.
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
lassign [dict get {func {func slow} func_fast {func fast} shift {shift fast} shift_slow {shift slow} shift_steps {shift fast} port_clocks {func slow} spine_moves {func slow} link_trim {func fast}} $round] mode corner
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
if {$corner eq "fast" && $round ne "link_trim"} {
    set_input_delay {*}$link_outside -min 200 $link_inputs
}
set setup_margin [expr {$round eq "func" ? 15 : 0}]
set hold_margin  5
if {$round ni {shift_slow shift_steps port_clocks spine_moves link_trim}} {
    run_hook eco
}

# Port registers more than 10 um west of the spine move into the spine's
# west band, as placement does with the registers that it finds by
# connectivity, and the port clock round then sees to their clocks.
# Placement left the input link's credit register 160 um west of the spine
# (it drives its port through an inverter and the port buffer, one gate
# more than placement looks through), where it clocked 48 ps after the mean.
# The spine's rows run about 8 um beyond its outer VDD stacks on each side,
# so a large clock buffer there is fed along the rails from one side. Clock buffers of drive 12 and up in those strips
# move beside the nearest VDD strap inside the spine.

proc cell_center {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$round eq "spine_moves"} {
    set block   [ord::get_db_block]
    set die     [$block getDieArea]
    set spine_x [expr {([ord::dbu_to_microns [$die dx]] - $::env(SPINE_WIDTH)) / 2.0}]
    set spine_end [expr {$spine_x + $::env(SPINE_WIDTH)}]

    set registers {}
    foreach path [find_timing_paths -from [get_ports {in_data* in_valid out_credit}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [get_ports {out_data* out_valid in_credit}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }

    global_route -start_incremental
    set moved 0
    foreach name [lsort -unique $registers] {
        set inst [$block findInst $name]
        lassign [cell_center $inst] x y
        if {$x >= $spine_x - 10} {
            continue
        }
        set new_x [expr {round(($spine_x + 1.0 + $x / $spine_x * 18.0) / 0.054) * 0.054}]
        set new_y [expr {round(($y - 0.135) / 0.27) * 0.27}]
        $inst setLocation [ord::microns_to_dbu $new_x] [ord::microns_to_dbu $new_y]
        puts [format "Port register %s: moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name $x $y $new_x $new_y]
        incr moved
    }

    # VDD straps inside the spine bound the strips
    set vdd_x {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {$center > $spine_x && $center < $spine_end} {
                    lappend vdd_x $center
                }
            }
        }
    }
    set vdd_x [lsort -real -unique $vdd_x]
    set west_strap [lindex $vdd_x 0]
    set east_strap [lindex $vdd_x end]
    set shifted 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx(\d+)} $master -> drive] || $drive < 12} {
            continue
        }
        set out [$inst findITerm Y]
        if {[$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
            continue
        }
        lassign [cell_center $inst] x y
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {$x > $spine_x && $x < $west_strap} {
            set new_x [expr {$west_strap + 0.5}]
        } elseif {$x > $east_strap && $x < $spine_end} {
            set new_x [expr {$east_strap - 0.5 - $width}]
        } else {
            continue
        }
        lassign [$inst getLocation] lx ly
        $inst setLocation [ord::microns_to_dbu [expr {round($new_x / 0.054) * 0.054}]] $ly
        puts [format "Clock buffer %s (%s): moved from x %.1f to %.1f um" [$inst getName] $master $x $new_x]
        incr shifted
    }
    detailed_placement
    global_route -end_incremental
    puts "Port registers moved into the spine: $moved; clock buffers moved off the edge strips: $shifted"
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
    # Latest first, because the wire that the moves may add to one parent
    # net is bounded below
    set late {}
    foreach name [lsort -unique $registers] {
        set clock_pin "$name/CLK"
        if {[dict exists $latency $clock_pin] && [dict get $latency $clock_pin] - $mean > 20} {
            lappend late [list $name [expr {[dict get $latency $clock_pin] - $mean}]]
        }
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    set moved 0
    set added_wire [dict create]
    foreach entry [lsort -real -decreasing -index 1 $late] {
        set name [lindex $entry 0]
        set clock_pin "$name/CLK"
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
        # Every move adds its wire to the parent net and slows all of that
        # net's loads, so one parent net takes at most 100 um of moved wire.
        set parent_name [$parent_net getName]
        set parent_wire [expr {[dict exists $added_wire $parent_name] ? [dict get $added_wire $parent_name] : 0}]
        if {$parent_wire + $distance > 100} {
            puts [format "Port register %s: %.1f ps after the mean, stays on %s, since %s already takes %.0f um of moved wire and it is %.0f um from its driver" \
                $name [lindex $entry 1] [$leaf_net getName] $parent_name $parent_wire $distance]
            continue
        }
        dict set added_wire $parent_name [expr {$parent_wire + $distance}]
        puts [format "Port register %s: %.1f ps after the mean, moved from %s to %s, %.0f um from its driver" \
            $name [lindex $entry 1] [$leaf_net getName] $parent_name $distance]
        $iterm disconnect
        $iterm connect $parent_net
        # A leaf buffer left without loads goes, so that no clock buffer
        # toggles into a bare wire.
        if {[llength [$leaf_net getITerms]] == 1} {
            puts "Leaf buffer [$leaf_buffer getName] removed with its last load"
            odb::dbInst_destroy $leaf_buffer
            odb::dbNet_destroy $leaf_net
        }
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
    set_input_delay {*}$apb_outside -min 0 $apb_inputs

    # Scan steps from the spine into the register file: in shift the APB
    # tree clocks up to 330 ps after the spine's at SS, and the setup round
    # may shorten these paths toward the 714 ps bound that func puts on the
    # same scan inputs. Delay cells go at the scan input pin alone, which no
    # functional path passes, until the step has 10 ps of hold.
    set scan_steps 0
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
        set end [get_property $path endpoint]
        if {[string match "u_apb_regs.*/SI" [get_full_name $end]]} {
            lappend ends $end
        }
    }
    foreach end $ends {
        for {set step 0} {$step < 4} {incr step} {
            set path [find_timing_paths -to $end -path_delay min -group_path_count 1]
            if {$path eq {} || [get_property $path slack] >= 10} {
                break
            }
            set slack [get_property $path slack]
            set cell [expr {$slack < -30 ? "HB3xp67_ASAP7_75t_R" : ($slack < -15 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R")}]
            insert_buffer -buffer_cell $cell -load_pins $end -buffer_name scan_step_hold
            incr scan_steps
        }
    }
    detailed_placement
    global_route -end_incremental
    puts "APB input delay cells: $added; scan step delay cells: $scan_steps"
    report_worst_slack -min
}

# The general hold repair ahead of these rounds gave some link input paths
# two or three hold cells and 60 to 80 ps of hold at FF, where the paths
# need none beyond the margin: the budget's arrival counts from the mean of
# the spine's registers, near the register at the port. Each such cell
# costs about 30 ps of setup at SS, which the link input budget leaves to
# the path only when the spine's registers clock near the partitions'. A
# path keeps at least 25 ps of hold at FF after its cell goes: the cell is
# about 17 ps there, the shift round read the same paths within 3 ps, and
# the slow and typical corners leave more. Only cells that the hold repair
# or these rounds added are taken, one a path and round.
if {$round eq "link_trim"} {
    set trim_floor 25
    set long [find_timing_paths -from $link_inputs -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1 -slack_min [expr {$trim_floor + 20}]]
    set trimmed {}
    foreach path $long {
        set slack [get_property $path slack]
        set last_arrival {}
        foreach point [get_property $path points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$last_arrival ne {} && [get_property $pin direction] eq "output"} {
                set inst [get_cells -of_objects $pin]
                set name [get_property $inst full_name]
                set delay [expr {$arrival - $last_arrival}]
                if {[string match "HB*" [get_property $inst ref_name]] &&
                    ([string match "hold*" $name] || [string match "link_hold*" $name]) &&
                    $slack - $delay >= $trim_floor && $name ni $trimmed} {
                    lappend trimmed $name
                    break
                }
            }
            set last_arrival $arrival
        }
    }
    foreach name $trimmed {
        if {[llength [get_cells $name]] != 1} {
            error "link_trim: no single cell $name"
        }
    }
    if {[llength $trimmed] > 0} {
        global_route -start_incremental
        remove_buffers {*}$trimmed
        detailed_placement
        global_route -end_incremental
    }
    puts "Link input hold cells removed: [llength $trimmed]"
    report_worst_slack -min
}

# Scan steps from the register file into the spine: the launch comes down
# the APB tree's delay chain and the capture down the spine's trunk, which
# share only the clock port. Sign-off read the capture 17 ps later than this
# session at FF (the trunk's long wires; 366 against 349 ps in run 019) and
# left the worst step 1.1 ps of hold. Delay cells go at the scan input pin
# alone, which no functional path passes, until each such step has 30 ps
# here.
if {$round eq "shift_steps"} {
    set step_margin 30
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $step_margin] {
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        if {[string match "*/SI" $end] && ![string match "u_apb_regs.*" $end] && [string match "u_apb_regs.*" $start]} {
            lappend ends $end
        }
    }
    global_route -start_incremental
    set scan_steps 0
    foreach end $ends {
        for {set step 0} {$step < 4} {incr step} {
            set path [find_timing_paths -to [get_pins $end] -path_delay min -group_path_count 1]
            if {$path eq {} || [get_property $path slack] >= $step_margin} {
                break
            }
            set cell [expr {[get_property $path slack] < $step_margin - 15 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
            insert_buffer -buffer_cell $cell -load_pins [get_pins $end] -buffer_name apb_step_hold
            incr scan_steps
        }
    }
    detailed_placement
    global_route -end_incremental
    puts "Scan steps from the register file: [llength $ends]; delay cells: $scan_steps"
    report_worst_slack -min
}

if {$corner eq "fast" && $round ne "shift_steps"} {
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

# The scan-step round adds no link hold cells, but its figures time the link
# inputs with their own early arrival again.
if {$corner eq "fast" && $round eq "shift_steps"} {
    set_input_delay {*}$link_outside -min 0 $link_inputs
}

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_stage 5_eco_$round [dict create \
    overflow 0 \
    drc      [count_lines $build/reports/5_route.drc.rpt {^violation type}]]
