.. ============================================================================
.. 016_link_registers_in_spine.rst - link registers in the spine, top grid
.. ============================================================================

======================================================================
Run 016: link registers in the spine, denser M8, port clocks, V6 pitch
======================================================================

1 Cause
=======

The specification registers both links in the spine (section 7.2, Pins and
channels), but the placer of run 014 left the 772 link port registers along
the west column's channels, up to 176 um west of the spine. The spine's
gated tree reached them through five stages of long wires, 40 to 48 ps after
the spine's mean, which broke the port skew bound and the input link's hold
at sign-off. The same registers, their clock branches and the buffers beside
them drew up to 18 times the spine's mean current density in the west
channels, where the worst VSS drop of run 014 lay.

2 Changes
=========

- After the first placement, each link port register west of the spine
  moves into a band 1 to 19 um inside the spine's west edge, on its own row,
  with its order along the channel kept; it stays fixed through the
  timing-driven placement, so that repeaters and logic follow, and is then
  legalized with the rest (``flow/ntt_top/place.tcl``). 592 of the 772
  registers moved.
- The top's M8 strap pairs repeat at a third of the bump pitch, and the
  M2 to M7 via stacks take a 78 nm cut pitch (V6 cuts 46 nm apart).
- The free registers of the spine start two delay buffers after the trunk
  centre instead of three.
- A first repair round on the routed top moves each link or scan port
  register that clocks more than 20 ps after the clk registers' mean at SS
  one level up its clock tree (eight registers on late leaves of the free
  tree in this build); one that lands more than 60 um from its new driver
  gets a clock buffer of its own beside it (one register).
- A last repair round, at the slow corner in shift, puts delay cells on the
  APB input wires behind each port's input buffer (ten in this build).
- At the final stage, the supply vias on the SRAMs' supply bar ends move
  3 nm away from the signal pin beside them (nine in each partition copy).
- The drop analysis feeds each supply along the M9 strap sections under
  each bump's 16 um pad.

3 Trials
========

Each trial is a full top build at four threads from the same synthesis;
"layout" figures come from the layout's own repair rounds, "sign-off" from
``signoff run --only`` on that build.

============================================== ==================================================
Trial                                          Result
============================================== ==================================================
Link registers in the spine, grid of run 014   layout setup -16.5 ps after the rounds
Grid change alone                              layout setup -12.8 ps after the rounds
Link registers and grid change                 sign-off setup +14.1 ps; hold -21.1 ps at SS in
                                               shift on 15 APB inputs; port skew 8 of 777
                                               registers over, worst 71 ps at SS; drop 1.66 %
                                               VDD and 0.98 % VSS
The same, slow shift round with a general      sign-off setup -168 ps: the repair's delay cells
hold repair against an arrival 40 ps earlier   at the APB registers' inputs sat on clk-to-pclk
                                               paths with a 714 ps bound
The same, free tree with one delay buffer      layout setup -6.3 ps; port skew 1 register over,
                                               41 ps at SS
The same, free tree with two delay buffers     layout setup +13.0 ps; port skew 8 registers,
                                               53 ps at SS
Targeted APB delay cells in the slow shift     sign-off setup +13.2 ps, hold +3.9 ps: every
round (two delay buffers)                      slack item passes
The same and the port clock round              sign-off setup +13.4 ps, hold +2.0 ps; port skew
                                               passes; one port register's clock slew 72.1 ps
                                               at TT (at most 60)
The same, a clock buffer of its own for the    slew passes; that register's port skew 48.6 ps
register 102 um from its new driver            at SS, the only miss (the final build)
The same, spine trees behind four or five      62,715 and 66,555 cells after routing, against
delay buffers to match the partitions          52,694 (hold buffers); stopped before sign-off
Every link port register held through the      layout setup -58.5 ps after the rounds: the
timing-driven placement                        placement moved, and the rounds could not repair
                                               it; set aside
============================================== ==================================================

The drop of the link-and-grid trial was read with the bump feed of this run
but with no partition report beside the build, so the partitions drew no
current (section 4). The run-014 layout with only the new bump feed, and the
partitions at their own run's power, read 3.33 % VDD and 2.63 % VSS, so the
feed itself moves the drop by 0.02 %.

At the slow corner in shift, sign-off took the tester's APB budget from a
register clocked 400.7 ps after the edge, and the layout session from one at
430.8 ps, which is why the slow shift round aims 40 ps earlier than the
budget.

4 Sign-off
==========

The partition's whole sign-off at commit afe4696 passed (the supply vias
moved at its final stage; 54 of 270 windows in the rule deck, and 108 more
in two other draws, ``--seed 1`` and ``--seed 2``, with no marker):

.. code-block:: text

   SIGNOFF PASS ntt_part: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The top's whole sign-off ran at commit 86bd734 on the build of that commit's
layout scripts (the same DEF as a clean CI rebuild at commit a965059):

.. code-block:: text

   PASS  slack        60 of 60 items passed
   OPEN  clocks       15 of 21 items passed
         fail port_skew/func/SS/clk: 0.048598 ns (at most 0.0357),
         u_link_rx.in_credit$_DFF_P_/CLK at 0.4837, mean 0.4351;
         1 of 777 port registers over
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 2.0979 % (at most 1.9), 14.7 mV at
         clkbuf_3_1__f__09393_ (177.876, 142.83)
   OPEN  drc          3 of 4 items passed
         fail rule/M4.W.3: 1081 of 'M4 vertical width may not be an even
         integer multiple of its minimum width'
   PASS  mutants      2 of 2 items passed   (28 of 30, 17 of 20; 83.3 %
                                             by the design's own bench)
   figures: setup_slack_ns=0.013017 hold_slack_ns=0.002854 power_mw=516.58
   SIGNOFF OPEN ntt_top (not signed off): 26 passed; open: ir, drc, clocks;
   not applicable: frozen, antenna, rebuilt, faults, record

VSS drop 1.13 %. The V6 and M4 spacing markers of run 014 are gone on the
same 394 windows. ``make kit-pin-markers`` passed: all 1,466 marker edges of
M4.W.3 lie on the kit's macro supply pins.

An earlier whole run on the build without the credit register's own clock
buffer ran while the partition's run was rewriting its report, so its drop
was read with the partitions at 0 W (1.95 % VDD) and its levels check found
no partition report; it is superseded by the run above. The same mistake
made the drop of the link-and-grid trial in section 3 (1.66 % VDD, 0.98 %
VSS) optimistic: it, too, had no partition report beside it.

5 Own checks
============

``make measure`` on the same layouts:

.. code-block:: text

   PASS gate_share: 96.12 % of 50094 registers behind clock gates
   PASS slvt_share: 14.50 % of 326814 cells are SLVT
   PASS scan_shift_ntt_part: 4 chains; scan_shift_ntt_top: 8 chains
   PASS flat_clock: insertion 549.2 ps and skew 114.2 ps over 49618 sinks (SS)
   PASS part_flat: setup 0.1 ps, hold 5.1 ps at worst
   FAIL flat func slow: setup -70.9 ps, hold -1.1 ps
   FAIL flat shift fast: setup 4761.2 ps, hold -8.0 ps
   PASS power_idle: 1.8 % of full load; power_three: 48.4 %

The flat misses are link port paths. The flat run takes the port budgets
from the register nearest the mean of all registers, a partition register
(538.9 ps at SS) that clocks about 165 ps after the spine's port registers,
where sign-off takes them from the top's registers. Internal paths meet in
the flat run.

6 Open
======

- VDD drop at the spine's west edge (2.10 %): a VDD M7 strap at the edge.
- Port skew of ``u_link_rx.in_credit`` (48.6 ps): an ECO that moves that one
  register into the spine on the routed layout; holding every link register
  through placement moved the rest of the layout (section 3).
- Flat timing on link port paths, as above.
