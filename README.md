# Ornanse-NTT

Ornanse-NTT is a radix-64 number-theoretic transform engine over the Goldilocks
field (p = 2^64 - 2^32 + 1) for a STARK prover. It runs at 1.4 GHz in ASAP7.
A top spine deals 64-element columns from a 384-bit credit link to six
identical hardened partitions, each of which transforms one column every 64
cycles with two radix-8 shift stages, an inter-stage rotation, two transposes
and a 64-bit modular multiplier for the twiddles. A 2^24-point transform takes
about 11.2 million cycles with batches of 16 or more.

![Routed top of run 022: six partitions beside the spine](doc/ntt_top_layout.png)

The sign-off command (`signoff run`) on the layouts of run 022 (final DEFs
unchanged since commit 24d2cd4), run on commits 9a6dbdd, e41182d and
c7ba9ab, gave SIGNOFF PASS at both levels with the same figures, and every
own check passed (`make measure`, last on commit 7e580ec). CI on a clean
checkout of commit d785e2a rebuilt the same final layouts. The release run (`signoff run --release`, run 022, last on
commit c7ba9ab) passes the partition and fails the top on its mutant bar
only, which `signoff/pending` lists as a fault of the command. The design is
therefore not signed off for release. The pending list also holds the locked
planned cell counts, which misstate the specification's estimates. RTL freeze
is declared (section 4).

## 1 Targets and measured results

The figures come from the layouts of run 022 (final DEFs unchanged since
commit 24d2cd4), and from the runs named in the last column (records in
`runs/`). The sign-off
figures come from `signoff run` at both levels on that build (the partition
on commit 9a6dbdd, the top with `--record` on the same files). "Sign-off" is
the `signoff` command; the other figures come from the project's own scripts
under `scripts/` and `tests/reset/` (`make measure` at commit 24d2cd4 on the
same layouts). The targets and results are listed below.

| Target | Specification | Measured | Run or source |
|---|---|---|---|
| Throughput, 2^24 points | at most 11,300,000 cycles | 11,184,811 | sign-off bench (`test=workload`), run 022 |
| Setup at SS, 714 ps, 5 % OCV (10 % on the macros) | slack >= 0 | partition +4.5 ps; top +10.4 ps (into a link output register) (estimate) | sign-off slack, run 022 |
| Hold at FF | slack >= 0 | partition +7.3 ps in every mode; top +12.2 ps (func, a link input), +14.8 ps (shift), with every register timed in shift (estimate) | sign-off slack, run 022 |
| Port budgets | in 290 ps, out 320 ps, APB 4.5 ns | in the constraints and met at every corner and mode | sign-off sdc and slack, run 022 |
| Port register skew | within 35.7 ps of the mean | all 777 within; worst 17.9 ps at SS, 19.0 ps at FF | sign-off clocks, run 022 |
| Clock insertion, flat | at most 640 ps | 555 ps (partition alone 238 ps of its 290) (estimate) | `scripts/clock_tree.tcl`, run 022 |
| Clock skew, flat | at most 120 ps | 53.4 ps (spine registers 502 to 542 ps, partitions' 513 to 555 ps at SS) (estimate) | same |
| Idle power | at most 15 % of full load | 1.9 % (standard cells, typical corner) | `scripts/power_ratio.py`, run 022 |
| Three partitions busy | at most 60 % of full load | 48.5 % (standard cells, typical corner) | same |
| Flops behind clock gates | at least 92 % | 96.1 % of 50,094 (the partition alone 98.3 % of 7,189 behind its own gates, also held to 92 %) | `scripts/gate_share.py`, run 022 |
| SRAM enabled while idle | never | never in any bench run; checked at the macro pins by the bench with probes | sign-off bench and extra bench, run 022 |
| Static IR drop | partition 0.5 %, top 1.9 % | partition 0.491 %; top 1.838 % VDD, 1.041 % VSS, with the partitions at their own power (estimate) | sign-off ir, run 022 |
| SLVT share | at most 28 % of cells | 13.5 % | `scripts/slvt_share.py`, run 022 |
| BIST on the final netlist | every macro passes | passes at both levels | sign-off gatesim, run 022 |
| Partition utilization | 62 % | 59.5 % (the floorplan check accepts 55 to 65 %) | sign-off placement, run 022 |
| Placed cells | about 336,000 | 328,887 (6 x 45,679 + 54,813) | run 022 |
| Router DRC / LVS | clean | 0 router violations and LVS pass at both levels, with the limits of section 2 | sign-off routing, lvs, run 022 |
| Rule deck (sampled windows) | clean | partition pass on 54 of 270 windows and top pass on 394 of 1,968 windows (run 022), as on the layouts of runs 018 to 020. Before run 018, three draws found 633 to 1,591 M4 width markers on the partition's via pads | sign-off drc, runs 018 to 022 |
| Coverage | 90 % lines and branches | partition 99.5 % lines, 99.7 % branches; top 99.5 % and 99.3 % | sign-off coverage, run 022 |
| Mutants | 26 of 30, 14 of 20 control | partition 27 / 19; top 28 / 17 with the macro-pin extra bench, 25 / 16 by the design's own bench | sign-off mutants, run 022 |
| Equivalence of final netlists | proved | both levels proved with scan_en = 0 and test_mode = 0, scan outputs not compared | sign-off equiv, run 022 |
| Flat timing across both levels | slack >= 0 | setup +0.7 ps at SS (a link output) and hold +8.7 ps at FF, every mode and corner (estimate) | `scripts/flat_timing.tcl`, run 022 |
| Scan shift | every chain | 4 partition chains, 8 top chains pass; under the shift constraints tclk reaches all 7,199 partition and 6,966 top clock pins | `scripts/scan_shift.sh`, `scripts/shift_clocks.tcl`, run 022 |
| Control outputs after reset | never unknown (four-state simulation) | known at every clock edge after each level's resets of minimum length, in the RTL and the final netlists of both levels | `tests/reset/run.sh`, run 022 |

The figures marked as estimates rest on the Liberty of the SRAM macros
(fakeram_256x128, fakeram_256x64 and fakeregfile_64x64), which the kit gives
for the typical corner only and which is used at the slow and fast corners
as well. The partition's constraints derate the macros by 10 % in place of
5 % for that reason. The top's sign-off times each partition through the
partition's own Liberty views, and the drop counts the macros' power from
their typical Liberty. The power ratios count standard cells only, at the
typical corner, so they do not rest on the macro model.

## 2 What the sign-off leaves out

The sign-off prints a note for what each check leaves out, and the notes
that matter to the block owner and to chip integration are listed below
(the sign-off runs of run 022 on commit 9a6dbdd).

| Check | Left out |
|---|---|
| equiv, rtl | compared only with scan_en = 0 and test_mode = 0, and the scan outputs are not compared |
| lvs | ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted. In the partition the macros are black boxes taken as their LEF pins, and the top traces each partition to its pins without checking inside |
| drc | the deck runs on a sample of windows (54 of the partition's 270, 394 of the top's 1,968), and `--seed` draws others. Markers in rules that stock blocks break too are not judged (47,713 in 11 rules in the partition, 510,021 in 15 at the top). In the partition the macros are black boxes taken as their LEF pins |
| antenna | not applicable, because the kit has no antenna rules |
| ir | static, with ideal supplies (the partition's M6 supply pin shapes, the top's bump points) |
| power | activity comes from a run without cell delays, so glitch power is left out. The macros' power is only what their Liberty states, so power and drop are estimates. At the top each partition counts with the 79.53 mW of its own run |
| slack | partition paths that touch the macros are estimates, since the macros' timing views are typical only. The top is timed by the partition's Liberty views, not flat, and the own flat timing check stands in |
| corners | one set of RC rules serves the slow and the fast corner |
| crossings | structure only. Gray coding, pulse widths and the data's stability are left to the bench, and paths along the scan chains are not searched, since scan_en and scan_in are taken as 0 |
| frozen, rebuilt, faults | not applicable, because the configuration freezes nothing, lists no rebuilt view and lists no fault for the run |
| levels, goals | not applicable in the partition, because no macro in it is a hardened block and its configuration gives no goal a bound |
| lock | compared with the locked limits in the runs of run 022, which had them; a clean checkout has no locked copy, and there the check does not apply |

## 3 Closed and open

Closed in this state of the design:

- Engine specification with the frozen outline, interface specification,
  chip integration notes and the design review table with findings R1 to R24
  and N1 to N9.
- Python reference model with its tests, including the multi-pass transform
  against the direct one and the pass-root rule.
- Full RTL of both levels at MUL_WIDTH 64, chosen because the placed total is
  nearest 336,000 at the top of its range, and any narrower array halves the
  throughput below the specification's goal.
- The testbench: twelve runs, all passing in both simulators, with the stated
  throughput, and the same runs as an extra bench with probes bound into the
  macro models. At 20 further seeds each (`tests/seeds/run.sh` on commit
  6c4f867, four-state simulator) all 240 runs pass, as do all 1,200 runs at
  seeds 120 to 219 (`SEEDS`), and the run with a fault in the reduction fails
  with a wrong element, as it must (run 021).
- Partition layout to GDS: whole sign-off passes (runs 018 and 022).
- Top layout from a clean build with the link registers in the spine, as the
  specification places them: whole sign-off passes (runs 020 and 022), with setup,
  hold, port budgets and port skew met in every mode and corner, static drop
  within its share on both nets (estimates, section 1), no router violation,
  and LVS, equivalence, gate-level runs and the rule deck passing within the
  limits of section 2. The vias from the partition's straps onto the SRAM
  supply bars have 72 nm M4 pads, since the 96 nm pads that the grid
  generator draws broke the M4 width rule wherever the partition stands as a
  block (run 018). A placement round on the routed top moves the one link
  register that placement leaves far west of the spine into it, and the
  spine's large clock buffers off the edge strips that the rails feed from
  one side.
- Flat timing across both levels (own check, an estimate) in every mode and
  corner (run 019): the spine's trees start two delay buffers later, within about
  70 ps of the partitions' registers, the APB tree one delay cell later to
  match them in shift, and a round on the routed top removes surplus hold
  cells from the link inputs.
- Hold of the scan steps from the register file into the spine (run 020):
  a last round on the routed top puts delay cells at their scan inputs,
  since sign-off reads the capture side's trunk about 17 ps slower than the
  layout session.
- Shift timing of every register (run 022): both levels leave scan_en free
  in shift, so sign-off times every register and, at the top, every
  partition clock pin against tclk at the slow and fast corners. The
  partition's scan_in floor of 60 ps holds for the top's ports, which drive
  partitions 0 and 3, as well as for the lockup latches, and the top times
  the step from its ports into those partitions (+30.3 ps of hold at FF).
  The own check `scripts/shift_clocks.tcl` fails when the shift constraints
  leave any register clock pin without both edges of tclk.
- The flow scripts hold OpenROAD commands only. The router's own settings
  (the clock trees' skew bound and the top's trunk layers) and the parsing
  of the synthesis reports stand in `tools/`, and the flow rebuilt both
  levels with them to the same final layouts (run 021).
- Own checks that fail where they cannot see what they claim, each seen to
  fail on a bad input (runs 021 and 022), and a four-state run of both levels' RTL
  and final netlists in which no control output is unknown after reset
  (`tests/reset/`).

Open, the first and the last listed in `signoff/pending` with their figures:

- Mutants at a release: the sign-off counts the macro-pin bench as an extra
  bench, which a release run leaves out. By the design's own bench the top
  catches 25 of 30 mutants (83.3 %, against 26) and 16 of 20 in control
  logic. The three that only the extra bench catches (a tile bank enabled
  while idle, BIST writes in its read cycles, partition gates held open)
  change only macro pins or clock-gate enables, which the design's own bench
  may not reach. The sign-off's proofs, which could prove the third equivalent
  and set the first aside as an idle macro-pin change, end undecided at a
  CPU limit of 20 s, and `patience = 10` left that limit as it was (a
  mutants run with `patience = 10` on commit 26a1389 caught 25 of 30 again,
  as did the top's repeated release run on that commit, run 020, on commits
  37bf031, 6c4f867, 1aa9b0b, 1c1f429 and 4b99bf2, run 021, and on commits
  3ec91e3, f26923e and c7ba9ab, run 022). The row is therefore marked as a fault of
  the command, and the macro-pin bench stands in. The other two survivors
  differ in no state that a legal input reaches at MUL_WIDTH 64: stage two's read start (it waits for its output
  half only after reading group 0) and the ingress lane pair (the fill
  counter is 0 at every column start). The regular run passes.
- Thin margins, met but not wide, and all estimates (section 1): the
  partition's setup at SS is +4.5 ps (a scan input against its budget, and
  its own flat check reads +0.1 ps on the same budgets), flat setup at SS
  is +0.7 ps (a link output, `u_link_tx.out_data[158]`), the top's drop
  on VDD is 1.838 % against 1.9 % (run 022), and the top's share of the
  clock tree is at its 310 ps budget (304 to 314 ps at SS to the partitions'
  first clock buffers, up to 6.6 ps of which lies inside the partition, from
  an own flat session on the run 022 netlists that is not part of `make
  measure`). The partition's
  worst path in func and bist ends on a scan flop's scan input, which those
  modes never select because scan_en is held low, but the timer still
  checks it, since the kit's scan flop models also give that setup check
  without a condition on the scan enable.
  The next paths are a register-to-register path of the stage-one reduction
  at +9.9 ps and the twiddle write data input at +10.2 ps (sign-off), and
  in the own check an egress request input at +4.3 ps and an ingress input
  at +4.5 ps (run 022).
- The partition's scan_in floor of 60 ps lies 5 ps under the earliest change
  that flat timing finds at partitions 0 and 3, which take scan_in from the
  top's ports (65 ps after the partition's mean clock arrival at FF, run
  022). The top's own timing of that step has +30.3 ps of hold.
- Write-back starvation with one partition and sparse input (review case N9)
  costs one cycle in an 8-column window (513 cycles) in the partition
  testbench's sweep with `+gap=35`, which is not among the committed runs.
  The top's single run checks the rate of a sparse-input job over 78
  columns, which meets it.
- The idle power check has little room against one fault: with only the six
  partition gates held open, idle power rises to 13.2 % of full load, inside
  the 15 % target, so that check alone would pass such a design (run 021).
  With the spine's gate open as well it reads 17.8 % and fails.
- A start that the sequencer rejects can complete without PSLVERR when
  `rst_n` falls within about 20 ns after the decision, because the clk reset
  clears the rejection flag before the pclk side reads it with the
  synchronized acknowledge, as the interface specification states (section
  6). A bench run with an uncommitted probe that pulsed `rst_n` 40 clk cycles
  long just after a rejecting decision showed it. The reset leaves no job or
  BIST running, but software cannot tell such a rejection from an accepted
  start that the reset aborted. Keeping the flag out of the clk reset would
  remove it, and the frozen RTL does not.
- The locked planned cell counts are twice the specification's estimates.

## 4 RTL freeze

RTL freeze is declared at commit 9aa2c47. The last changes were the input
link taking each beat on every datapath clock edge, which removed in_valid's
fanout from the slow-corner input path, and the arming of the partition's
simulation assertions after the first reset, which the gate-level runs from a
random start needed. Later RTL changes need a reason from a report, a review
or a failing test. The frozen outline is 403.056 x 475.632 um for the die and
176.256 x 142.56 um for each partition (section 7.1 of the specification).

## 5 Layout of the repository

The folders of the repository are listed below.

| Folder | Content |
|---|---|
| `doc/` | engine and interface specifications, chip integration notes, design review, layout pictures |
| `model/` | Python reference model and its unit tests |
| `rtl/` | SystemVerilog of both levels; macro models in `rtl/models/` |
| `tb/` | self-checking engine testbench (twelve runs) |
| `tests/` | unit, partition, scan-shift and power-window benches, and the engine bench at further seeds |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | make-driven layout flow: shared scripts and per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |
| `scripts/` | own measurements of the targets that sign-off does not judge |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## 6 Building and testing

The project needs the installed tools that the Tools README in `tools/`
names, the OpenROAD flow's ASAP7 platform, Python 3, and the sign-off command
`signoff`, which judges every level. The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants at both levels, the layout flow at
full size through detailed routing, the early constraint checks, the
placed-layout check, the routed-layout checks and the shift clock check, and
fails on anything that `signoff/pending` does not list. On a clean checkout
of commit d785e2a with an empty HOME and no other environment than PATH it
passed all 17 steps in 24.1 minutes alone (37.1 minutes beside a release run
on commit c7ba9ab), and rebuilt both levels' final DEF identical to the
layouts judged above (run 022). The other make targets and scripts are
listed below.

| Target | Does |
|---|---|
| `make BLOCK=ntt_part all` | partition from RTL to GDS and views |
| `make BLOCK=ntt_top all` | top (builds the partition views first) |
| `make measure` | own checks: gate share, SLVT share, scan shift, shift clocks, clock tree, flat timing, power ratios, control outputs after reset |
| `make signoff` | both levels rebuilt and judged by the sign-off command, then the own checks |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level in `build/handoff/` |
| `python3 -m unittest discover -s model` | reference model tests |
| `tests/seeds/run.sh` | the twelve bench runs at seeds 100 to 119 in the four-state simulator (`SEEDS`, `JOBS`), and one run with a fault that must fail |
