# ============================================================================
# ntt_part.toml - partition sign-off configuration
# ============================================================================

include = "signoff/ntt_part.limits.toml"
design  = "designs/ntt_part.json"

[files]
synth = "build/ntt_part/1_synth.v"
def   = "build/ntt_part/6_final.def"
gds   = "build/ntt_part/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ntt_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ntt_part.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ntt_part.sdc"]

# ============================================================================
# Boundary budgets
# ============================================================================

# The spine keeps 450 ps of each cycle on both sides of the boundary, and a
# chain link between partitions half a cycle from the falling edge. The
# earliest change of scan_in comes from the top's scan_in ports into
# partitions 0 and 3, at least 60 ps after the partition's mean clock arrival.
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "bist"]
input_ns  = [0.060, 0.607]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.060, 8.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "bist"]
output_ns = [0.0, 0.206]

[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.clock]]
name           = "tclk"
modes          = ["shift"]
uncertainty_ns = [0.010, 0.021]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "each chain ends on a lockup latch, because it continues in the spine on another clock branch"

# ============================================================================
# Macro pin checks
# ============================================================================

# The same runs with probes bound into the macro models check that no macro
# is enabled or clocked in a partition without work and count each BIST's
# accesses. Sign-off refuses a bind in the design's own bench, so they run as
# a bench of their own.
[[extra_bench]]
top      = "ntt_tb"
files    = ["rtl/spine_pkg.sv", "rtl/clock_mux.sv", "rtl/reset_sync.sv", "rtl/sync_2ff.sv", "rtl/clock_reset.sv", "rtl/apb_regs.sv", "rtl/column_walker.sv", "rtl/seq.sv", "rtl/link_rx.sv", "rtl/link_tx.sv", "rtl/twiddle_gen.sv", "rtl/ntt_top.sv", "tb/ntt_tb_pkg.sv", "tb/macro_probe.sv", "tb/macro_binds.sv", "tb/apb_driver.sv", "tb/link_source.sv", "tb/link_sink.sv", "tb/ntt_tb.sv"]
plusargs = ["+test=workload +seed=1 +macro_pins", "+test=three +seed=2 +macro_pins", "+test=idle +seed=3 +macro_pins", "+test=bist +seed=4 +macro_pins", "+test=stalls +seed=5 +macro_pins", "+test=single +seed=6 +macro_pins", "+test=reset_clk +seed=7 +macro_pins", "+test=reset_apb +seed=8 +macro_pins", "+test=reset_both +seed=9 +macro_pins", "+test=small +seed=10 +macro_pins", "+test=multipass +seed=11 +macro_pins", "+test=apb +seed=12 +macro_pins"]
timescale = "1ns/1ps"
