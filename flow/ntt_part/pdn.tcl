# ============================================================================
# pdn.tcl - partition power grid and supply pins
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: M1 and M2 rails, M5 and M6 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 straps take the current sideways to the supply pins, which lie only
# where the top's M7 straps cross. At 0.288 um they dropped 1.1 % from a
# register file; twice as many straps left global routing short.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: each draws about 6.7 mW on 8.4 um of width, more than the
# core's M5 straps and their cuts carry up to M6 within the drop limit. Wide
# M5 straps at half the core's pitch give them five times the cuts.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.312 -spacing 0.363 -pitch 1.35 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Other macros: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Supply pins are only the strap sections below, so the grid adds none
pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The top's M7 straps, 0.544 um wide, cross every partition at these x
# positions: VDD on the centre line and every 10.8 um from it, VSS halfway
# between. The set is the same in mirrored copies.
set m7_pitch 10.8
set m7_width 0.544
add_crossing_pins VDD M6 [mirrored_positions [expr {$width / 2}] 0.0 $m7_pitch 1.0 [expr {$width - 1.0}]] $m7_width
add_crossing_pins VSS M6 [mirrored_positions [expr {$width / 2}] [expr {$m7_pitch / 2}] $m7_pitch 1.0 [expr {$width - 1.0}]] $m7_width
