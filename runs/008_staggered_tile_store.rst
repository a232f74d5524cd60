.. ============================================================================
.. 008_staggered_tile_store.rst - tile banks staggered north and south
.. ============================================================================

========================================
Run 008: tile store staggered, routed
========================================

1 Cause
=======

Run 006 left global routing short at the tops of the pin channels between
the tile banks. The four banks stood in one row along the north edge, so the
pins of every bank lay in the same 84 um band. Each bank's write data is a
choice of the three ingress pair lanes and the write-back word, so the
384-bit ingress beat, the write-back word and the read words of all four
banks crossed the row at the height of the pins, over the banks on M6 alone.
The placer also filled the channel tops with the write multiplexers.

The arrangements below were placed, built with the clock tree, and globally
routed with the sources of the partition's last commit (e8849ef) and the
scan input floor of section 3. Slack is at the slow corner on routed wire
estimates, before and after the repair on them.

============================== ========= ========= ========== ==================
Tile banks                     WNS       WNS       TNS        Crowding after
                               before    after     after      repair
============================== ========= ========= ========== ==================
Row along the north edge       -348 ps   -101 ps   -3,229 ps  2,024 edges over,
                                                              11 % of the die
                                                              beyond the router
Mirrored in pairs, one 24 um   -642 ps   -240 ps   -16,800 ps 14 % of the die
channel for two banks                                         beyond the router
Flush north and south in turn  -38 ps    +10.5 ps  0          496 edges over,
                                                              none beyond
============================== ========= ========= ========== ==================

A partial placement blockage (50 % density) in the shared channel of the
paired banks stopped in legal placement, whose row check does not accept
cells placed under it, so it was not judged. The worst paths of the row
and of the pairs were the ingress lanes into the far banks' write data,
through long wires from the port strip.

2 Fix
=====

Banks 0 and 2 now sit flush with the north edge and banks 1 and 3 flush with
the south edge, all with pins west and 8 um channels. Each bank's pin edge
faces open core for two thirds of its height, and the write and read buses
of neighbouring banks lie at different heights. The output transpose and
then the mid transpose follow along the north edge after bank 2. Twiddle
bank 0 stands back to back with bank 3, and twiddle bank 1 stays on the east
edge, so the multiplier still lies between their pins.

3 Scan input floor
==================

The constraints now give scan_in a minimum input delay of half a cycle,
where the lockup latch of the chain before it opens. In run 006 the clock
tree stage missed hold by 53 ps on these inputs, which the repair could not
mend inside their setup window. The figure is now +10.0 ps at the clock
tree stage, and no hold buffer is spent on them.

4 Result
========

The flow ran from synthesis to the final database with the same sources.
The figures are listed below, slack at both corners on extracted wires
after the last repair.

======================== =================
Figure                   Routed
======================== =================
Standard cells           45,084
Registers                7,185
Utilization              59.5 %
SLVT share of cells      17.1 %
Setup WNS                +16.2 ps
Setup TNS                0
Hold WNS                 +7.6 ps
Global route overflow    0
Router DRC violations    0
======================== =================

Detailed routing started from 5,072 markers and reached none in its sixth
pass. The whole flow took about 6 minutes with 4 threads.

5 Sign-off
==========

The whole sign-off ran on this layout's final database and GDS. Every check
of function, timing, routing, DRC and LVS passed, with 54 of 54 slack items
(setup and hold in the func, shift and bist modes at every corner). Three
checks failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 227 s
           fail port_buffers: 17 ports meet logic with no buffer or pad between: bist_sel,
           bist_start, egr_req[2], ing_first[0], ing_first[1] and 12 more
   FAIL  ir           0 of 2 items passed, 1435 s
           fail drop/VDD: 1.1347 % (at most 0.5), 7.94 mV at u_mid_transpose.g_half[1].u_half.u_macro
           fail drop/VSS: 1.0733 % (at most 0.5), 7.51 mV at u_mid_transpose.g_half[0].u_half.u_macro
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ntt_part (not signed off): 25 passed; failed: ir, electrical, record

The port buffers and the drop at the register files are taken up in run 011.
The record item asks for a run with the record option, which run 011 makes.
