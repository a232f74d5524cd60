.. ============================================================================
.. 006_route_margin.rst - global routing margin at the tile store
.. ============================================================================

=========================================
Run 006: routing margin at the tile store
=========================================

1 Failure
=========

With the sources of the day's later commits (7,185 registers) and the
settings of run 004, global routing passed once and then overflowed after
the repair on routed estimates, in the pin channel between the first two
tile banks. The router's own lines are kept with the tool excerpts of run 006.

Before that repair the layout missed hold by 66 ps at the fast corner, and
the hold buffers of the repair went into the same channels.

2 Trials
========

Three changes were tried on the same sources. Placement for routes alone
gave the same placement, cell for cell, so its run was stopped. None was
kept, and the flow stays at 8 um channels and a layer adjustment of 0.20.

========================================= ============== =================
Change                                    Global route   Detailed route
========================================= ============== =================
Pin channels 10 um, placement for routes  passed         184 left at 11 min
Placement for routes only                 no change      -
Layer adjustment 0.10                     passed         442 left at 10 min
========================================= ============== =================

3 Open
======

The channel tops carry the address, control and upper write data pins of
two banks at once. The next attempts are a partial placement blockage in
the pin channels, and a tile store with banks mirrored in pairs, so that
two banks share one wider channel. The hold misses of run 004 on scan_in
add to the crowding until the constraints bound the minimum scan input
delay.
