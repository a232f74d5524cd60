.. ============================================================================
.. 007_top_clock_route.rst - the top's own clock tree and first route
.. ============================================================================

=============================================
Run 007: the top's clock tree and first route
=============================================

1 Clock tree
============

The placement of run 005 was given the clock structure of the specification
in place of the stock tree. The root mux drives a trunk of three BUFx24 cells down the
spine to its centre, and two BUFx16f branches of equal length reach the
partition gates, which are placed in the spine beside the six partition clock
pins. The spine's own registers hang behind a delay chain at the centre, so
that they meet the partitions' registers, whose tree starts at the clock pin.
Only the nets below the trunk get trees from the tree builder. The
partition's internal latency, measured on its routed database of the same
day, is 211 to 257 ps (mean 225 ps) at the slow corner.

The first trial needed about 5,400 hold buffers, nearly all on scan inputs.
The eight top chains pass between pclk and clk registers many times, and in
shift both trees carry tclk, but the APB tree then reached its registers
about 230 ps before the spine's at the fast corner. Five HB4xp67 cells ahead
of the APB tree bring it within 20 ps of the spine, and the hold repair fell
to about 2,800 buffers.

2 Routing
=========

The first global route overflowed at the partitions' pin edges, by one to
three tracks in the gcells beside the clock pins, where the partition gates
then stood 1.5 um from the pins. The router's own lines are kept with the tool excerpts of run 007.

With the gates 3 um from the pins, no wide rule on the trees below the trunk
and a layer adjustment of 0.15, the top routed. The repair on global routes
then added 10,077 buffers to 9,301 nets, nearly all for crosstalk on nets
into or over the partitions, which no limit asks for. The router's own lines are kept with the tool excerpts of run 007.

Detailed routing left 219 violations, all at the APB, clock and test pins on
the north edge, which stood within the spine's 40 um (Rect Only and
RightWayOnGridOnly on M5 and M7, "more nets than tracks").

3 Results
=========

The table below compares the placement-based figures of the tree stage with
the routed ones, at the slow corner.

=========================== ============ ============
Figure                      Clock tree   Routed
=========================== ============ ============
Standard cells              46,450       68,614
Setup WNS                   -57 ps       -79 ps
Setup TNS                   -6,648 ps    -27,085 ps
Hold WNS                    +11 ps       +3 ps
Partition clock pins        284-289 ps   303-312 ps
Spine registers             519-529 ps   552-649 ps
Partition registers (flat)  495-546 ps   514-569 ps
Flat skew                   51 ps        135 ps
Router violations           -            219
=========================== ============ ============

After routing the spine's trees arrived about 65 ps later than estimated and
the partition pins about 20 ps later, so flat skew (135 ps) and insertion
delay (649 ps) broke the specification's 120 ps and 640 ps. The worst setup
paths were the output link's collection of result buses and the broadcast
bus to the two north partitions.

4 Changes that followed
=======================

The next run takes one stage less in the spine's delay chain, turns the
router's crosstalk repair off at the top, and spreads the north pins over
80 um of each column beside the spine. The final stage and the GDS merge
were tried on this database: the merge stops, as it must, while the
partition has no GDS.
