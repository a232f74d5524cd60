# Ornanse-NTT

Ornanse-NTT is a radix-64 number-theoretic transform engine over the Goldilocks
field (p = 2^64 - 2^32 + 1) for a STARK prover. It runs at 1.4 GHz in ASAP7.
A top spine deals 64-element columns from a 384-bit credit link to six
identical hardened partitions, each of which transforms one column every 64
cycles with two radix-8 shift stages, an inter-stage rotation, two transposes
and a 64-bit modular multiplier for the twiddles. A 2^24-point transform takes
about 11.2 million cycles with batches of 16 or more.

![Routed top: six partitions beside the spine](doc/ntt_top_layout.png)

**The design is not signed off.** The partition passes its whole sign-off
(SIGNOFF PASS, run 013), but the top's rule check found violations inside
the partition copies in windows that the partition's own sampled check did
not draw. The top routes clean from a fresh build and passes 25 sign-off
checks; it fails on link-port hold and clock skew, static drop and the rule
deck (SIGNOFF FAIL, run 014), each listed below with its figure. RTL freeze
is declared (section below).

## Targets and measured results

The figures come from commit 1ba0497 (layout scripts and RTL as built; the
README, pending list and records followed) and the runs named in the last
column (records in `runs/`): partition run 011, rebuilt unchanged in run 013,
and top run 014. "Sign-off" is the `signoff` command; the other figures come
from the project's own scripts under `scripts/`.

| Target | Specification | Measured | Run or source |
|---|---|---|---|
| Throughput, 2^24 points | at most 11,300,000 cycles | 11,184,811 | bench run `test=workload` (sign-off bench) |
| Setup at SS, 714 ps, 5 % OCV | slack >= 0 | partition +3.6 ps; top -2.65 ps (1 endpoint in the output link) | sign-off slack, runs 013 and 014 |
| Hold at FF | slack >= 0 | partition +6.4 ps; top -18.3 ps (41 link input endpoints in shift, 33 in func) | sign-off slack, runs 013 and 014 |
| Port budgets | in 290 ps, out 320 ps, APB 4.5 ns | in the constraints; link outputs met, link inputs short on hold as above | sign-off sdc and slack, run 014 |
| Port register skew | within 35.7 ps of the mean | input link registers up to 48 ps late at FF | sign-off clocks, run 014 |
| Clock insertion, flat | at most 640 ps | 557 ps (partition alone 238 ps of its 290) | `scripts/clock_tree.tcl`, run 014 |
| Clock skew, flat | at most 120 ps | 73 ps | same |
| Idle power | at most 15 % of full load | 1.9 % | `scripts/power_ratio.py`, runs 013 and 014 |
| Three partitions busy | at most 60 % of full load | 48.4 % | same |
| Flops behind clock gates | at least 92 % | 96.1 % of 50,094 | `scripts/gate_share.py`, same layouts |
| SRAM enabled while idle | never | never in any bench run; checked at the macro pins by the bench with probes | sign-off bench and extra bench |
| Static IR drop | partition 0.5 %, top 1.9 % | partition 0.491 %; top 3.34 % VDD, 2.65 % VSS | sign-off ir, runs 013 and 014 |
| SLVT share | at most 28 % of cells | 15.2 % | `scripts/slvt_share.py`, runs 013 and 014 |
| BIST on the final netlist | every macro passes | passes at both levels | sign-off gatesim, runs 013 and 014 |
| Partition utilization | 62 % | 59.5 % | sign-off placement, run 013 |
| Placed cells | about 336,000 | 335,324 (6 x 45,678 + 61,256) | runs 011 and 014 |
| Router DRC / LVS | clean | partition 0 / pass; top 0 router violations / LVS pass | sign-off routing, lvs |
| Rule deck (sampled windows) | clean | partition pass on 54 of 270 windows; top 50,048 V6 spacing markers in its grid, 18 M4 spacing markers and 1,289 M4 width markers on the kit's macro pins inside the partition copies | sign-off drc, runs 013 and 014 |
| Coverage | 90 % lines and branches | passes at both levels | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | partition 26 / 19 (run 013); top 28 / 17 with the macro-pin extra bench, 25 of 30 by the design's own bench (run 014) | sign-off mutants |
| Equivalence of final netlists | proved | both levels proved | `make equiv-LEVEL` |
| Flat timing across both levels | slack >= 0 | setup -11.7 ps at SS (func, bist, three link outputs); hold +8.7 ps | `scripts/flat_timing.tcl`, run 014 |
| Scan shift | every chain | 4 partition chains, 8 top chains pass | `scripts/scan_shift.sh` |

## Closed and open

Closed in this state of the design:

- Specification (`doc/plan.rst`) with the frozen outline, interface
  (`doc/interface.rst`), integration notes and the review table with findings
  R1 to R24 and N1 to N9.
- Python reference model with its tests, including the multi-pass transform
  against the direct one and the pass-root rule.
- Full RTL of both levels at MUL_WIDTH 64, chosen because the placed total is
  nearest 336,000 at the top of its range, and any narrower array halves the
  throughput below the specification's goal.
- The testbench: twelve runs, all passing in both simulators, with the stated
  throughput, and the same runs as an extra bench with probes bound into the
  macro models.
- Partition layout to GDS: whole sign-off passes (run 013).
- Top layout from a clean build: a 50.544 um spine, the plan's trunk and
  gates, the spine's tree balanced to the partitions, routed with no router
  violation, LVS and gate-level runs passing (runs 013 and 014).

Open, each listed in `signoff/pending` with its figure unless said otherwise:

- Hold at the link inputs of the top misses by up to 18.3 ps at the fast
  corner, and the input link's registers clock up to 48 ps after the spine's
  mean (35.7 ps allowed for registers on port paths). Their branch of the
  spine's gated tree runs five stages of long wires to the south-west of the
  spine. Sign-off also gives port paths no common-path credit, so the 20 ps
  that the layout's hold rounds left on these paths read 37 ps less. Five
  approaches were tried (run 014): a hold margin on every path, a tighter
  input budget in the repair, delay cells at the registers' pins (kept),
  spine trees built for 20 ps of skew, and delay cells aimed at 45 ps of
  hold. The next is a tree branch of its own for the input link's
  registers.
- One internal setup endpoint of the output link misses by 2.65 ps.
- The rule deck finds V6 cuts 66 nm apart in the top grid's M2 to M7 via
  stacks (a cut pitch of at least 78 nm is needed on that connection), and 18
  M4 spacing markers at the west ends of a twiddle bank's supply pins inside
  the partition copies, not yet traced to a shape of the project's own.
- Tool: the deck's 1,289 M4 width markers (M4.W.3) all lie on the M4 supply
  pins of the kit's fakeram and fakeregfile abstracts, 96 nm tall, which the
  sign-off takes as the layout of those black boxes. The project's own check
  `make kit-pin-markers` (`scripts/kit_pin_markers.py`) stands in: it reads
  the sign-off's rule reports and passes only if every marker of the rule
  lies on those pins, and it failed on the M4 spacing markers, which do not.
  The partition's own check sampled 54 of its 270 windows and drew none of
  these markers.
- The top's static drop (3.34 % VDD, 2.65 % VSS) is over its 1.9 % share. The
  spine's rails reach M7 through via stacks alone, and the M7 straps carry the
  spine's current up to 25 um to M8. Repeating the M8 strap pairs at a third of the
  bump pitch and adding M7 straps at the spine's west edge and in the west
  channels brought the drop to 1.47 % (VDD) and 1.36 % (VSS) on a trial build
  (commit 134ab64, undone in the next commit), but that build missed setup by
  89 to 154 ps after its repair rounds, so the grid of run 014 stays until
  the two meet together (run 015). A V6 cut pitch of 78 nm in the M2 to M7
  stacks cleared the V6 spacing markers on such a build, whose setup then
  read -668 ps: the top's timing moves a lot with any change of the grid.
- Flat setup across both levels misses by 11.7 ps on three link outputs.
- Mutants: the sign-off counts the macro-pin bench as an extra bench, which a
  release run leaves out. By the design's own bench the top catches 25 of 30
  mutants (83.3 %, against 85 %). The three that only the extra bench catches
  (a tile bank enabled while idle, BIST writes in its read cycles, partition
  gates held open) show only at the macro pins, which the sign-off bars the
  design's own bench from reaching. This is not a pending row, because the
  check passes as configured. The two survivors (stage two's read start and
  the ingress lane pair) need states that no run reached.
- Write-back starvation with one partition and sparse input (review case N9)
  costs one cycle in a few 8-column windows.
- The locked planned cell counts are twice the specification's estimates.

## RTL freeze

RTL freeze is declared at commit 9aa2c47. The last changes were the input
link taking each beat on every datapath clock edge, which removed in_valid's
fanout from the slow-corner input path, and the arming of the partition's
simulation assertions after the first reset, which the gate-level runs from a
random start needed. Later RTL changes need a reason from a report, a review
or a failing test. The frozen outline is 403.056 x 475.632 um for the die and
176.256 x 142.56 um for each partition (section 7.1 of the specification).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, review table, layout pictures |
| `model/` | Python reference model and its unit tests |
| `rtl/` | SystemVerilog of both levels; macro models in `rtl/models/` |
| `tb/` | self-checking engine testbench (twelve runs) |
| `tests/` | unit, partition, scan-shift and power-window benches |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | make-driven layout flow: shared scripts and per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |
| `scripts/` | own measurements of the targets that sign-off does not judge |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the
OpenROAD flow's ASAP7 platform, Python 3, and the sign-off command `signoff`,
which judges every level. The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants at both levels, the layout flow at
full size through detailed routing, the early constraint checks, the
placed-layout check and the routed-layout checks, and fails on anything that
`signoff/pending` does not list. On a clean checkout of commit ee93a8b with an
empty HOME it passed all 15 steps in 29 minutes on this machine, and rebuilt
both levels' final DEF identical to the layouts judged above. Other targets:

| Target | Does |
|---|---|
| `make BLOCK=ntt_part all` | partition from RTL to GDS and views |
| `make BLOCK=ntt_top all` | top (builds the partition views first) |
| `make measure` | own checks: gate share, SLVT share, scan shift, clock tree, flat timing, power ratios |
| `make kit-pin-markers` | own check that the top's M4 width markers lie on the kit's macro pins (after a sign-off run) |
| `make signoff` | both levels rebuilt and judged by the sign-off command, then the own checks |
| `python3 -m unittest discover -s model` | reference model tests |
