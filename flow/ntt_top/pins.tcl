# ============================================================================
# pins.tcl - link pins in the channels and top pins north
# ============================================================================

# Links on the west edge, in the channels of the west column: the input link
# in the two southern channels, the output link in the two northern ones.
set margin 0.5
proc channel_span {low high} {
    return [list [expr {$low + $::margin}] [expr {$high - $::margin}]]
}
set input_ports  [find_ports {in_*}]
set output_ports [find_ports {out_*}]
set half_in  [expr {[llength $input_ports] / 2}]
set half_out [expr {[llength $output_ports] / 2}]

spread_pins west {M4 M6} {*}[channel_span 0 $row_south] \
    [list input_low [lrange $input_ports 0 [expr {$half_in - 1}]]]
spread_pins west {M4 M6} {*}[channel_span [expr {$row_middle - $channel}] $row_middle] \
    [list input_high [lrange $input_ports $half_in end]]
spread_pins west {M4 M6} {*}[channel_span [expr {$row_north - $channel + 0.024}] $row_north] \
    [list output_low [lrange $output_ports 0 [expr {$half_out - 1}]]]
spread_pins west {M4 M6} {*}[channel_span [expr {$row_north + $part_height}] $height] \
    [list output_high [lrange $output_ports $half_out end]]

# APB, interrupt, clocks, resets and test pins on the north edge, centred
# on the spine with the clocks in the middle, where the root muxes are. The
# span reaches 80 um over each column, since the spine's own 40 um left too
# few tracks at the edge. Their wires reach the spine through the north
# channel.
set north_reach 80.0
spread_pins north {M5 M7} [expr {$part_width - $north_reach}] [expr {$east_column + $north_reach}] {
    apb_in   {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}
    reset    {rst_n presetn}
    clocks   {pclk clk tclk}
    test     {test_mode scan_en scan_in* scan_out*}
    apb_out  {apb_prdata* apb_pready apb_pslverr irq}
}
