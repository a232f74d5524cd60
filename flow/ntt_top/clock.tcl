# ============================================================================
# clock.tcl - top clock tree settings
# ============================================================================

# The trunk runs down the spine with strong SLVT buffers, within the top's
# share of 310 ps to the partition pins.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer   BUFx24_ASAP7_75t_SL
set max_skew      40
set clock_layer   M7

# Hold margin at the fast corner, in ps
set hold_margin   10
