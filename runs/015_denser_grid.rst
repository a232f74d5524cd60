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

The trial grid takes about 1 % of the spine's vertical M3, M5 and M7
tracks at the west edge strap and 10 to 12 % of them in the west channel
rows. The added stacks change what the placer sees, so placement and the
clock tree change, and in the -154 ps build the misses were twiddle
generator paths behind a clock branch that moved into a channel. Each part
of the grid, laid on the fixed placement of run 014, gave the drops below.

======================================================= ======= =======
Grid on the placement of run 014                        VDD     VSS
======================================================= ======= =======
Run 014                                                 3.34 %  2.65 %
M8 pairs at a third of the bump pitch                   2.10 %  2.55 %
The same and the spine's west edge strap                1.94 %  2.55 %
The same and copies in the first 24 um of the channels  1.64 %  1.36 %
======================================================= ======= =======

The M8 part alone moves neither placement nor timing, but leaves both nets
over the share. The grid change was committed and undone in the next commit, so the
grid of run 014 stands. A V6 cut pitch of 78 nm in the M2 to M7 stacks,
tried on the same grid, cleared every V6 spacing marker on 394 windows and
cost about 0.1 % of drop, but that build's setup read -668 ps. Splitting
the V6 cuts left 259,984 router markers (the build that read -89 ps). The table of runs lists the trial build without either.
