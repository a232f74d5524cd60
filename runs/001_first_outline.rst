.. ============================================================================
.. 001_first_outline.rst - first synthesis, first placement and outline
.. ============================================================================

===============================================
Run 001: first synthesis and partition outline
===============================================

1 Run
=====

The partition was synthesized at the slow corner with the three flavours of
the kit (RVT, LVT and SLVT), clock gate inference and register names kept,
and placed in the first outline of the specification, 185 x 151 um
(snapped to 184.896 x 151.2 um). The partition sources were those of the working tree
before their first commit, so the run fixes the outline rather than any
timing figure.

2 Results
=========

The figures of the first synthesis and the first placement are listed below.
Utilization counts cells, taps and macros over the core.

============================ =============== ===============
Figure                       Synthesis       Placement
============================ =============== ===============
Standard cells               40,177          47,557
Registers                    7,180           7,180
Clock gates (ICGx1)          1,225           1,225
Standard cell area           5,872 um2       6,922 um2
Macro area                   7,959 um2       7,959 um2
SLVT share of cells          11.0 %          18.4 %
Utilization                  -               53.8 %
Setup WNS at slow corner     -               -199 ps
============================ =============== ===============

The placement swapped every flop for a scan flop (SDFH in place of DFFHQN,
0.073 um2 more each) and added four lockup latches and about 7,400 buffers,
757 of them behind tie cells. The worst placed paths were test paths of the
layout mode, treated in run 003.

3 Outline
=========

The placement used 15,049 um2 of the core (cells 6,922, taps 168 and macros
7,959). The clock tree, hold repair and routed repair were taken to add about
8 % of the cell area, 554 um2, which gives 15,603 um2. At 62 % this needs a
core of 25,170 um2. The aspect ratio of the first outline was kept, and the
sides were snapped to whole sites and M7 tracks (1.728 um) and to whole rows
and M4 tracks (2.16 um).

=================== ================== ==================
Item                First outline      New outline
=================== ================== ==================
Width               184.896 um         176.256 um
Height              151.2 um           142.56 um
Core area           27,956 um2         25,127 um2
Placed utilization  53.8 %             58.9 %
Routed utilization  -                  60.1 %
=================== ================== ==================

With these partitions the die of the specification becomes 392.5 x 475.7 um
(2 x 176.256 + 40 and 3 x 142.56 + 4 x 12), a ratio of 1.21. The new
outline leaves about two points for the growth of the sources before their
freeze.

4 Not checked
=============

The count is that of sources still in progress, and the cell area moved by
a few percent between runs of the same day. The outline must be checked
again at RTL freeze.
