.. ============================================================================
.. 003_test_paths.rst - test port paths in the layout mode
.. ============================================================================

=======================================
Run 003: test port paths in layout mode
=======================================

1 Failing paths
===============

In the layout mode of the constraints, scan_en and test_mode are free and
timed as 450 ps inputs on clk, and scan_out is timed as a 450 ps output.
Three groups of paths then miss at every stage:

- scan_lockup_K to scan_out[K] (-222 ps routed, 4 endpoints). The lockup latch opens on
  the falling edge, at 357 ps, so the output budget can't be met.
- test_mode to the enables of the macros (-141 ps routed, 14 endpoints).
  test_mode acts without a register and reaches all ten macros.
- scan_en to the scan enables of the flops and clock gates (-168 ps routed,
  8,365 endpoints).

The report of the routed run of run 002 begins:

.. code-block:: text

   Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)       -221.9   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: clockgate$_592 (rising clock gating-check end-point clocked by clk)
                                                            -169.2   slack (VIOLATED)

2 Diagnosis
===========

The repair steps of placement and routing judged the clock out of reach
from these paths and took fewer steps, so the functional paths were left
short as well. A trial run was made with the three groups cut in a scratch
copy of the constraints, outside the repository, and otherwise the same
flow and sources. The figures of both runs are listed below.

================== ============== ==================
Stage              Constraints    Test paths cut
================== ============== ==================
Placement WNS      -180 ps        +16.6 ps
Clock tree WNS     -218 ps        +2.4 ps
Routed WNS         -222 ps        -46.1 ps
Routed TNS         -794,373 ps    -422 ps
Routed hold WNS    +6.0 ps        +5.4 ps
================== ============== ==================

The last routed misses of the trial were the ingress writes into the far
tile bank and the output transpose reads written back into the first bank.
A repair on extracted parasitics after detailed routing then closed setup
at +1.0 ps with hold at +5.4 ps, and one more detailed routing pass left
no violation. That repair is now part of the routing stage.

3 Open
======

The layout mode needs a setup budget for scan_en, test_mode and scan_out
that these paths can meet; they are static or shift-only paths. Until the
constraints give one, the figures of the flow are those of the first column,
and the functional paths are repaired less than they can be.
