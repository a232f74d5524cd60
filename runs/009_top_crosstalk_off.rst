.. ============================================================================
.. 009_top_crosstalk_off.rst - the top without crosstalk repair
.. ============================================================================

=========================================
Run 009: the top without crosstalk repair
=========================================

1 Changes
=========

Run 007 left three faults: 10,077 crosstalk buffers on nets into and over
the partitions, spine registers about 65 ps later than the partitions' once
routed, and 219 router violations at the north pins. This run turned the
router's crosstalk repair off at the top, took one stage out of the spine's
delay chain (one BUFx2 where there were three) and spread the north pins over
80 um of each column beside the spine. Floorplan, placement, tree and route
were all run again.

2 Results
=========

The table below compares the two routed runs at the slow corner.

=========================== ============ ============
Figure                      Run 007      Run 009
=========================== ============ ============
Standard cells              68,614       65,027
Repair buffers at route     10,077       348
Setup WNS                   -79 ps       -99 ps
Setup TNS                   -27,085 ps   -17,418 ps
Hold WNS                    +3 ps        +7 ps
Spine registers             552-649 ps   488-588 ps
Partition registers (flat)  514-569 ps   517-571 ps
Flat insertion and skew     649, 135 ps  588, 100 ps
Router violations           219          219
=========================== ============ ============

Flat skew and insertion delay now meet the specification's 120 ps and 640 ps.
The worst setup paths run from the input link ports to the link registers
(in_data to u_link_rx.beat_data).

3 Router violations
===================

Spreading the north pins did not change the count, because every violation
sits on a pin itself:

.. code-block:: text

   violation type: Rect Only
     srcs: net:apb_paddr[2]
     bbox = (100.6800, 475.5840) - (100.7520, 475.6320) on Layer M5

The pins on the north edge were drawn four widths long in x and one in y,
which suits the west edge's M4 but lies across M5 and M7, whose wires run
north and south. The pin shapes of the north and south edges are now turned.
