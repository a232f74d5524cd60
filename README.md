# Ornanse-NTT

Ornanse-NTT is a radix-64 number-theoretic transform engine over the Goldilocks
field (p = 2^64 - 2^32 + 1) for a STARK prover. It runs at 1.4 GHz in ASAP7.
A top spine deals 64-element columns from a 384-bit credit link to six
identical hardened partitions, each of which transforms one column every 64
cycles with two radix-8 shift stages, an inter-stage rotation, two transposes
and a 64-bit modular multiplier for the twiddles. A 2^24-point transform takes
about 11.2 million cycles with batches of 16 or more.

![Routed top: six partitions beside the spine](doc/ntt_top_layout.png)

**The design is not signed off.** The partition passes every sign-off check
but one port-buffer item, which an ECO has since fixed (the whole run on the
final partition layout was not repeated). The top routes clean and has open
items listed below.

## Targets and measured results

The figures come from commit 1fae903 (layout scripts and RTL as built; the README and pending list followed) and the runs named in the last
column (records in `runs/`). "Sign-off" is the `signoff` command; the other
figures come from the project's own scripts under `scripts/`.

| Target | Specification | Measured | Run or source |
|---|---|---|---|
| Throughput, 2^24 points | at most 11,300,000 cycles | 11,184,811 | bench run `test=workload` (sign-off bench) |
| Setup at SS, 714 ps, 5 % OCV | slack >= 0 | partition +3.6 ps; top -1.6 ps (1 endpoint, input link) | sign-off slack, runs 011 and 010 |
| Hold at FF | slack >= 0 | partition +6.4 ps; top -0.2 ps (1 endpoint, shift) | sign-off slack, runs 011 and 010 |
| Port budgets | in 290 ps, out 320 ps, APB 4.5 ns | in the constraints; top input link 1.6 ps short | sign-off sdc and slack, run 010 |
| Clock insertion, flat | at most 640 ps | 552 ps (partition alone 240 ps of its 290) | `scripts/clock_tree.tcl` on run 010 with run 008 |
| Clock skew, flat | at most 120 ps | 46 ps | same |
| Idle power | at most 15 % of full load | 1.9 % | `scripts/power_ratio.py` on runs 008 and 010 |
| Three partitions busy | at most 60 % of full load | 48.5 % | same |
| Flops behind clock gates | at least 92 % | 96.1 % of 50,094 | `scripts/gate_share.py`, same layouts |
| SRAM enabled while idle | never | never in any bench run | RTL assertion in the partition |
| Static IR drop | partition 0.5 %, top 1.9 % | partition 0.491 %; top 3.48 % (VDD) | sign-off ir, runs 011 and 010 |
| SLVT share | at most 28 % of cells | 17.6 % | `scripts/slvt_share.py`, runs 008 and 010 |
| BIST on the final netlist | every macro passes | partition netlist passes; top netlist runs blocked (see open items) | sign-off gatesim, runs 011 and 010 |
| Partition utilization | 62 % | 59.5 % | sign-off placement, run 011 |
| Placed cells | about 336,000 | 335,858 (6 x 45,678 + 61,790) | runs 011 and 010 |
| Router DRC / LVS | clean | partition 0 / pass; top 0 / one short | sign-off routing, drc, lvs |
| Coverage | 90 % lines and branches | 99.5 % / 99.7 % | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | partition 26 / 19; top 25 / 16 | sign-off mutants |
| Equivalence of final netlists | proved | both levels proved | `make equiv-LEVEL` |
| Flat timing across both levels | slack >= 0 | setup -2.2 ps at SS (func, bist); hold +8.7 ps | `scripts/flat_timing.tcl` on the final layouts |
| Scan shift | every chain | 4 partition chains, 8 top chains pass | `scripts/scan_shift.sh` |

## Closed and open

Closed in this state of the design:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), integration
  notes and the review table with findings R1 to R24 and N1 to N9.
- Python reference model with its tests, including the multi-pass transform
  against the direct one and the pass-root rule.
- Full RTL of both levels at MUL_WIDTH 64, chosen because the placed total
  (335,858 cells) is nearest 336,000 at the top of its range, and any narrower
  array halves the throughput below the specification's goal.
- The testbench: twelve runs, all passing in both simulators, with the stated
  throughput.
- Partition layout to GDS (run 011): every sign-off check passed in the last
  whole run except three scan output buffers, which the scripted ECO adds.
- Top layout with the plan's clock trunk and gates, routed with no router
  violation (run 010).

Open, each listed in `signoff/pending` with its figure:

- A fresh build of the top from a clean checkout overflows global routing in
  the middle of the spine with the final partition views (run 012), so CI's
  layout, route and equivalence steps of the top are listed as open.
- The top's static drop (3.48 %) is over its 1.9 % share, because the spine's
  rails reach M7 through via stacks only. M5 and M6 straps in the spine are
  the next change.
- One VDD to VSS short in the top's GDS is not located, and the top's GDS must
  be merged again with the final partition.
- Gate-level runs of the top stop at time 0 on the partition's assertions,
  which see a random reset register before the reset pipeline reaches the
  partition.
- Eleven APB inputs of the top have no port buffer.
- One input-link endpoint misses setup by 1.6 ps and one shift endpoint misses
  hold by 0.2 ps at the top.
- The top catches 25 of 30 mutants; the five survivors change nothing at the
  ports (record in `signoff/pending`).
- A whole sign-off of the top has not finished on this machine: two runs ran
  out of memory while other jobs shared it.
- Write-back starvation with one partition and sparse input (review case N9)
  costs one cycle in a few 8-column windows.
- The locked planned cell counts are twice the specification's estimates.

RTL freeze is not declared yet, because the input-link setup path and the
assertions in gate-level runs may still need RTL changes. The current outline
is 392.256 x 475.632 um for the die and 176.256 x 142.56 um for each
partition.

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
`signoff/pending` does not list. Other targets:

| Target | Does |
|---|---|
| `make BLOCK=ntt_part all` | partition from RTL to GDS and views |
| `make BLOCK=ntt_top all` | top (builds the partition views first) |
| `make measure` | own checks: gate share, SLVT share, scan shift, clock tree, flat timing, power ratios |
| `make signoff` | both levels rebuilt and judged by the sign-off command, then the own checks |
| `python3 -m unittest discover -s model` | reference model tests |
