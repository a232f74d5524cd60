# ============================================================================
# clock_tree.tcl - spine trunk, partition gates and delayed spine trees
# ============================================================================

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc microns {value} {
    return [expr {[ord::dbu_to_microns $value]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driver"
}

# Buffer of the clock network at a fixed place, from in_net to a new net
proc clock_buffer {name master x y in_net} {
    set x [expr {round($x / $::site_width) * $::site_width}]
    set y [expr {round($y / $::row_height) * $::row_height}]
    place_inst -name $name -cell $master -location [list $x $y] -status PLACED
    set inst [$::block findInst $name]
    set out_net [odb::dbNet_create $::block ${name}_out]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    lappend ::clock_cells $inst
    return $out_net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set clock_cells {}

# ----------------------------------------------------------------------------
# Roots and gates
# ----------------------------------------------------------------------------

set spine_gate [$block findInst {u_clock_reset.u_spine_gate.u_icg}]
set root_net   [[$spine_gate findITerm CLK] getNet]
set root_mux   [driver_of $root_net]

set part_gates [dict create]
foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock]} {
        continue
    }
    set clock_pin [$part findITerm clk]
    dict set part_gates [$part getName] [list [driver_of [$clock_pin getNet]] $clock_pin]
}

# The spine's centre line lies halfway between the two columns' clock pins.
set pin_xs {}
dict for {name entry} $part_gates {
    set box [[lindex $entry 1] getBBox]
    lappend pin_xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pin_xs   [lsort -real $pin_xs]
set spine_x  [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2}]
set centre_y [expr {[microns [[$block getDieArea] yMax]] / 2}]

# ----------------------------------------------------------------------------
# Partition gates beside the clock pins
# ----------------------------------------------------------------------------

# Each gate sits in the spine next to its partition's clock pin, clear of
# the halo, so that the gated net to the pin is a few microns long.
set north_gates {}
set south_gates {}
dict for {name entry} $part_gates {
    lassign $entry gate clock_pin
    set box [$clock_pin getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set gate_width [microns [[$gate getMaster] getWidth]]
    if {$pin_x < $spine_x} {
        set x [expr {$pin_x + $gate_clearance}]
    } else {
        set x [expr {$pin_x - $gate_clearance - $gate_width}]
    }
    set y [expr {round(($pin_y - $row_height / 2) / $row_height) * $row_height}]
    set x [expr {round($x / $site_width) * $site_width}]
    place_inst -name [$gate getName] -location [list $x $y] -status PLACED
    lappend clock_cells $gate
    if {$pin_y > $centre_y} {
        lappend north_gates [$gate findITerm CLK]
    } else {
        lappend south_gates [$gate findITerm CLK]
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Every load of the root moves off it. The trunk runs from the root mux at
# the north edge down the spine to its centre, and two branches of equal
# length reach the gates of the north rows and of the south row.
set root_loads [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $root_loads {
    $iterm disconnect
}

set mux_y [microns [lindex [$root_mux getLocation] 1]]
set net [clock_buffer clk_trunk_root $trunk_buffer $spine_x [expr {$mux_y - 4.0}] $root_net]
set net [clock_buffer clk_trunk_mid $trunk_buffer $spine_x [expr {($mux_y + $centre_y) / 2}] $net]
set centre_net [clock_buffer clk_trunk_centre $trunk_buffer $spine_x $centre_y $net]

set north_y [expr {[tcl::mathfunc::min {*}[lmap pin $north_gates {
    microns [lindex [[$pin getInst] getLocation] 1]}]] + 3.0}]
set south_y [expr {[tcl::mathfunc::max {*}[lmap pin $south_gates {
    microns [lindex [[$pin getInst] getLocation] 1]}]] + 3.0}]
set north_net [clock_buffer clk_branch_north $branch_buffer $spine_x $north_y $centre_net]
set south_net [clock_buffer clk_branch_south $branch_buffer $spine_x $south_y $centre_net]
move_loads $north_gates $north_net
move_loads $south_gates $south_net
set trunk_nets [list [$root_net getName] clk_trunk_root_out clk_trunk_mid_out clk_trunk_centre_out \
    clk_branch_north_out clk_branch_south_out]

# ----------------------------------------------------------------------------
# Spine sinks
# ----------------------------------------------------------------------------

# The spine's own registers are delayed by a chain from the centre so that
# they reach the partitions' registers, whose tree inside the partition
# starts at the clock pin. The free registers take a few stages more than
# the spine gate, for the gate's own delay. The shared chain keeps the
# paths of both trees common for as long as it can, which limits the hold
# repair that OCV would ask for on scan paths between them.
set gate_clock [$spine_gate findITerm CLK]
set free_loads [lmap iterm $root_loads {
    expr {$iterm in [concat $north_gates $south_gates [list $gate_clock]] ? [continue] : $iterm}}]

set net $centre_net
for {set stage 0} {$stage < $spine_delay_stages} {incr stage} {
    set net [clock_buffer clk_spine_delay_$stage $delay_buffer $spine_x [expr {$centre_y - 1.0 - $stage}] $net]
}
move_loads [list $gate_clock] $net
place_inst -name [$spine_gate getName] -location [list [expr {round(($spine_x + 2.0) / $site_width) * $site_width}] \
    [expr {round(($centre_y - 1.0 - $spine_delay_stages) / $row_height) * $row_height}]] -status PLACED
lappend clock_cells $spine_gate

for {set stage 0} {$stage < $free_delay_stages} {incr stage} {
    set net [clock_buffer clk_spine_free_delay_$stage $delay_buffer $spine_x \
        [expr {$centre_y - 1.0 - $spine_delay_stages - $stage}] $net]
}
set free_net $net
move_loads $free_loads $free_net

set gated_net [[$spine_gate findITerm GCLK] getNet]

# The pclk root is the mux that the pclk port feeds.
set pclk_mux [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
set pclk_root [[lindex [lmap iterm [$pclk_mux getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]

# The scan chains pass between pclk and clk registers many times, and in
# shift both trees carry tclk. The pclk tree therefore starts behind a
# delay chain that brings its registers near the spine's, to avoid hold
# repair on every such step.
set pclk_loads [lmap iterm [$pclk_root getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $pclk_loads {
    $iterm disconnect
}
lassign [$pclk_mux getLocation] pclk_x pclk_y
set net $pclk_root
for {set stage 0} {$stage < $pclk_delay_stages} {incr stage} {
    set net [clock_buffer pclk_delay_$stage $pclk_delay_buffer [expr {[microns $pclk_x] + 2.0}] \
        [expr {[microns $pclk_y] - 2.0 - $stage}] $net]
}
set pclk_net $net
move_loads $pclk_loads $pclk_net

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# Each clock port drives one buffer beside its pin, so that no port meets
# the root muxes directly. This comes after the roots were found from the
# port nets above.
foreach port {clk pclk tclk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[microns [$box yMin]] - 3.0}]
    foreach iterm $loads {
        $iterm disconnect
    }
    move_loads $loads [clock_buffer ${port}_port_buffer $branch_buffer $x $y $port_net]
}

detailed_placement
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trunk wiring
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach name $trunk_nets {
    set layer_nets [get_nets $name]
    run_hook trunk_layers
    assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Trees below the trunk
# ----------------------------------------------------------------------------

# Only the listed nets get trees; the trunk and the partition gates' nets
# stay as built. The trees take no wide rule, because the spine's tracks
# beside the partitions' pin edges are nearly all in use.
clock_tree_synthesis -clk_nets [list [$free_net getName] [$gated_net getName] [$pclk_net getName]] \
    -buf_list $clock_buffers -root_buf $root_buffer {*}$tree_options -apply_ndr none
set_dont_touch [lmap inst $clock_cells {$inst getName}]

