# ============================================================================
# clock.tcl - partition clock tree settings
# ============================================================================

# SLVT tree cells keep the insertion delay inside the partition's 290 ps
# share; they are few, so the SLVT count barely moves.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL
set max_skew      30
set clock_layer   M5

# Hold margin at the fast corner, in ps
set hold_margin   10
