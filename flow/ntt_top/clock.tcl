# ============================================================================
# clock.tcl - top clock tree settings
# ============================================================================

# Trees below the trunk: the spine's registers and the APB clock
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL
set max_skew      40
set clock_layer   M7

# Trunk down the spine and its two branches to the partition gates
set clock_tree_script flow/ntt_top/clock_tree.tcl
set trunk_buffer      BUFx24_ASAP7_75t_SL
set branch_buffer     BUFx16f_ASAP7_75t_SL
set trunk_layers      M6-M7
set gate_clearance    3.0

# The spine's registers wait for the partitions' internal tree, about
# 225 ps from the clock pin, so their own trees start behind a delay chain.
# Two stages (about 75 ps at SS, 35 ps at FF) bring the spine's registers
# to within about 70 ps of the partitions' at SS; more stages added
# thousands of hold buffers on the paths from the partitions into the spine.
set delay_buffer       BUFx2_ASAP7_75t_R
set spine_delay_stages 2
set free_delay_stages  2

# Delay ahead of the APB clock tree, for scan steps between the domains.
# The sixth stage (about 35 ps at FF) follows the spine's two delay stages,
# so that in shift the steps from the register file into the sequencer keep
# the hold that they had without them.
set pclk_delay_buffer HB4xp67_ASAP7_75t_R
set pclk_delay_stages 6

# Hold margin at the fast corner, in ps
set hold_margin   10
