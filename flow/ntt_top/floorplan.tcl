# ============================================================================
# floorplan.tcl - partition places, spine, channels and top pins
# ============================================================================
# Two columns of three partitions beside the spine. Each partition turns its
# port edge to the spine, and the north row is also mirrored about x, so
# that every partition clock pin lies toward the die centre.

lassign [die_size] width height

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partitions [find_macros u_part*]
if {[llength $partitions] != 6} {
    fail "expected 6 partitions, found [llength $partitions]"
}
lassign [macro_size [lindex $partitions 0]] part_width part_height

# The column pitch is a whole number of the partitions' M7 crossing pitch
# (10.8 um), so one strap pattern serves both columns.
set spine_width   $::env(SPINE_WIDTH)
set channel       12.0
set east_column   [expr {$part_width + $spine_width}]

# The north row sits 0.024 um lower than a 12 um channel would put it, so
# that its mirrored M4 pins stay on the top's M4 tracks.
set row_south     $channel
set row_middle    [expr {$row_south + $part_height + $channel}]
set row_north     [expr {$row_middle + $part_height + $channel - 0.024}]

set places [dict create \
    u_part0 [list 0            $row_north  R180] \
    u_part1 [list $east_column $row_north  MX] \
    u_part2 [list 0            $row_middle MY] \
    u_part3 [list $east_column $row_middle R0] \
    u_part4 [list 0            $row_south  MY] \
    u_part5 [list $east_column $row_south  R0]]

foreach part $partitions {
    set name [$part getName]
    if {![dict exists $places $name]} {
        fail "no place for partition $name"
    }
    place_block $part {*}[dict get $places $name]
}

set macro_halo_x 1.0
set macro_halo_y 1.0

# Reset synchronizers keep their asynchronous clear and stay off the chains.
set scan_keep {DFFASRHQN*}
