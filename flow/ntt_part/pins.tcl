# ============================================================================
# pins.tcl - partition port pins by bus on the west edge
# ============================================================================

# West edge, north to south, each bus in a section of its own. Twiddle
# writes enter at the south end, nearest the twiddle banks.
spread_pins west {M4} [expr {$height - 1.0}] 1.0 {
    clock    {clk}
    control  {rst_n test_mode scan_en scan_in* scan_out*}
    bist     {bist_*}
    status   {sts_*}
    ingress  {ing_*}
    egress   {egr_*}
    twiddle  {twd_*}
}
