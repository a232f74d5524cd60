# ============================================================================
# floorplan.tcl - partition macros, keep-outs and port pins
# ============================================================================
# Master orientation: the port edge is west, with the clock pin at its north
# end. Every macro has its pins on the west side of its outline (M4).

lassign [die_size] width height

# ----------------------------------------------------------------------------
# Macro instances by name
# ----------------------------------------------------------------------------

set tile_banks     [find_macros *u_tile_store*]
set twiddle_banks  [find_macros *u_twiddle*]
set mid_transpose  [find_macros *u_mid_transpose*]
set out_transpose  [find_macros *u_out_transpose*]

foreach {group count} {tile_banks 4 twiddle_banks 2 mid_transpose 2 out_transpose 2} {
    if {[llength [set $group]] != $count} {
        fail "expected $count macros in $group, found [llength [set $group]]"
    }
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set macro_halo_x 1.0
set macro_halo_y 1.0
set port_strip   20.0
set pin_channel  8.0

# Tile store along the north edge next to the port strip, pins west, so that
# ingress writes and egress reads cross only the port strip.
set x $port_strip
foreach bank $tile_banks {
    place_flush $bank $x north R0
    set x [expr {$x + [lindex [macro_size $bank] 0] + $pin_channel}]
}

# Output transpose after the tile store on the north edge, close to it for
# write-back and above the multiplier.
foreach half $out_transpose {
    place_flush $half $x north R0
    set x [expr {$x + [lindex [macro_size $half] 0] + $pin_channel}]
}

# Mid transpose on the south edge between stage one, under the tile store,
# and stage two, further east.
set x [expr {$width * 0.40}]
foreach half $mid_transpose {
    place_flush $half $x south R0
    set x [expr {$x + [lindex [macro_size $half] 0] + $pin_channel}]
}

# Twiddle banks face each other across the multiplier, in the south-east
# corner: bank 0 mirrored with pins east, bank 1 on the east edge, pins west.
place_flush [lindex $twiddle_banks 0] [expr {$width * 0.62}] south MY
place_flush [lindex $twiddle_banks 1] east south R0
