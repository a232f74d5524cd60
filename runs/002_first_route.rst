.. ============================================================================
.. 002_first_route.rst - first routing of the resized partition
.. ============================================================================

=====================================
Run 002: first route of the partition
=====================================

1 Failures
==========

The first two attempts on the 176.256 x 142.56 um outline stopped in routing.

Global routing ended with overflow at the north-west corner, between the
west edge and the first tile bank. The router reported:

.. code-block:: text

   765 nets must cross the edge of the area from (0.0, 121.4) to (14.2, 142.6) um,
   but at these settings the router counts 665 tracks across it

The control, BIST, status and twiddle pins sat at the north end of the west
edge, and all their nets ran south through the 14 um strip beside the tile
bank. The strip was widened to 20 um, and the twiddle pins moved to the
south end of the edge, nearest the twiddle banks. Global routing then
finished without overflow.

Detailed routing then stopped on the output transpose macros:

.. code-block:: text

   No access point for u_out_transpose.g_parity[0].u_parity.u_macro/rdata_out[0]
   (fakeregfile_64x64). 416 pins have none

The register file is 28 um tall, which is no whole number of M4 pitches
(0.048 um). Placed flush with the north edge, its pins fell between M4
tracks. Such a macro is now placed on the track grid, 0.016 um below the
edge, which the floorplan check accepts as flush.

2 Result
========

With both changes the partition routed with the sources and constraints of
the working tree. The figures of that run are listed below, at the slow
corner for setup and the fast corner for hold.

======================== ===============
Figure                   Routed
======================== ===============
Standard cells           47,204
Utilization              60.1 %
Setup WNS                -222 ps
Setup TNS                -794,373 ps
Hold WNS                 +6.0 ps
Global route overflow    0
Router DRC violations    0
======================== ===============

Clock latency was 202 to 223 ps after the tree, with 21 ps of skew, within
the partition's share of 290 ps. The setup figures are those of the test
paths of run 003. Without them the worst path missed by 139 ps (bist_done),
followed by the ingress writes into the tile store (-120 ps) and the
reductions of stage one and the multiplier (-90 ps).

3 Run time
==========

The whole flow took about 8 minutes of wall time with 4 threads, from the
sources to the routed database, the views and the picture. Synthesis took
10 s and detailed routing 80 s.
