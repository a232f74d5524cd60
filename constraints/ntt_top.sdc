# ============================================================================
# ntt_top.sdc - engine constraints by mode
# ============================================================================

# Times in ps and loads in fF, as in the kit's Liberty
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist flow}} {
    error "ntt_top.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode ne "shift"} {
    create_clock -name clk  -period 714   [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
}
if {$mode in {shift flow}} {
    create_clock -name tclk -period 10000 [get_ports tclk]
}
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {$mode eq "flow"} {
    # The flow leaves test_mode free, so tclk and the functional clocks both pass the root muxes, and only one of them can
    set_clock_groups -logically_exclusive -group [get_clocks tclk] -group [get_clocks {clk pclk}]
}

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
    # Functional modes: clk and pclk on the roots, reset synchronizers live
    set_case_analysis 0 [get_ports test_mode]
    # The root muxes are gates, through which test_mode alone does not stop tclk in the timer, so tclk is held too
    set_case_analysis 0 [get_ports tclk]
    # Functional modes: clock gates follow their functional enables
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
    # Shift: tclk on both roots
    set_case_analysis 1 [get_ports test_mode]
    # The tester stops the functional clocks, which the root muxes' gates would otherwise pass in the timer
    set_case_analysis 0 [get_ports {clk pclk}]
    # scan_en stays free, because a clock gate whose test enable is held at 1
    # passes no rising edge in the timer and would leave its registers untimed
}

if {$mode eq "bist"} {
    set select_registers [get_cells u_seq.bist_sel*]
    foreach select_pin [get_pins -of_objects $select_registers -filter "direction == output"] {
        set select_value [expr {[get_property $select_pin lib_pin_name] eq "QN" ? 0 : 1}]
        # BIST owns the macros of every partition: the select holds 1, so the spine's paths under BIST are timed alone
        set_case_analysis $select_value $select_pin
    }
}

# ============================================================================
# Ports
# ============================================================================

set link_inputs  [get_ports {in_data* in_valid out_credit}]
set link_outputs [get_ports {out_data* out_valid in_credit}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk tclk rst_n presetn}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $apb_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
set_load 10 $link_outputs
set_load 10 $apb_outputs
set_load 10 $test_outputs

source /opt/signoff/sdc.tcl

# ============================================================================
# Link interface (clk)
# ============================================================================

# The tester drives and samples the links and APB from tclk in shift
if {$mode eq "shift"} {
    set link_outside [at_mean_arrival tclk]
    set link_input_budget  3000
    set link_output_budget 3000
} else {
    set link_outside [at_mean_arrival clk]
    set link_input_budget  290
    set link_output_budget 320
}
set_input_delay  {*}$link_outside -max $link_input_budget  $link_inputs
set_input_delay  {*}$link_outside -min 0                   $link_inputs
set_output_delay {*}$link_outside -max $link_output_budget $link_outputs
set_output_delay {*}$link_outside -min 0                   $link_outputs

# ============================================================================
# APB interface (pclk)
# ============================================================================

if {$mode eq "shift"} {
    set apb_outside [at_mean_arrival tclk]
    set apb_budget  3000
} else {
    set apb_outside [at_mean_arrival pclk]
    set apb_budget  4500
}
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# ============================================================================
# Test interface (tclk)
# ============================================================================

set scan_inputs   [get_ports scan_in*]
set enable_inputs [get_ports {test_mode scan_en}]

if {$mode eq "shift"} {
    set tclk_outside [at_mean_arrival tclk]
    set_input_delay  {*}$tclk_outside -max 3000 $test_inputs
    set_input_delay  {*}$tclk_outside -min 0    $test_inputs
    set_output_delay {*}$tclk_outside -max 3000 $test_outputs
    set_output_delay {*}$tclk_outside -min 0    $test_outputs
} else {
    # Outside shift the scan ports follow functional flops, so they take the link budgets
    set clk_outside [at_mean_arrival clk]
    set_input_delay  {*}$clk_outside -max 290 $scan_inputs
    set_input_delay  {*}$clk_outside -min 0   $scan_inputs
    set_output_delay {*}$clk_outside -max 320 $test_outputs
    set_output_delay {*}$clk_outside -min 0   $test_outputs
}

if {$mode in {func bist}} {
    set_input_delay  {*}$clk_outside -max 290 $enable_inputs
    set_input_delay  {*}$clk_outside -min 0   $enable_inputs
}

# The flow times the shift paths against tclk beside the functional budgets.
# test_mode and scan_en select and open the clocks ahead of every register, so
# they take no reference pin, which would close a loop through the clock tree.
if {$mode eq "flow"} {
    set tclk_outside [at_mean_arrival tclk]
    set_input_delay  -clock tclk -max 3000 $enable_inputs
    set_input_delay  -clock tclk -min 0    $enable_inputs
    set_input_delay  {*}$tclk_outside -max 3000 -add_delay $scan_inputs
    set_input_delay  {*}$tclk_outside -min 0    -add_delay $scan_inputs
    set_output_delay {*}$tclk_outside -max 3000 -add_delay $test_outputs
    set_output_delay {*}$tclk_outside -min 0    -add_delay $test_outputs
}

# ============================================================================
# Crossings and resets
# ============================================================================

if {$mode ne "shift"} {
    # pclk and clk are asynchronous: every crossing goes through a synchronizer or is qualified by one, and is bounded to one clk period
    set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    # Hold is not checked across the asynchronous boundary from pclk to clk
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    # Status and BIST results cross from clk to pclk through synchronizers, bounded alike
    set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    # Hold is not checked across the asynchronous boundary from clk to pclk
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

    # rst_n is asserted asynchronously and reaches only the clear pins of its reset synchronizer
    set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
    # The synchronizer's release removes any hold requirement on rst_n
    set_false_path -hold -from [get_ports rst_n]
    # presetn likewise reaches only the clear pins of the pclk reset synchronizer
    set_max_delay 714 -ignore_clock_latency -from [get_ports presetn]
    # The synchronizer's release removes any hold requirement on presetn
    set_false_path -hold -from [get_ports presetn]
}
