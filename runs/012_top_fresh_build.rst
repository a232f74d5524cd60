.. ============================================================================
.. 012_top_fresh_build.rst - top rebuilt from a clean checkout
.. ============================================================================

=============================================
Run 012: top rebuilt from a clean checkout
=============================================

1 Run
=====

The CI steps ran on a clean checkout of commit 1fae903, which rebuilt both
levels from the RTL. The partition's flow, early checks, placed-layout check,
routed checks and equivalence check passed. The top's flow stopped at global
routing. The router's own lines are kept with the tool excerpts of run 012.

2 Cause
=======

Run 010 routed the top with the partition views of run 008. This build took
the views of run 011, in which the partition's register files moved and its
supply pins widened, and the top's grid carried the paired M8 and M9 straps
that run 010 received only by its grid ECO. The crowded area is the middle of
the spine between the middle-row partitions, where the broadcast and result
buses of four partitions meet the trunk of the clock tree. The trunk's
double-width rule was dropped on three nets to ease congestion, which shows
how little room is left there.

3 Next
======

The fix was not tried in this session. The candidates are a lower placement
density in the spine, routability-driven placement of the top, and moving the
clock trunk's centre buffers out of the middle channel. The grid ECO of run
010 must become part of the floorplan first, so that a fresh build equals the
recorded one.

========================= ============ ============
Figure                    Run 010      Run 012
========================= ============ ============
Global route overflow     0            120 % peak
Router violations         0            not reached
========================= ============ ============
