#!/usr/bin/env tclsh
# ============================================================================
# scratch_sdc.tcl - stand-in clock until a block has its constraints
# ============================================================================
# Prints an SDC in ps for a block whose own constraints are not written yet.
# Port budgets are rough shares of the period.

set period [lindex $argv 0]
set budget [expr {round($period * 0.35)}]

puts "create_clock -name clk -period $period \[get_ports clk\]"
puts "set_clock_uncertainty -setup 21 \[get_clocks clk\]"
puts "set_clock_uncertainty -hold 10 \[get_clocks clk\]"
puts "set_timing_derate -early 0.95"
puts "set_timing_derate -late 1.05"
puts ""
puts "set inputs \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
puts "set_input_delay $budget -clock clk \$inputs"
puts "set_output_delay $budget -clock clk \[all_outputs\]"
puts "set_load 2 \[all_outputs\]"
