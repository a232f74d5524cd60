.. ============================================================================
.. 021_router_hooks.rst - router commands in hooks, own checks tightened
.. ============================================================================

=====================================================================
Run 021: the router's own commands in hooks, and stricter own checks
=====================================================================

1 Cause
=======

A reading of the flow scripts and of the own checks against the project's
rules found the following.

- Two settings in ``flow/`` exist only in the router, not in OpenROAD: the
  skew bound of every clock tree call (``flow/lib/cts.tcl`` and the top's
  ``clock_tree.tcl``) and the layer range of the top's clock trunk nets
  (the top's ``clock_tree.tcl`` and ``route.tcl``). The table of runs also
  parsed the synthesis tool's own report format in ``flow/lib/metrics.py``.
- The last repair round of the top (``shift_steps``) kept the link inputs'
  minimum input delay at the 200 ps that the hold rounds use, so its closing
  figures timed those inputs late.
- Several own checks could pass without seeing what they claim. The flat
  timing script dropped the result of its constraint checks, the clock tree
  script left out registers that no clock reaches, the scan trace called
  every flop without scan a reset synchronizer, the power ratio read a
  missing activity count as zero and let 5 % of pins go without activity,
  the seed script took a crash of its fault run as the fault caught, the
  floorplan check skipped unplaced and unsized cells, and the pairing of
  netlists and parasitics let 0.5 % of drivers go without parasitics.
- The short four-state run in which no control output may be unknown after
  reset existed only as checks inside the bench's longer runs.

2 Change
========

The router's own settings moved into two hooks under ``tools/``
(``tree_options.tcl`` and ``trunk_layers.tcl``), and the synthesis report
parsing into ``tools/synth_figures.py``, which the synthesis recipe runs
(commit 019961f). The flow calls the hooks at the same points as the
commands stood (commit df10f2b), so the flow scripts hold OpenROAD commands
only. The last repair round now restores the link inputs' early arrival
after it saves the database and before its figures. CI installs the GDS
viewer's package when it is missing.

The own checks changed as follows (commits e0b320c, daa68e5, 8cc8319 and
a235e94). The flat timing script fails on every constraint finding except
two that it lists with their reasons (five unloaded APB inputs, and the
resets, which are bounded by ``set_max_delay``). The clock tree script
fails on any register or macro clock pin that no clock reaches. The scan
trace accepts a flop off the chains only as a reset synchronizer flop of the
RTL, and the floorplan check does the same. The gate share fails when a
clock reaches a data pin, and each hardened block alone is held to 92 %
too. The power ratio fails on any missing count or unannotated pin. The
seed script accepts its fault run only on a wrong-element verdict. The
floorplan check fails on unplaced or unsized cells and a missing clock pin.
The pairing check fails on any driver with loads that lacks parasitics. The
measurements refuse a database older than an earlier stage's.

A new own check, ``tests/reset/run.sh`` (``make reset-unknowns``, part of
``make measure``), runs the RTL and the final netlists of the partition and
of the top from power-up in the four-state simulator with each reset at its
minimum length and every input idle. It checks at every clock edge after release that
in_credit, out_valid, pready, pslverr and irq at the top, and egr_valid,
the status outputs, bist_done and bist_fail in the partition, are known.

3 Rebuild and sign-off
======================

``make signoff`` ran on a clean checkout of commit df10f2b with an empty
HOME and no environment but PATH. It took 85.5 minutes, with other work on
the machine:

.. code-block:: text

   SIGNOFF PASS ntt_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ntt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   measure: all 9 passed
   real    85m30.760s

The final DEFs are those of run 020 (md5 28d59cf2... for the partition,
06d60371... for the top), so moving the commands into hooks changed no
layout. Every stage's figures are the same as in run 020, and the closing
figures of the ``shift_steps`` round are also unchanged (hold +18.1 ps at
FF in shift), because the link inputs are not the worst hold paths there.
The sign-off figures are the same as in run 020, as the table shows. The
lock check did not apply, because a clean checkout holds no locked copy of
the limits to compare with.

============================  ==============  ==============
Figure                        Run 020         Run 021
============================  ==============  ==============
Partition setup, hold         +3.6, +6.4 ps   +3.6, +6.4 ps
Top setup, hold               +10.1, +13.0 ps +10.1, +13.0 ps
Partition drop                0.491 %         0.491 %
Top drop, power               1.489 %, 517.0  1.489 %, 517.0
                              mW              mW
Mutants, partition            27/30, 19/20    27/30, 19/20
Mutants, top (own bench)      25/30, 16/20    25/30, 16/20
Top cells                     58,807          58,807
============================  ==============  ==============

CI (``.ci/run``) on a clean checkout of commit acccdac, with an empty HOME
and no environment but PATH, passed all 15 steps and rebuilt the same final
DEFs:

.. code-block:: text

   PASS ci/layout/ntt_top
   ci: 15 passed, 0 failed, 0 skipped
   real    23m43.664s

The same rehearsal on commits 4a31cdb, 1699b52, d710b56, 8a6bc7d and
ccba191 passed all 15 steps in 24.7, 26.8, 24.0, 19.4 and 17.2 minutes with
the same final DEFs.

Release runs (``signoff run --release``) on the working tree of commit
37bf031, with the locked limits present, gave the results of run 020: the
partition passes and the top fails on its mutant bar alone, with the same
five survivors (0, 1, 6, 24 and 29), which ``signoff/pending`` lists as a
fault of the command.

.. code-block:: text

   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  mutants      1 of 2 items passed, 792 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL ntt_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The release runs were repeated on the working tree of commit 6c4f867, after
the flow had rebuilt both levels to the same final DEFs (partition 18.9
minutes, top 40.3 minutes). The partition passed all 28 checks again, and
the top failed on its mutant bar alone, with 25 of 30 and the same five
survivors.

They were repeated once more on commit 1aa9b0b, with the sign-off command
and all tools at the same versions, after the flow had found both levels
up to date (same final DEFs). The partition passed all 28 checks (15.6
minutes); the top failed on its mutant bar alone (37.5 minutes), with 25 of
30, one drawn mutant proved equivalent and replaced, and the same five
survivors (0, 1, 6, 24 and 29; control 16 of 20, with the same four).

They were repeated again on commit 1c1f429, with the sign-off command and
all tools at the same versions as before (the command's files unchanged
since the run on commit 26a1389) and both levels up to date (same final
DEFs). The partition passed all 28 checks (12.1 minutes); the top failed on
its mutant bar alone (28.7 minutes), with 25 of 30, one drawn mutant proved
equivalent and replaced, and the same five survivors. The proof logs of
survivors 0, 24 and 29 are empty again under the same 20 s CPU limit.

They were repeated on commit 4b99bf2 as well, again with the command and
all tools unchanged and both levels up to date (same final DEFs). The
partition passed all 28 checks (10.2 minutes); the top failed on its mutant
bar alone (27.6 minutes), with 25 of 30, one drawn mutant proved equivalent
and replaced, and the same five survivors (control 16 of 20).

The seed script was run again after its change, on commit 6c4f867. All 240
runs at seeds 100 to 119 passed in 68 s with four jobs, and its fault run
failed with a wrong element. The 1,200 runs at seeds 120 to 219 passed as
well (``SEEDS``, six jobs, 7.6 minutes).

.. code-block:: text

   PASS  fault_sum  failed as it must: BENCH FAIL pass 0 column 0 element 0 (lane 0): got 64c7caa94f817409, expected 64c7caa94f817415
   240 of 240 runs passed at seeds 100 to 119
   1200 of 1200 runs passed at seeds 120 to 219

A whole top run with ``--record`` on the same tree (commit 3e0b5ec) passed
and renewed the top's figures in ``runs/signoff.csv``, which still held
run 019's (hold +1.1 ps and 7,324.7 um2 of cells, against +13.0 ps and
7,325.1 um2 now):

.. code-block:: text

   SIGNOFF PASS ntt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

4 Own checks
============

``make measure`` with the checks of commit a235e94 ran on the layouts of
this rebuild in 10.6 minutes, and all ten measurements passed with the
figures of run 020:

.. code-block:: text

   PASS gate_share: 96.12 % of 50094 registers behind clock gates (at least 92 %)
   PASS slvt_share: 13.33 % of 332875 cells are SLVT (at most 28 %)
   PASS scan_shift_ntt_part: 4 chains shifted their full length and more
   PASS scan_shift_ntt_top: 8 chains shifted their full length and more
   PASS part_clock: insertion 237.5 ps (at most 290) and skew 30.4 ps (at most 120) over 7203 sinks at the slow corner
   PASS flat_clock: insertion 575.1 ps (at most 640) and skew 66.5 ps (at most 120) over 49618 sinks at the slow corner
   Other clock       560 sinks on pclk, not measured
   PASS part_flat func slow: setup 0.1 ps, hold 22.6 ps
   PASS flat func slow: setup 4.5 ps, hold 22.6 ps
   PASS flat func fast: setup 133.7 ps, hold 8.7 ps
   PASS power_idle: 1.8 % of full load (at most 15 %)
   PASS power_three: 48.4 % of full load (at most 60 %)
   PASS  part_reset_tb  checked 399 clk edges after reset
   PASS  top_reset_tb  checked 476 clk and 28 pclk edges after reset
   measure: all 10 passed

The reset check then gained the final netlists, and ``make reset-unknowns``
on the same layouts gave:

.. code-block:: text

   PASS  part_reset_tb  RTL  checked 399 clk edges after reset
   PASS  top_reset_tb  RTL  checked 476 clk and 28 pclk edges after reset
   PASS  part_reset_tb  netlist  checked 399 clk edges after reset
   PASS  top_reset_tb  netlist  checked 476 clk and 28 pclk edges after reset
   all reset runs passed

The stricter checks also report what they accounted for. The scan trace
found 6,956 of 6,956 scan flops of the top and 7,185 of 7,185 of the
partition on the chains, with the top's four reset synchronizer flops the
only flops without scan. The partition alone has 98.34 % of its registers
behind its own gates. The power runs annotated 1,301,266 of 1,301,266 cell
pins. The flat sessions list their expected constraint findings, and the
10 drivers without parasitics in the partition and 82 in the flat top all
drive nothing.

5 Own checks on bad inputs
==========================

Each own check ran once on a bad input, with the command that ``make``
gives it pointed at a doctored copy. The bad inputs were not kept in the
repository. The results are listed below.

==============================  ==============================================  =========================================
Check                           Bad input                                       Result
==============================  ==============================================  =========================================
gate share                      a clock net on a register's data pin            FAIL, a clock reaches 1 data pins
gate share                      root gates made buffers and the partition's     FAIL, 0.00 % of 50,094
                                registers on its clock port
gate share, block alone         only the partition's registers ahead of its     FAIL, ntt_part alone 0.00 % of 7,189
                                own gates (passed at 96.12 % before daa68e5)
SLVT share                      every partition cell renamed to SLVT            FAIL, 84.61 %
scan shift, partition           scan enable of every scan flop tied low         FAIL, 4 of 4 chains did not shift
scan shift, top                 an added flop without scan in the register      FAIL, 1 flop has no scan and is not in a
                                file                                            reset synchronizer
clock tree, partition           one register's clock pin on an undriven net     FAIL, 1 clock pin reached by no clock
clock tree, flat                one macro's clock pin on an undriven net        FAIL, 6 clock pins reached by no clock
flat timing, partition          the data outputs' output delays removed         FAIL, 802 constraint findings
flat timing, flat               clk at 600 ps                                   FAIL, setup -109.5 ps
power ratio                     the seven root clock gates held open            FAIL, idle 17.8 %
parasitic pairing               every second net of the partition's SPEF        FAIL, 25,827 drivers with loads
                                removed
parasitic pairing               one loaded net's parasitics removed (passed     FAIL, 1 driver with loads
                                under the old 0.5 % tolerance)
floorplan, partition            a tile bank unplaced and the clk pin removed    FAIL, macros, keep-outs and pins
floorplan, top                  one partition flipped, one cell of an unknown   FAIL, partitions and keep-outs
                                master
floorplan, top chains           a reset synchronizer flop renamed into the      FAIL, 1 flop off the chains
                                register file
bump feed points                one VDD feed point moved                        FAIL, file is not that of the outline
CI pending rule                 a pending row for a step that passes            FAIL, passes, so its pending row must go
unit benches                    one term of the Booth recoder removed           FAIL, 4 unit runs failed
seeds, fault run                a fault copy that does not compile (passed as   FAIL, failed for another cause
                                "failed as it must" before e0b320c)
reset check, RTL                the reset of link_tx's beat pipeline and of     FAIL, out_valid and sts_idle unknown
                                part_ctrl's sts_idle removed                    after reset
reset check, netlist            the D input of the partition's sts_idle flop    FAIL in the partition's run, sts_idle
                                made unknown in its final netlist               unknown (the top's outputs stay known)
measurements                    5_route.odb newer than 6_final.odb              Error, the layout is stale
==============================  ==============================================  =========================================

6 Not checked, and open
=======================

- Holding only the six partition gates open raises idle power to 13.2 %,
  inside the 15 % target, so the power check passes that design; with the
  spine's gate open too it fails at 17.8 %.
- A CI step that ``signoff/pending`` lists counts as open whatever made it
  fail. No current pending row names a CI step.
- The power check's handling of a missing activity count was run only by
  calling its reader on a doctored activity file, because the check writes
  its activity files itself.
