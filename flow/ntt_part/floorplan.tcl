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

# Register files keep 7.5 um for their pins, which lets each sit on a pair of
# supply crossings 16.2 um after the one before.
set register_channel 7.5

# Tile store next to the port strip, pins west, its banks flush north and
# south in turn. Each bank's pin edge then faces open core for two thirds of
# its height, and the read and write buses of neighbouring banks run at
# different heights. In one row along the north edge, all four banks' pins
# shared the same 84 um band, and global routing overflowed at the tops of
# the 8 um channels between them.
set x $port_strip
set edge north
foreach bank $tile_banks {
    place_flush $bank $x $edge R0
    set x [expr {$x + [lindex [macro_size $bank] 0] + $pin_channel}]
    set edge [expr {$edge eq "north" ? "south" : "north"}]
}
set tile_store_east [expr {$x - $pin_channel}]

# Output transpose, then mid transpose, along the north edge east of the last
# northern bank: write-back stays next to the tile store, and the mid
# transpose lies between stage one and stage two.
#
# Each register file draws about 6.7 mW on 8.4 um of width, and its current
# reaches the supply pins along M6 to the nearest crossings of the top's M7
# straps (VDD on the centre line and every 10.8 um, VSS halfway between).
# Each one is therefore placed over one VDD and one VSS crossing, equally far
# inside its two edges. Between two crossings, the drop at one was 1.1 %.
set crossing_step 5.4
set last_north [lindex $tile_banks 2]
set x [expr {[lindex [place_of $last_north] 0] + [lindex [macro_size $last_north] 0] + $pin_channel}]
foreach half [concat $out_transpose $mid_transpose] {
    set half_width [lindex [macro_size $half] 0]
    set inset [expr {($half_width - $crossing_step) / 2}]
    set steps [expr {ceil(($x + $inset - $width / 2) / $crossing_step - 1e-6)}]
    set x [expr {$width / 2 + $steps * $crossing_step - $inset}]
    place_flush $half $x north R0
    set x [expr {$x + $half_width + $register_channel}]
}

# Twiddle banks face each other across the multiplier in the south-east
# corner: bank 0 mirrored with pins east, back to back with the last tile
# bank, and bank 1 on the east edge with pins west.
place_flush [lindex $twiddle_banks 0] [expr {$tile_store_east + 2 * $macro_halo_x}] south MY
place_flush [lindex $twiddle_banks 1] east south R0
