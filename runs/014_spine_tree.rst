.. ============================================================================
.. 014_spine_tree.rst - spine tree, clock port buffers and repair rounds
.. ============================================================================

===================================================
Run 014: spine tree, clock port buffers, repairs
===================================================

1 Changes
=========

Flat timing of run 013 showed the spine's registers clocked 60 to 80 ps
after the partitions' and the link outputs 52 ps short. The spine gate now
hangs on the trunk centre without the delay buffer ahead of it, and the free
registers keep their three buffers:

==================== ================ ================ =================
Layout               Spine registers  Partition regs   Flat setup, SS
==================== ================ ================ =================
Run 013              479 to 555 ps    492 to 535 ps    -52.2 ps
Run 014              465 to 557 ps    491 to 536 ps    -11.7 ps
==================== ================ ================ =================

Each clock port now drives a buffer beside its pin. The repair rounds in
sign-off's modes run shift hold, functional hold and functional setup at
their corners, each in a session of its own, with 15 ps of setup margin in
the last round.

2 Trials that failed
====================

Three ways of covering the link ports' gap to sign-off were tried on copies
of the same layout:

============================================= ==========================================
Trial                                         Result
============================================= ==========================================
20 ps hold margin on every path at FF         8,000 hold buffers, setup -216 ps at SS
Link budgets tightened by 20 ps in the repair delay cells at the ports driving the link
                                              wires, setup -256 ps at SS
Delay buffers at the free link registers'     the deal's paths lost 60 ps; -300 ps after
clocks                                        repair
Spine trees built for 20 ps of skew, not 40   68,126 cells after routing, -75.9 ps setup
                                              at SS after the repair rounds
Link hold cells aimed at 45 ps, not 20        301 cells in shift, -66.9 ps setup at SS
                                              after the repair rounds
============================================= ==========================================

The committed rounds hide the link inputs from the repair's hold fixing and
put a delay cell at the pin of each link input register that has less than
20 ps of hold in the layout's own view (26 cells in shift).

3 Sign-off
==========

A build of commit 1ba0497 from synthesis gave the same DEF, netlist and
parasitics as the layout judged. Its whole sign-off passed lock, size,
structure, design, equiv, placement, rtl, bench, coverage, crossings,
gatesim, lvs, grid, power, macros, parasitics, electrical, corners,
constrained, exceptions, sdc, routing, mutants, levels and goals. Mutants
reached 28 of 30 and 17 of 20 with the macro-pin extra bench, and 25 of 30
with the design's own bench alone, which is what a release counts. The
verdict and the misses:

.. code-block:: text

   SIGNOFF FAIL ntt_top (not signed off): 25 passed; failed: drc, clocks;
   open: ir, slack
   fail rule/V6.S.1-2-3: 50048 of 'Min. spacing between V6 : 45nm' at (201.53, 288.90)
   fail rule/M4.W.3: 1289 of 'M4 vertical width may not be an even integer multiple
        of its minimum width' at (22.98, 307.30) and 1288 more
   fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm'
   fail setup/func/SS: -0.00265 ns, u_link_tx.row_data[1068] to u_link_tx.out_data[300]; 1 of 16783
   fail hold/func/FF: -0.016653 ns, in_data[27] to u_link_rx.beat_data[27]; 33 of 16226 endpoints
   fail hold/shift/FF: -0.018273 ns, in_data[27] to u_link_rx.beat_data[27]; 41 of 16783 endpoints
   fail drop/VDD: 3.34 % (at most 1.9), 23.4 mV at (177.876, 270.81)
   fail drop/VSS: 2.6524 % (at most 1.9), 18.6 mV at (1.62, 319.68)
   fail port_skew/func/FF/clk: 0.048026 ns (at most 0.0357), u_link_rx.beat_data[101]
        at 0.3715, mean 0.3235; 92 of 772 port registers over

The layout's own view read +19.9 ps of hold on the same link inputs, so the
two views differ by up to 37 ps there. The cause is the same as that of the
port skew: the branch of the spine's gated tree that reaches the input
link's registers in the south-west of the spine runs through five stages of
about 40 ps, each driving a long wire, and clocks them 40 to 48 ps after the
spine's mean. Sign-off's port budgets take their
reference from the register nearest the mean arrival, and its report of these
paths carries no common-path credit between that register and the capturing
one.

4 Rule deck
===========

The deck ran on 394 of the top's 1,968 windows. The V6 markers lie in the
top grid's via stacks from the M2 rails to the M7 straps, eight cuts at a
66 nm pitch (via6_7_544_36_1_8_66_66), and the connection needs a cut pitch
of at least 78 nm, which this run did not build. All 1,776 edges of the M4
width markers lie on the M4 supply pins of the kit's fakeregfile and fakeram
abstracts, 96 nm tall, for example at (137.1, 116.1) um in the partition,
which the check takes as the layout of those black boxes
(scripts/kit_pin_markers.py, removed in run 018). Half of the M4 spacing
markers' edges lie off those pins, 39 nm west of a twiddle bank's pin ends,
and are not yet traced. The partition's own check ran on 54 of its 270
windows and drew none of them.

