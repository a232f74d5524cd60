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
bump, for 4 um of metal against the specification's 3.2 um. The grid
generator lays one strap of each pair, and the second, with its vias, is
copied from it. On this database the M9 straps stopped one strap pitch short of the
bump feed points of the top row, which sign-off's drop analysis refused:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 45.128, 437.816] lies on no wire of VDD

The M9 straps now run on to their net's last M8 strap, in the floorplan and,
for this database, by the grid ECO (30 vias added).

4 Results
=========

The table below gives the figures of the final database at the slow corner,
with the partition counted by its views.

=========================== =========================================
Figure                      Value
=========================== =========================================
Standard cells              61,790 (cell area 7,452 um2)
Utilization                 84.9 % of the core, partitions included
SLVT share                  18.8 %
Router violations           0
Global route overflow       0
Partition clock pins        300-309 ps
Spine registers             506-540 ps
Partition registers (flat)  507-549 ps
Flat insertion and skew     549 ps, 43 ps
=========================== =========================================

The flat figures add the partition's internal latency (207 to 240 ps from its
clock pin, measured on its routed database) to each partition pin's arrival.
Setup and hold by mode and corner, from the project's own timing of the
final database with tclk taken as idle outside shift, are listed below.

=========== ============ ============ ============ ============
Mode        Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ============ ============ ============ ============
func        +14.7 ps     +45.8 ps     +111.2 ps    +25.1 ps
bist        +14.7 ps     +45.8 ps     +111.2 ps    +25.1 ps
shift       +4,655 ps    +14.1 ps     +4,752 ps    +13.4 ps
=========== ============ ============ ============ ============

5 Sign-off
==========

Two whole runs of the sign-off command were ended by the machine running out
of memory, while other runs shared it. A third was stopped after 35 minutes
to end the session, before drc, clocks, electrical, gatesim and mutants had
reported; ir and the short in lvs come from a run of those checks alone on
the same database, and gatesim and electrical from the first whole run. The
checks that finished are listed below.

=============== ====== ==================================================
Check           Result Figure or cause
=============== ====== ==================================================
passed          pass   lock, size, design, structure, bench, equiv,
                       coverage, rtl, crossings, placement, grid
ir              fail   VDD 3.48 % (24.4 mV) near (177.6, 266.5) um, VSS
                       2.57 %, against the specification's 1.9 % for
                       the top
lvs             fail   one short from VDD to VSS, not yet located; no
                       overlap of the two nets on M6 to M9
gatesim         fail   every bench run, from each random start, stops on
                       the assertion at line 140 of the partition's
                       stage two
slack           fail   setup -1.6 ps at SS in func and bist (in_valid to
                       u_link_rx.beat_data[84], one endpoint), hold
                       -0.2 ps at FF in shift (one endpoint); 57 of 60
                       items pass
corners         pass
power           pass
electrical      fail   11 APB inputs reach logic with no buffer
=============== ====== ==================================================

The drop lies in the spine, whose rails reach M7 through via stacks alone,
with no M5 or M6 straps. The paired M8 and M9 straps do not reach it. The
partition was rebuilt while the third run went on, so its lvs compared the
top's GDS with a newer partition layout, and the top's GDS must be merged
again.
