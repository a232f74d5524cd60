.. ============================================================================
.. 015_denser_grid.rst - denser top grid, tried and set aside
.. ============================================================================

==============================================
Run 015: denser top grid, tried and set aside
==============================================

1 Cause
=======

The drop of run 014 was split by layer, with the resistance of the other
layers set to zero in copies of the sign-off's own drop analysis. The M7
straps, which carry the spine's current up to 25 um to the next M8 strap,
were the largest term (11 of 24 mV on VDD). The spine's rows also start
8 um west of the first VDD via stack, so the clock tree's large buffers at
the spine's west edge are fed from one side only, and the link buses and
registers in the west channels draw up to 18 times the spine's mean density.

2 Grid
======

The trial grid repeated the M8 strap pairs at a third of the bump pitch
(M8 carries no signal at the top), added a VDD M7 strap at the spine's west
edge beside the three partition rows, and copied each M7 strap a quarter
pitch west in the channel rows west of the spine, with their via stacks.

3 Results
=========

The drop figures come from the sign-off's own drop check on trial builds;
the timing figures from the layout's own rounds.

==================================== =============== =====================
Figure                               Run 014         Trial grid
==================================== =============== =====================
Static drop, VDD                     3.34 %          1.47 %
Static drop, VSS                     2.65 %          1.36 %
Global route overflow                0               0
Router violations                    0               0
Setup at SS after the repair rounds  +15.4 ps        -154 ps (-89 ps in another build)
==================================== =============== =====================

The trial grid takes M7 tracks in the west channels and beside the spine's
west edge, and the top's timing then lost 100 ps or more in the layout's own
view. The grid change was committed and undone in the next commit, so the
grid of run 014 stands. A V6 cut pitch of 78 nm in the M2 to M7 stacks,
tried on the same grid for the rule deck's V6 spacing, left setup at
-668 ps, and splitting the V6 cuts left 259,984 router markers (the build
that read -89 ps). The table of runs lists the trial build without either.
