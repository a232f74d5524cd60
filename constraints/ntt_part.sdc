# ============================================================================
# ntt_part.sdc - partition constraints by mode
# ============================================================================

# Times in ps and loads in fF, as in the kit's Liberty
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist flow}} {
    error "ntt_part.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clock
# ============================================================================

# The spine's gated clock arrives on clk, and in shift it carries tclk
if {$mode eq "shift"} {
    create_clock -name tclk -period 10000 [get_ports clk]
    set port_clock tclk
} else {
    create_clock -name clk -period 714 [get_ports clk]
    set port_clock clk
}
set_clock_uncertainty -setup 21 [get_clocks $port_clock]
set_clock_uncertainty -hold  10 [get_clocks $port_clock]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they get 10% in place of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# ============================================================================
# Mode
# ============================================================================

if {$mode in {func bist}} {
    # Functional modes: no scan, arrays enabled
    set_case_analysis 0 [get_ports test_mode]
    # Functional modes: clock gates follow their functional enables
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
    # Shift: macro enables forced low
    set_case_analysis 1 [get_ports test_mode]
    # scan_en stays free, because a clock gate whose test enable is held at 1
    # passes no rising edge in the timer and would leave its registers untimed
}

if {$mode eq "bist"} {
    set select_registers [get_cells {u_mbist.select_q* u_mbist.select_d1* u_mbist.select_d2*}]
    foreach select_pin [get_pins -of_objects $select_registers -filter "direction == output"] {
        set select_value [expr {[get_property $select_pin lib_pin_name] eq "QN" ? 0 : 1}]
        # BIST owns the macros: the select and its two delayed copies hold 1. That holds the March engine's clock gate enable at 1 too, through which the timer passes no rising edge, so the March engine's registers are timed in func, where the select is free
        set_case_analysis $select_value $select_pin
    }
}

# ============================================================================
# Ports
# ============================================================================

set data_inputs  [get_ports {rst_n ing_* egr_req* twd_* bist_sel bist_start}]
set test_inputs  [get_ports {test_mode scan_en}]
set data_outputs [get_ports {egr_valid* egr_data* sts_* bist_done bist_fail*}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
# Views for the top are written with SDC_DRIVERS=0, because a driving cell on clk
# would be counted into every arc of the partition's timing model.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS) ne "0"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
}
set_load 10 $data_outputs
set_load 10 $scan_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Boundary budgets
# Every input is registered at the boundary and every output leaves a flop, so
# the partition needs only a pin route, a buffer and a setup or clock-to-output
# on its side. It keeps 714 - 21 - 450 = 243 ps for that, and the spine gets
# 450 ps on each side for the broadcast and collection wiring along its 340 um.
#
# Each chain leaves on a lockup latch that opens on the falling edge, so a
# chain link between partitions has half a cycle, 357 - 21 = 336 ps: 130 ps
# from the latch to scan_out, 120 ps across the spine and 86 ps from scan_in to
# the first flop. Hence 714 - 21 - 357 - 130 = 206 ps outside scan_out, and
# 357 + 130 + 120 = 607 ps before scan_in.
#
# test_mode is held by case analysis in every sign-off mode, and scan_en in
# func and bist. The layout mode leaves both free and gives them no outside
# budget, because they change only between tests and the spine's tree brings
# them at the edge.
#
# Partitions 1, 2, 4 and 5 take scan_in from the lockup latch that ends the
# chain before them, which opens on the falling edge. Partitions 0 and 3 take
# it from the top's scan_in ports through the port buffer and the spine's
# wiring, which bring the earliest change at least 65 ps after the partition's
# mean clock arrival at the fast corner. A floor of 60 ps holds for every
# driver and keeps hold repair off the first flop of each chain, where setup
# leaves only 86 ps for the wire. The top times the step from its ports.
set scan_input_floor 60
if {$mode eq "shift"} {
    set input_budget       3000
    set output_budget      3000
    set test_budget        3000
    set scan_input_budget  8000
    set scan_output_budget 3000
} else {
    set input_budget       450
    set output_budget      450
    set test_budget        [expr {$mode eq "flow" ? 0 : 450}]
    set scan_input_budget  607
    set scan_output_budget 206
}

set_input_delay  {*}$outside -max $input_budget       $data_inputs
set_input_delay  {*}$outside -min 0                   $data_inputs
set_output_delay {*}$outside -max $output_budget      $data_outputs
set_output_delay {*}$outside -min 0                   $data_outputs
set_input_delay  {*}$outside -max $test_budget        $test_inputs
set_input_delay  {*}$outside -min 0                   $test_inputs
set_input_delay  {*}$outside -max $scan_input_budget  $scan_inputs
set_input_delay  {*}$outside -min $scan_input_floor   $scan_inputs
set_output_delay {*}$outside -max $scan_output_budget $scan_outputs
set_output_delay {*}$outside -min 0                   $scan_outputs
