.. ============================================================================
.. 020_register_file_scan_steps.rst - hold on the register file's scan steps
.. ============================================================================

=================================================================
Run 020: delay cells on the scan steps from the register file
=================================================================

1 Cause
=======

Run 019 passed the top's whole sign-off with +1.1 ps of hold at FF in
shift, the thinnest margin of either level. The five worst paths were scan
steps from the register file into the sequencer
(``u_apb_regs.fail_copy[*]`` to ``u_seq.bist_result[*]/SI``). In shift both
ends carry tclk, but the launch comes down the APB tree's delay chain and
the capture down the spine's trunk, and the two share only the clock port.

The layout session read the worst step at +18.6 ps, sign-off at +1.1 ps.
The launch clock agreed within 1.1 ps (331.6 against 332.7 ps). The capture
clock did not: 348.8 ps in the session against 366.1 ps in sign-off, with
the difference on the buffers that drive the trunk's long wires
(``clk_trunk_mid`` +5.4 ps, ``clk_trunk_centre`` +5.2 ps,
``clkbuf_2_1_0_clk_spine_free_delay_1_out`` +7.3 ps).

2 Change
========

A last round on the routed top, ``shift_steps``, loads shift at the fast
corner and puts delay cells (HB1 or HB2) at the scan input pin of each
spine register whose scan step comes from the register file, until the
session reads 30 ps of hold there (``flow/ntt_top/route_eco.tcl``). The scan
input pin carries no functional path. The round found seven such steps
under 30 ps and added one cell to each. The rounds before it gave the same
figures as in run 019, and the router reported no violation.

3 Sign-off
==========

The partition is that of run 018. The top's whole sign-off ran on this
build at commit d419d9d, without ``--record``:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 394 of the die's 1968 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   figures: cell_area_um2=7325.1 power_mw=517.02 setup_slack_ns=0.010079
   hold_slack_ns=0.012963
   SIGNOFF PASS ntt_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The table compares the top's figures with run 019.

==============================  ==================  ==================
Figure                          Run 019             Run 020
==============================  ==================  ==================
Hold at FF, shift               +1.1 ps             +13.0 ps
Hold at FF, func                +16.4 ps            +16.4 ps
Setup at SS, func               +10.1 ps            +10.1 ps
Worst link port register skew   20.0 ps             20.0 ps
Drop on VDD / VSS               1.489 / 1.093 %     1.489 / 1.093 %
Top cells                       58,800              58,807
==============================  ==================  ==================

The rule deck alone passed on the second draw of 394 windows as well
(``--only drc --seed 1``), as on run 019's layout.

The worst shift path is now the step from ``u_apb_regs.fail_copy[23]`` to
``u_seq.bist_result[30]``, which had 30 ps or more in the session and got
no cell.

4 Own checks and CI
===================

``make measure`` on this build passed all nine checks with the figures of
run 019 (flat setup +4.5 ps at SS, flat hold +8.7 ps at FF in every mode,
flat insertion 575.1 ps and skew 66.5 ps, SLVT 13.33 % of 332,875 cells,
idle 1.8 % and three partitions 48.4 % of full load).

CI (``.ci/run``) on a clean checkout of commit d419d9d, with an empty HOME
and no environment but PATH, passed all 15 steps in 25 minutes and rebuilt
the top's final DEF identical to this build's (06d60371...) and the
partition's as before (28d59cf2...).

5 Sign-off from a clean checkout
================================

``make signoff`` ran on a clean checkout of commit a0d2c79 (the flow of
commit d419d9d), with an empty HOME and no environment but PATH, at four
threads. It rebuilt both levels from their RTL to GDS, ran the whole
sign-off on each and then ``make measure``, in 61 minutes:

.. code-block:: text

   SIGNOFF PASS ntt_part: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS ntt_top: 29 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults
   measure: all 9 passed

The final DEFs equal this build's (top 06d60371..., partition
28d59cf2...), and every figure above came out the same. The lock check
had no locked copy of the limits to compare with in that checkout and did
not apply. It passed in the runs of the working tree (the top here, the
partition in run 018) and in the release runs of section 6.

Both rehearsals were repeated on another machine of the same kind, on clean
checkouts of commit 8d0a3c2, with an empty HOME and no environment but PATH,
at four threads. CI passed all 15 steps in 26 minutes. ``make signoff``
gave the same two SIGNOFF PASS lines and ``measure: all 9 passed`` in 67
minutes. Both final DEFs again equal this build's (top 06d60371...,
partition 28d59cf2...).

6 Release runs
==============

``signoff run --release`` ran on this build's layouts (rebuilt from commit
8d0a3c2 and unchanged since), with the lock in place, on commit 4992783:

.. code-block:: text

   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   FAIL  mutants      1 of 2 items passed, 1813 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
           proved equivalent)
   SIGNOFF FAIL ntt_top (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, rebuilt, faults

The partition passes its release bars. The top misses only the mutant bar,
which the release row of the pending list explains: without the macro-pin
bench the five survivors of run 017 stay, and the sign-off's proofs on
them end at their CPU limit.

The top's release run was repeated on commit 26a1389, the same layouts and
the same sign-off command (1.6d), together with a mutants run of a copy of
the configuration with ``patience = 10`` and no extra bench:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2021 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
           proved equivalent)
   SIGNOFF FAIL ntt_top (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, rebuilt, faults

The same five mutants survive in both. The proof commands for 0, 24 and 29
still run under ``prlimit --cpu=20`` with ``patience = 10`` and end with
empty logs, so the row stays a fault of the command.

7 Partition views and parasitics
================================

The partition's timing views are written one corner a session from the
routed database, with the constraints' driving cells left out. In the views
of this build the clock-to-output arc of ``bist_done`` starts at 201 ps in
the fast view and 318 ps in the slow one, so the fast view does not carry
the slow corner's delays.

The layout sessions that load the slow and the fast corner together read
the SPEF once. On the partition's final database, a session that then read
it again for each corner with ``read_spef -corner`` reported the same worst
slacks at both corners (setup +0.07 ps and +34.65 ps, hold +22.59 ps and
+8.72 ps, slow and fast), so the flow was left as it is.

8 Open
======

- At a release, the top's own bench catches 25 of the 30 drawn mutants
  against 26, as in run 017.
- The locked planned cell counts, twice the specification's estimates.
- The other margins stand as in run 019: partition setup +3.6 ps at SS on
  a scan input budget, flat setup +4.5 ps at SS on a link input.

9 Later runs on the same layouts
================================

The runs below read this build's layouts, rebuilt from clean checkouts with
the same final DEFs. The partition's lines of ``make signoff`` on commit
8d0a3c2 (section 5) give its drop, utilization, coverage and mutant figures:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 250 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 646 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
           note: 47712 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 850 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 990 s
   figures: bench_ntt24_cycles=1.1185e+07 synth_cells=39887 power_mw=79.527
   setup_slack_ns=0.00355 hold_slack_ns=0.006402

Its report gives a drop of 0.491 % (3.4 mV), 59.5 % utilization, 11,184,811
cycles for 2^24 points, and 27 of 30 mutants and 19 of 20 in control logic
(survivors 8, 17, 26 and 107). The top's lines of the same run:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 132 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 99.3% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 769 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   figures: bench_ntt24_cycles=1.1185e+07 synth_cells=34227 power_mw=517.02

With the macro-pin bench the top's survivors are 1 and 6 of 30 and 90, 100
and 107 of 20 in control logic, so it catches 28 of 30 and 17 of 20.

The mutants run with ``patience = 10`` on commit 26a1389 (section 6) ran
the mutants check alone, and no other check:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 783 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL ntt_top_patience (not signed off): 0 passed; failed: mutants

CI (``.ci/run``) on a clean checkout of commit 23fac51, with an empty
HOME, passed all 15 steps in 23.5 minutes and rebuilt both final DEFs
identical to this build's (top 06d60371..., partition 28d59cf2...):

.. code-block:: text

   PASS utilisation: 59.5% of a 25127 um2 core, target 55 to 65%
   ci: 15 passed, 0 failed, 0 skipped
   real    23m32.368s

``make handoff``, run after the ``make signoff`` of commit 8d0a3c2,
collected the views of both levels from these layouts into
``build/handoff/`` without building anything again:

.. code-block:: text

   make[1]: Nothing to be done for 'views'.
   cp build/ntt_part/6_final.gds build/ntt_part/6_final.v build/ntt_part/6_final.spef build/handoff/ntt_part/
   cp build/ntt_top/views/ntt_top.lef build/ntt_top/views/ntt_top_*.lib build/handoff/ntt_top/

The collected views were not read back or checked after the copy.
