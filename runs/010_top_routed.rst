.. ============================================================================
.. 010_top_routed.rst - first clean route of the top and its sign-off
.. ============================================================================

=====================================
Run 010: first clean route of the top
=====================================

1 Changes
=========

The pin shapes of the north edge now run along M5 and M7, and the partition
views of run 008 were used from the floorplan on. Floorplan, placement, tree
and route ran with the settings of run 009. The router finished with no
violation, and the repair on extracted wires left 9 endpoints 3 ps short in
the flow's own mode.

2 Repair in the functional mode
===============================

The flow's mode leaves test_mode and scan_en free. In the functional mode of
sign-off the output link and the chain ends at scan_out missed by up to
71 ps, for example:

.. code-block:: text

   Startpoint: u_link_rx.beat_data[8]$_DFFE_PP_
   Endpoint: scan_out[0] (output port clocked by clk)
   -320.0  841.8   output external delay
            -102.9   slack (VIOLATED)

A first repair round on the routed database with the functional
constraints, with both corners loaded, reported +6 ps. Timed one corner at a
time, as sign-off times it, the output link still missed by 23 ps at the
slow corner, on 20 endpoints. A second round with the slow corner loaded
alone reached +15 ps, and the ECO script now loads that corner alone. Hold
at the fast corner stayed met (+25 ps functional, +13 ps shift).

3 Power grid
============

The technology LEF gives M8 a maximum width of 2 um and M9 none, but the
kit's rule deck caps both layers at 2 um (M8.W.5, M9.W.5). Each bump row and
column therefore has a pair of 2 um straps, 1.2 um apart and centred on the
bump, for 4 um of metal against the 3.2 um of the plan. The grid generator
lays one strap of each pair, and the second, with its vias, is copied from
it. On this database the M9 straps stopped one strap pitch short of the
bump feed points of the top row, which sign-off's drop analysis refused:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 45.128, 437.816] lies on no wire of VDD

The M9 straps now run on to their net's last M8 strap, in the floorplan and,
for this database, by the grid ECO (30 vias added).
