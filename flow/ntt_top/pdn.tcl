# ============================================================================
# pdn.tcl - top power grid from bumps to partitions
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The rails join M7 through via stacks. M5 and M6 carry no straps here: M6
# is left to the link pins and channel wires, and M5 straps in the narrow
# channels between the partitions stop the grid generator.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 crosses the partitions where their M6 supply pins lie: VDD every
# 10.8 um from the centre line of each partition, VSS halfway between.
# Offsets give the centre of the first strap.
set m7_width 0.544
set m7_pitch 10.8
set first_vdd [expr {fmod($part_width / 2.0, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -starts_with POWER \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset $first_vdd

# M8 and M9 run through the bump rows and columns. VDD bumps sit on a 50 um
# lattice centred on the die and VSS bumps 25 um off it in x and y, so each
# layer starts with the VSS strap nearest its lower edge. The rule deck
# allows no strap wider than 2 um on these layers, so each bump row and
# column gets a pair of 2 um straps, 1.2 um apart and centred on the bump.
# The grid generator lays the first of each pair, and the second is copied
# from it with its vias once the grid is built.
set bump_pitch  50.0
set strap       2.0
set strap_shift 3.2
set first_vss_x [expr {fmod($width / 2.0 + $bump_pitch / 2, $bump_pitch) - $strap_shift / 2}]
set first_vss_y [expr {fmod($height / 2.0 + $bump_pitch / 2, $bump_pitch) - $strap_shift / 2}]

# M8 carries no signals, so its pairs repeat at a third of the bump pitch.
# Every bump row keeps its pair, and the M7 straps then carry the spine's
# current at most 8.3 um to M8 instead of 25 um.
set m8_pitch [expr {$bump_pitch / 3}]
add_pdn_stripe -grid core -layer M8 -width $strap -pitch $m8_pitch -starts_with GROUND \
    -spacing [expr {$m8_pitch / 2 - $strap}] -offset $first_vss_y
add_pdn_stripe -grid core -layer M9 -width $strap -pitch $bump_pitch -starts_with GROUND \
    -spacing [expr {$bump_pitch / 2 - $strap}] -offset $first_vss_x

add_pdn_connect -grid core -layers {M1 M2}
# The stacks' V6 arrays under the 0.544 um M7 straps would put their cuts
# 66 nm apart, and the rule deck wants 45 nm between 32 nm cuts (V6.S).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 pin sections join the M7 straps above them. The cut
# pitch keeps the V6 cuts 45 nm apart, as the rule deck asks.
define_pdn_grid -name partitions -macro -cells ntt_part -voltage_domains CORE \
    -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -dont_add_pins
source $block_dir/straps.tcl
