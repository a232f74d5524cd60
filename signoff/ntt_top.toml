# ============================================================================
# ntt_top.toml - engine top sign-off configuration
# ============================================================================

include = ["signoff/ntt_top.limits.toml", "signoff/ntt_top_bumps.toml"]
design  = "design.json"

[files]
synth = "build/ntt_top/1_synth.v"
def   = "build/ntt_top/6_final.def"
gds   = "build/ntt_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ntt_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ntt_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ntt_top.sdc"]

# ============================================================================
# Ports and clocks beyond the specification's budgets
# ============================================================================

[[timing.port]]
name      = "irq"
modes     = ["func", "bist"]
output_ns = [0.0, 4.5]

# Outside shift the scan ports follow functional flops and take the link budgets
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.320]

[[timing.port]]
name     = "test_mode"
modes    = ["func", "bist"]
input_ns = [0.0, 0.290]

[[timing.port]]
name    = "*"
modes   = ["func", "bist"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.clock]]
name           = "pclk"
modes          = ["func", "bist"]
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "tclk"
modes          = ["shift"]
uncertainty_ns = [0.010, 0.021]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "ntt_part"
lef  = "build/ntt_part/views/ntt_part.lef"
gds  = "build/ntt_part/6_final.gds"
lib  = { slow = "build/ntt_part/views/ntt_part_slow.lib", typical = "build/ntt_part/views/ntt_part_typ.lib", fast = "build/ntt_part/views/ntt_part_fast.lib" }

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
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "outside resets, asserted asynchronously and released through their own reset synchronizers"

# pclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.start_request$*"]
reason = "the start request is a level, held until the sequencer's acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.start_bist$*", "u_apb_regs.cfg_*"]
reason = "held while a start request is up; the sequencer reads them only in the cycle its synchronized request decides"

# clk to pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.start_ack$*", "u_seq.in_reset$*", "u_seq.job_busy$*", "u_seq.job_done$*", "u_seq.bist_busy$*", "u_seq.bist_done$*", "u_seq.bist_pass$*", "u_seq.engine_idle$*"]
reason = "status levels, each read by the register file through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.start_reject$*", "u_seq.bist_result*"]
reason = "start_reject is read with the synchronized acknowledge; the BIST results hold while BIST done is up and are copied on its synchronized rise"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are 32-bit words at aligned addresses, and the register file ignores PPROT"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in layout; the RTL ties scan_out low"

# ============================================================================
# Macro pin checks
# ============================================================================

# The same runs with probes bound into the macro models check that no macro
# is enabled or clocked in a partition without work and count each BIST's
# accesses. Sign-off refuses a bind in the design's own bench, so they run as
# a bench of their own.
[[extra_bench]]
top      = "ntt_tb"
files    = ["tb/ntt_tb_pkg.sv", "tb/macro_probe.sv", "tb/macro_binds.sv", "tb/apb_driver.sv", "tb/link_sink.sv", "tb/link_source.sv", "tb/ntt_tb.sv"]
plusargs = ["+test=workload +seed=1 +macro_pins", "+test=three +seed=2 +macro_pins", "+test=idle +seed=3 +macro_pins", "+test=bist +seed=4 +macro_pins", "+test=stalls +seed=5 +macro_pins", "+test=single +seed=6 +macro_pins", "+test=reset_clk +seed=7 +macro_pins", "+test=reset_apb +seed=8 +macro_pins", "+test=reset_both +seed=9 +macro_pins", "+test=small +seed=10 +macro_pins", "+test=multipass +seed=11 +macro_pins", "+test=apb +seed=12 +macro_pins"]
timescale = "1ns/1ps"
