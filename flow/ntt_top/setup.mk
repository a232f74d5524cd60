# ============================================================================
# setup.mk - top sources, outline and stage settings
# ============================================================================

TOP       := ntt_top
RTL_DIR   := rtl
RTL_FILES := rtl/ntt_pkg.sv rtl/spine_pkg.sv rtl/$(TOP).sv
RTL_KEYS  := $(sort $(wildcard $(RTL_DIR)/*.sv))
MACROS    :=

# The partitions are hardened once and placed six times.
HARD_BLOCKS      := ntt_part
SYNTH_BLACKBOXES := ntt_part
BLOCK_LEFS       := build/ntt_part/views/ntt_part.lef
BLOCK_SLOW_LIBS  := build/ntt_part/views/ntt_part_slow.lib
BLOCK_TYP_LIBS   := build/ntt_part/views/ntt_part_typ.lib
BLOCK_FAST_LIBS  := build/ntt_part/views/ntt_part_fast.lib
BLOCK_GDS        := build/ntt_part/6_final.gds

SCRATCH_PERIOD   := 714
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The column pitch is a whole number of the partitions' M7 crossing pitch
# (10.8 um), which leaves the die on whole sites but not on whole M7 tracks.
export SPINE_WIDTH   := 50.544
export CORE_WIDTH    := 403.056
export CORE_HEIGHT   := 475.632
# Whole sites across, M4 tracks up
export CORE_STEP     := 0.216 0.048
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS  := M4-M7
export PIN_LAYERS    := M4 M6
export TAP_DISTANCE  := 25
export SCAN_CHAINS   := 8

FLOORPLAN_SCRIPTS  := flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/macros.tcl \
                      flow/lib/pins.tcl flow/lib/taps.tcl flow/lib/scan.tcl flow/lib/power.tcl \
                      $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/straps.tcl $(BLOCK_DIR)/pins.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOORPLAN_SETTINGS := $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_STEP) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) \
                      $(PIN_LAYERS) $(TAP_DISTANCE) $(SCAN_CHAINS) $(SPINE_WIDTH)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     := 0.60
export PLACE_ROUTABILITY := 0

# The buses into the partitions and over them would take about 10,000
# buffers for crosstalk alone, which overfills the spine.
export CROSSTALK_REPAIR := 0

PLACE_SCRIPTS  := flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl \
                  $(BLOCK_DIR)/place.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
PLACE_SETTINGS := $(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(CROSSTALK_REPAIR)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

CTS_SCRIPTS    := flow/lib/common.tcl flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/clock_tree.tcl \
                  $(wildcard $(FLOW_HOOKS)/*.tcl)
CTS_SETTINGS   := $(CROSSTALK_REPAIR)
ROUTE_SCRIPTS  := flow/lib/common.tcl flow/lib/route.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/route_eco.tcl \
                  $(wildcard $(FLOW_HOOKS)/*.tcl)

# Repair rounds on the routed top in sign-off's modes, each in a session of
# its own after the routing session
5_route_ROUNDS       := spine_moves port_clocks shift func_fast link_trim func shift_slow shift_steps
5_route_ROUND_SCRIPT := $(BLOCK_DIR)/route_eco.tcl
ROUTE_SETTINGS := $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CROSSTALK_REPAIR) $(5_route_ROUNDS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_STAGE   := 5_route
VIEW_CORNERS := slow typ fast
