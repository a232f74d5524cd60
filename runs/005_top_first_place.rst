.. ============================================================================
.. 005_top_first_place.rst - first floorplan and placement of the top
.. ============================================================================

===================================
Run 005: first floorplan of the top
===================================

1 Floorplan
===========

The top was synthesized with the partition as a black box timed by its slow
view, and laid out on a die of 392.256 x 475.632 um. The places of the
partitions follow from the resized partition (run 001) and are listed below.

========= ==================== ======= ======================================
Instance  Lower left (um)      Mirror  Reason
========= ==================== ======= ======================================
u_part0   0, 321.096           x, y    port edge east, clock pin south
u_part1   216.0, 321.096       x       clock pin south
u_part2   0, 166.56            y       port edge east
u_part3   216.0, 166.56        none
u_part4   0, 12.0              y       port edge east
u_part5   216.0, 12.0          none
========= ==================== ======= ======================================

The spine is 39.744 um wide in place of 40 um, so that the column pitch of
216 um is 20 pitches of the partitions' M7 crossings (10.8 um), and one M7
pattern reaches the supply pins of both columns. The north row sits
0.024 um lower than a 12 um channel would put it, because a partition
mirrored about x brings its M4 pins half a track off the top's M4 grid
otherwise.

The grid generator stopped on M5 straps in the narrow channels ("Unable to
repair all channels"). The top grid now joins its M1 and M2 rails straight
to M7 through via stacks, and keeps M5 and M6 free. M8 and M9 take 2 um
straps, the widest that the layers allow, through the bump rows and
columns.

2 Results
=========

The placement results at the slow corner, with ideal clocks, are listed
below, beside those of a trial of the clock tree stage.

======================== =============== ===============
Figure                   Placement       Clock tree
======================== =============== ===============
Standard cells           43,189          45,694
Registers                6,960           6,960
Standard cell area       6,189 um2       6,431 um2
Setup WNS                -12.9 ps        -48.0 ps
Setup TNS                -58 ps          -4,936 ps
Hold WNS                 +21.8 ps        +10.3 ps
======================== =============== ===============

Synthesis gave 33,898 standard cells; placement added about 9,300, most of
them buffers on the link and broadcast nets. The eight chains were stitched
through the spine's flops, 869 or 870 each, behind the partition chains.

3 Open
======

The stock clock tree reached the registers of clk with 50 to 439 ps of
latency. The specification's tree, with the partition gates at the trunk
ends and the spine's sinks delayed to match the partitions, is not built
yet. The M8 and M9 straps are 2 um wide against the 3.2 um that the
specification asks, because the technology allows no wider strap on these
layers. No drop analysis was run.
