.. ============================================================================
.. 017_spine_moves.rst - port register and clock buffer moves after routing
.. ============================================================================

=====================================================================
Run 017: port register and clock buffer moves on the routed top
=====================================================================

1 Cause
=======

Run 016 left two top checks open besides the kit's pin markers.

- The input link's credit register (``u_link_rx.in_credit``) drives its port
  through an inverter and the port's output buffer, one gate more than
  placement looks through when it gathers the link port registers into the
  spine. Placement left it at (42, 11) um in the south channel, on a leaf
  buffer of its own 140 um from the spine, and it clocked 48.6 ps after the
  top registers' mean at SS (35.7 ps allowed).
- The worst VDD drop (2.10 %, 14.7 mV) lay on one rail pair at the spine's
  west edge, under a BUFx12f clock buffer (``clkbuf_3_1__f__09393_``) at
  x = 177.9 um. The spine's rows start 8 um west of their first VDD via
  stack, so that buffer was fed along the M1 and M2 rails from one side.
  The neighbouring rails read 5 to 8 mV at the same x.

2 Changes
=========

A placement round, ``spine_moves``, now runs first among the repair rounds
on the routed top (``flow/ntt_top/route_eco.tcl``):

- Each link port register more than 10 um west of the spine moves into the
  spine's west band, at the position that placement would give it. In this
  build that is the credit register alone.
- Each clock buffer of drive 12 or more in the strips between the spine's
  edges and its outermost VDD straps moves beside the nearest strap inside
  the spine (eight BUFx12f buffers, 1.8 to 7.9 um each).

The port clock round then moved the credit register, 61 ps late on its old
leaf, one level up its tree, 39 um from its new driver. That round now also
removes a leaf buffer that it leaves without loads (the credit register's
old leaf buffer in the south channel, which run 016 kept, driving nothing).

3 Trials
========

The trials of the register move and of a new build are listed below.

================================================ ===========================================
Trial                                            Result
================================================ ===========================================
Fixed placement; the moved register put on the   stopped before sign-off: the nearest leaf
nearest spine leaf near the mean arrival         was on a clock gate's tree, which would
                                                 have changed the register's function
The same, only leaves of the register's own      no leaf of the free tree lay within 10 ps
clock gate                                       of the mean, so the register kept its leaf
                                                 and the port clock round moved it (final)
New build: placement looks through two gates     layout setup -62.8 ps after the rounds
at link outputs, and a VDD M7 strap copied to    (-57.8 ps after the clock tree already); set
the spine's west edge                            aside
================================================ ===========================================

The new build shows again how far the top's timing moves with its placement
(run 016, section 3), so the fix stays on the routed layout of run 016.

Two more trials delayed the spine's trees, from the same placement, to bring
the spine's port registers nearer the mean of all registers, from which the
own flat check counts the port budgets. Each delay stage is a BUFx2 of
about 38 ps at SS ahead of both spine trees.

================================================ ===========================================
Trial                                            Result
================================================ ===========================================
Spine trees behind three delay stages            flat setup -28.8 ps at SS on link outputs
                                                 (inputs now pass); 18,080 hold buffers
                                                 against 7,274; set aside
Spine trees behind two delay stages              flat timing passes in every mode and
                                                 corner (setup +2.0 ps at SS); sign-off hold
                                                 -12.5 ps at FF in shift on 6 paths from the
                                                 APB registers to the sequencer; 16,574 hold
                                                 buffers; set aside
================================================ ===========================================

The hold buffers that the delay adds sit on paths between spine registers
and from the partitions into the spine (link_tx row data, the twiddle
generator's multiplier, the sequencer's root table). Read from these
builds, the link input and output budgets leave the spine's port registers
a window of roughly 15 ps against the mean of all registers in the flat
check, which two stages hit with 2 ps to spare. The trials' drop, clock
and whole sign-off checks were not run, except the slack and power checks
of the two-stage build.

4 Sign-off
==========

The partition is unchanged. Its whole sign-off ran again at commit ffb14f4,
with the single run's added sparse-input job in the bench, into a folder of
its own (``--out build/so-part-017``):

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 by the design's own bench)
   figures: setup_slack_ns=0.00355 power_mw=79.527
   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The top's whole sign-off ran at commit ffb14f4 on this build:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, 17 of 20; 83.3 %
                                             by the design's own bench)
   OPEN  drc          3 of 4 items passed
         fail rule/M4.W.3: 1081 of 'M4 vertical width may not be an even
         integer multiple of its minimum width'
   figures: setup_slack_ns=0.012806 hold_slack_ns=0.002057 power_mw=516.56
   SIGNOFF OPEN ntt_top (not signed off): 29 passed; open: drc;
   not applicable: frozen, antenna, rebuilt, faults

Setup at SS is +12.8 ps and hold at FF in shift +2.1 ps (run 016: +13.0 and
+2.9). The worst port register now clocks 25.4 ps after the mean at SS
(``u_link_rx.beat_valid``). The rule deck ran on 394 of 1,968 windows, and
its only judged markers are the 1,081 M4 width markers of run 016 on the
kit's SRAM pins; ``make kit-pin-markers`` passed again (all 1,466 marker
edges on the kit's macro supply pins). Two more draws of 394 windows each
(``--only drc --seed 1`` and ``--seed 2``) found again only M4.W.3 markers
(1,591 and 633), and the same script passed on those runs' reports (all
2,024 and 904 marker edges on the kit's macro supply pins). The drop is 1.57 % on VDD (11.0 mV at (225.45, 295.11) um, the
spine's east edge) and 1.16 % on VSS.

5 Own checks
============

``make measure`` on the same layouts:

.. code-block:: text

   PASS gate_share: 96.12 % of 50094 registers behind clock gates
   PASS slvt_share: 14.50 % of 326812 cells are SLVT
   PASS scan_shift_ntt_part: 4 chains; scan_shift_ntt_top: 8 chains
   PASS flat_clock: insertion 549.2 ps and skew 117.0 ps over 49618 sinks (SS)
   PASS part_flat: setup 0.1 ps, hold 5.1 ps at worst
   FAIL flat func slow: setup -70.9 ps, hold -1.3 ps
   FAIL flat shift fast: setup 4761.2 ps, hold -7.7 ps
   PASS power_idle: 1.8 % of full load; power_three: 48.4 %

The flat skew rose from 114.2 to 117.0 ps with the moved clock buffers. The
flat misses are the link port paths of run 016, unchanged.

6 Open
======

- The deck's M4 width markers on the kit's SRAM pins (tool row).
- Flat timing on link port paths, for the reason given in run 016. Of the
  three attempts to delay the spine's trees (four or five stages in run 016,
  three and two stages here), two stages met the flat check but broke the
  top's hold in shift, and each added 9,000 to 14,000 hold buffers.
- At a release, which leaves the macro-pin bench out, the top's bench
  catches 25 of the 30 drawn mutants against 26. Of the five survivors,
  three change only macro pins or partition clock-gate enables, which the
  design's own bench may not reach. Survivors 1 and 6 differ in no state
  that a legal input reaches at MUL_WIDTH 64: stage two waits for its output
  half only after it has read group 0, and the ingress fill counter is 0 at
  every column start, after whole columns and after reset alike. The
  single run's new sparse-input job (columns 15 to 93 within 64 cycles
  each, 4,978 to 4,984 cycles over seeds 1 to 30 against 4,992) catches
  none of the drawn mutants, but fails a write-back at half rate.
