# ============================================================================
# setup.mk - partition sources, outline and stage settings
# ============================================================================

TOP       := ntt_part
RTL_DIR   := rtl
RTL_FILES := rtl/ntt_pkg.sv rtl/$(TOP).sv
RTL_KEYS  := $(sort $(wildcard $(RTL_DIR)/*.sv))
MACROS    := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

SCRATCH_PERIOD   := 714
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_WIDTH    := 176.256
export CORE_HEIGHT   := 142.56
# Whole sites and M7 tracks across, whole rows and M4 tracks up, so that
# mirrored copies keep their pins and straps on the top's tracks
export CORE_STEP     := 1.728 2.16
export SIGNAL_LAYERS := M2-M6
export CLOCK_LAYERS  := M4-M6
export PIN_LAYERS    := M4 M6
export TAP_DISTANCE  := 25
export SCAN_CHAINS   := 4

FLOORPLAN_SCRIPTS  := flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/macros.tcl \
                      flow/lib/pins.tcl flow/lib/taps.tcl flow/lib/scan.tcl flow/lib/power.tcl \
                      $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/pins.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOORPLAN_SETTINGS := $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_STEP) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) \
                      $(PIN_LAYERS) $(TAP_DISTANCE) $(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY := 0.70

PLACE_SCRIPTS  := flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl \
                  $(BLOCK_DIR)/place.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
PLACE_SETTINGS := $(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

CTS_SCRIPTS    := flow/lib/common.tcl flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
CTS_SETTINGS   :=
ROUTE_SCRIPTS  := flow/lib/common.tcl flow/lib/route.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl \
                  $(BLOCK_DIR)/eco.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
ROUTE_SETTINGS := $(SIGNAL_LAYERS) $(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

VIEW_STAGE   := 5_route
VIEW_CORNERS := slow typ fast
