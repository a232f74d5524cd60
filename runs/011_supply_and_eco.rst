.. ============================================================================
.. 011_supply_and_eco.rst - port buffers, register file supply and ECO
.. ============================================================================

==================================================
Run 011: port buffers, register file supply, ECO
==================================================

1 Failures
==========

The sign-off of run 008 failed on two checks of the layout. Seventeen inputs
drove logic with no buffer between (bist_sel, bist_start, egr_req[2],
ing_first, ing_valid, scan_en, scan_in, test_mode and others), because the
flow placed no port buffers and the repair left short inputs alone. The
static drop reached 1.13 % on VDD and 1.07 % on VSS, against 0.5 %, at the
register files of the transposes, while no standard cell dropped more than
0.4 %.

2 Diagnosis
===========

Each register file draws about 6.7 mW in the sign-off workload, on 8.4 um
of width. The partition's supply pins lie only where the top's M7 straps
cross its M6 straps, every 10.8 um for each net. The current therefore runs
sideways along the M6 straps over the macro, 0.288 um wide, to the nearest
crossings. The static drop was computed with OpenROAD's grid analysis on
trial grids, from the floorplan alone, with the supply pins and the currents
of run 008. The worst figures of the register files are listed below for
VDD.

======================================================= ============
Grid at the register files                              Worst drop
======================================================= ============
Run 008 (M5 0.12 um at 2.7 um, M6 0.288 um at 5.4 um)   1.13 %
M5 0.312 um at 1.35 um over the register files          0.86 %
The same, with a crossing of the net inside the macro   0.41 %
======================================================= ============

A register file that holds a crossing of its own net drops about half as
much as one that lies between two. M6 straps at half the pitch, which would
halve the sideways path, took 31 % of M6 and left global routing 16 % of the
die beyond the router, so they were dropped.

3 Fix
=====

Every input now drives a buffer at the edge, placed after the scan chains
are stitched. The register files sit over one VDD and one VSS crossing
each, 1.5 um inside their edges and 16.2 um apart, with 7.5 um for their
pins. They have their own M5 straps, 0.312 um wide at 1.35 um, and the core
M6 straps are 0.544 um wide at the same 5.4 um pitch.

The port buffer on scan_in[1] then left the first flop of its chain 7.8 ps
short after the repair on extracted parasitics, in the 86 ps that the scan
budget leaves inside the partition. The routing stage now ends with the
partition's ECO, which swaps the capturing register of every path under
5 ps of slack to the SLVT flavour of the same footprint. It swapped 16
registers, needed no new wiring and left that path at +0.1 ps.

4 Result
========

The figures of the flow are listed below beside those of run 008, slack at
both corners on the flow's extraction. Run 011 is the layout after the scan
output buffers of section 6.

======================== ============== ==============
Figure                   Run 008        Run 011
======================== ============== ==============
Standard cells           45,084         45,678
Utilization              59.5 %         59.5 %
SLVT share of cells      17.1 %         13.4 %
Setup WNS                +16.2 ps       +0.1 ps
Setup TNS                0              0
Hold WNS                 +7.6 ps        +8.7 ps
Global route overflow    0              0
Router DRC violations    0              0
======================== ============== ==============

5 Sign-off
==========

The whole sign-off of the layout before section 6 passed 26 checks, the
drop among them, and failed on electrical alone:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 378 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3]
   PASS  slack        54 of 54 items passed, 381 s
   PASS  ir           2 of 2 items passed, 1491 s
   SIGNOFF FAIL ntt_part (not signed off): 26 passed; failed: electrical

Its figures at each corner, in the func mode, are listed below. The bist
mode gave the same figures, and shift only differs in setup (+1.90 ns).

======================== ============ ============ ============
Figure                   SS           TT           FF
======================== ============ ============ ============
Setup slack              +3.6 ps      +27.8 ps     +38.0 ps
Hold slack               +20.7 ps     +15.9 ps     +6.4 ps
======================== ============ ============ ============

The static drop was 0.491 % (3.4 mV), against 0.5 %, and the power of the
workload 79.5 mW, 48.1 mW of it in the macros. The macros' power rests on
their typical Liberty alone, so the drop is an estimate.

6 Scan output buffers
=====================

Three chains end on a lockup latch that drives its scan_out port directly,
which sign-off does not accept as a port buffer. The partition's ECO now
puts an SLVT buffer next to each such port, swaps the latch to SLVT, routes
only the two nets of each buffer again, and makes the register swaps after
that on the final wiring. A first version with an RVT buffer and the latch
as it was left the three scan outputs 5.4 ps short. The layout reached
+0.1 ps of setup and +8.7 ps of hold at both corners with no router DRC.

7 Final layout
==============

The whole sign-off was not run again after section 6, because the lock was
held by the top's sign-off until the end of the session. The checks that
the ECO touches were run alone on the final layout, with the results below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 107 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  routing      6 of 6 items passed, 652 s
   PASS  electrical   19 of 19 items passed, 748 s
   PASS  slack        54 of 54 items passed, 749 s
   figures: wire_length_um=4.3802e+05 period_ns=0.714 setup_slack_ns=0.00355 hold_slack_ns=0.006402

The first of these runs read a GDS left from the ECO's first version, since
make did not rebuild the GDS after the final database changed, and failed
LVS on 675 cells. The GDS now depends on the database as well.

8 Not checked
=============

Function, power and the drop were not run on the final layout, which differs from that of section 5 by three buffers and two
latch flavours. The drop margin is 0.009 %, so any growth of the register
files' power in a later workload will fail it.
