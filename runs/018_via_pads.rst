.. ============================================================================
.. 018_via_pads.rst - supply via pads on the SRAM bars
.. ============================================================================

======================================================================
Run 018: supply via pads on the SRAM bars; both levels pass sign-off
======================================================================

1 Cause
=======

Runs 014 to 017 left the top's rule deck open on M4.W.3 (an M4 shape's
vertical width may not be an even multiple of the layer's 24 nm minimum
width): 1,081 markers in the default draw of 394 windows, 1,591 and 633 in
two more. The pending list took them for the sign-off's reading of the
kit's SRAM abstracts and kept a 'tool:' row with an own stand-in check.

Read again, the markers are the partition's own metal. The grid generator
gives each via from an M5 strap onto an SRAM or register-file supply bar a
lower pad as tall as the bar, 96 nm (via ``VIA45_1_5_58_58``, 888 in each
partition). The partition's GDS draws the kit's macros as empty cells. In
the partition's own sign-off the macros are black boxes: the check draws
their LEF pins and takes markers inside a pin as the abstract's own, so the
pads pass there. At the top the partition is a macro with its own GDS, the
SRAMs inside it are not black boxes of that level, and each 96 nm pad stands
alone in the layout. The 'tool:' row was therefore wrong: the shapes that
break the rule are the block's.

2 Change
========

The partition's final stage (``flow/lib/via_clearance.tcl``, called from
``flow/lib/final.tcl``) now cuts the lower pad of each via that lands on a
macro supply bar from 96 to 72 nm (three minimum widths). The pad keeps the
bar's lower edge, so both its edges stay on the layer's 24 nm grid, and it
lies inside the bar; the five cuts and the via's place are unchanged, and
the pad encloses them by 12 nm at the top (11 nm in the rule deck). The
stage stops if a pad on such a bar keeps an even multiple or if the
enclosure would fall under that margin. Its log reads:

.. code-block:: text

   Supply vias M4-M5 moved clear of macro signal pins: 9, left: 0
   Supply via pads on macro bars trimmed to an odd multiple of the M4 width: 888, left: 0

Only the partition's final database, DEF and GDS changed. Its views come from
the routed database and are byte for byte those of run 017, so the top's
layout stages did not rerun; only the top's GDS was merged again. A deck run
on a 12 x 12 um window of the new partition GDS around a trimmed via, with
nothing but its own shapes, showed only the stock rules.

3 Sign-off
==========

Both whole runs at commit 840268c (the pending list without the M4.W.3 row).
The partition, into the default folder:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.00355 hold_slack_ns=0.006402 power_mw=79.527
   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The top:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 394 of the die's 1968 windows; --seed draws others
         note: 504799 markers lie in 15 rules that stock blocks break too,
         and are not judged
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.012806 hold_slack_ns=0.002057 power_mw=516.56
   SIGNOFF PASS ntt_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The rule deck alone ran on another draw of 394 windows of the same GDS
(``--only drc --seed 1``) and passed as well (3 of 3 items; 508,634 stock
markers in 17 rules). Before the change the default draw and that one had
found 1,081 and 1,591 M4.W.3 markers.

The other figures equal run 017's, since no layout stage changed: setup
+12.8 ps at SS, hold +2.1 ps at FF in shift, worst port register 25.4 ps
from the mean, drop 1.57 % on VDD and 1.16 % on VSS, 516.6 mW. The own
checks of ``make measure`` read the same netlists and parasitics as in run
017 and were not run again.

4 Removed
=========

The stand-in check for the old row (``make kit-pin-markers``) is removed with
the row, since the rule now passes.

5 Open
======

- Flat timing on the link and scan port paths, as in run 017.
- At a release, the top's own bench catches 25 of the 30 drawn mutants
  against 26, as in run 017.
- The locked planned cell counts, twice the specification's estimates.
