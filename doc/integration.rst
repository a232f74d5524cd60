.. ============================================================================
.. integration.rst - chip integration notes for the engine
.. ============================================================================

######################################
Ornanse-NTT Chip Integration Notes
######################################

===============
1  Deliverable
===============

The engine is delivered as one hardened top, ``ntt_top``, which contains six
copies of the hardened partition ``ntt_part``. Both levels are built from the
repository by make, and ``make handoff`` collects the views listed below in
``build/handoff/``, one folder for each level.

==================  ===========================================  ==================
View                Content                                      Level
==================  ===========================================  ==================
GDS                 layout with the partition merged, the SRAM    top and partition
                    macros as empty cells
LEF                 abstract with pins, blockages, supply pins    top and partition
Liberty             timing views at the slow, typical and fast    top and partition
                    corners, each written from its own session
                    under the flow constraints, which define
                    every clock and leave test_mode and scan_en
                    free, so one view serves every mode
Verilog netlist     final netlist after the last ECO              top and partition
SPEF                extracted parasitics from the kit's single    top and partition
                    set of extraction rules, for every corner
SDC                 the constraints of each mode (func, shift,    top and partition
                    bist), which source the sign-off command's
                    SDC procedures (``/opt/signoff/sdc.tcl``)
                    for the port clock's mean arrival
==================  ===========================================  ==================

Four engines are placed on the prover chip. Every figure in these notes
applies to one engine.

====================
2  Placement
====================

The outline is a rectangle of about 1.2 to 1 that was fixed at RTL freeze.
Its size, the partition places and the pin sides are given in the engine
specification, section 7. The link pins are on the west edge and must face
the scratchpad. The APB, interrupt, clock, reset and test pins are on the
north edge. The engine routes signals up to M7. M8 and M9 are taken by its
power grid, which the chip's bumps feed directly.

The chip must leave M8 and M9 over the engine free of its own wiring, and
must place VDD bumps on a 50 um lattice centred on the engine, with a VDD
bump at its centre (201.528, 237.816 um), and VSS bumps on the same lattice
offset by 25 um in both directions, each on a 16 um square M9 pad over its
pair of M9 straps (engine specification, section 8). Static
drop inside the engine is budgeted at 2.4 % of the supply at full load (0.5 %
in a partition and 1.9 % in the top), which is the whole 3 % at 1.25 times
full load. The analysis takes the bumps as ideal supplies, so the drop in the
bumps and the package comes on top and is the chip's to budget.

====================
3  Clocks and resets
====================

``clk`` is the 1.4 GHz fabric clock and is shared with the scratchpad and the
hash units. The engine's insertion delay from the ``clk`` pin to its
registers and macros is at most 640 ps at the slow corner, with at most
120 ps of skew, so the chip tree can balance the engine against its
neighbours by a fixed latency. ``pclk`` (APB, 100 MHz) is asynchronous to
``clk``. ``tclk`` drives every flop of the engine while ``test_mode`` is
high. The shift-mode SDC leaves ``scan_en`` free, so chip timing in shift
covers every flop and every partition boundary. Holding ``scan_en`` at 1 by
case analysis would leave every flop behind a clock gate untimed, because
the timer then passes no rising edge through the gate.

The port budgets of the interface specification, section 1, count from the
mean clock arrival at the engine's port registers (486.7 ps after the ``clk``
pin at the slow corner, run 022), not from the pin. The SDC finds that
arrival with the sign-off command's procedures, which the hand-off does not
include, and needs the engine's netlist with its clock tree.

Each reset is asserted asynchronously and released synchronously inside the
engine. ``rst_n`` must stay low for at least 32 ``clk`` cycles with ``clk``
running, and ``presetn`` for at least 8 ``pclk`` cycles. The link partners
must clear their credit state on the same ``rst_n`` and send no credit or
beat from the third ``clk`` edge at which ``rst_n`` is sampled low until
LINK_START, 32 cycles after its release (interface specification, section
2.3). What each reset does alone is given in the
engine specification, section 5.3.

====================
4  Link partners
====================

Both links carry one dense element stream with credit flow control. The
scratchpad must send each pass's columns in the order of the engine
specification, section 2.4, starting at lane 0 of a new beat, and must
reorder the returned columns between passes as stated there. The output-link
receiver must keep at most 64 credits outstanding, as the engine does on the
input link. Full rate needs a short loop at the
partner, as the interface specification, section 2.2, states (62 cycles from
credit to beat on the input link, 57 from beat to credit on the output link).

====================
5  Software
====================

A job is programmed over APB: the pass count, the root, rows and repeat count
of each pass, and the enabled partitions, followed by a write of
``CTRL.JOB_START``. The pass roots must satisfy the engine's root rule (the
(N/64)th power of the root of an N-point transform is 8), which the engine
specification, section 2.3, gives with the roots for every length. A start
that is not accepted completes with PSLVERR and has no effect, except when
``rst_n`` falls while the write waits (interface specification, section 6). Memory BIST is
started with ``CTRL.BIST_START`` on an idle engine and reports a fail flag
for each of the 60 macros. ``irq`` is a level output in the ``pclk`` domain.

====================
6  Open items
====================

``make handoff`` collected the views of the run 022 layouts on commit
eb82908. The items that are not closed are listed in the repository's README,
with their figures and causes, together with what the sign-off leaves out.
