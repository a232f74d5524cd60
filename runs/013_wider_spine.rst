.. ============================================================================
.. 013_wider_spine.rst - wider spine, fresh builds and whole sign-off
.. ============================================================================

==============================================
Run 013: wider spine, fresh builds, sign-off
==============================================

1 Changes
=========

The input link now takes each beat on every edge of the datapath clock, so
in_valid no longer fans out to 384 enables, and the partition's two
simulation assertions are judged only once a reset has reached the
partition. Synthesis of the partition gave the same netlist as before.
These were the last RTL changes that the runs called for, and RTL freeze is
declared at commit 9aa2c47. Later RTL changes need a reason from a report,
a review or a failing test.

Global routing of the top overflowed with a 39.744 um spine (run 012).
Routability-driven placement alone did not help, while a spine one M7
crossing pitch wider did:

====================================== ============ ===========================
Trial, from the same netlist            Spine        Global route
====================================== ============ ===========================
Run 012                                 39.744 um    120 % near (209.8, 288.4)
Routability-driven placement            39.744 um    118 % near (204.1, 307.8)
Routability-driven placement            50.544 um    finished, 96 edges crowded (die 404.352 um)
Stock placement (committed)             50.544 um    finished, 23 edges crowded
====================================== ============ ===========================

The die is now 403.056 x 475.632 um. The copies of the M8 and M9 straps are
cut at the die edge, and bumps whose 16 um pad would leave the die are
dropped, which removed the one router violation (an M9 copy outside the
die). The top's repair in sign-off's modes became part of the routing
stage, each round in a session of its own, and every top input now drives a
buffer.

2 Partition
===========

The partition was rebuilt from its committed scripts and gave the same
views as run 011. Its whole sign-off passed at commit 468f2d3:

.. code-block:: text

   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

3 Top
=====

The top routed with no router violation. Its whole sign-off at commit
d16a123 passed lock, size, structure, design, equiv, crossings, rtl, bench,
coverage, placement, grid, power, macros, parasitics, corners, exceptions,
constrained, sdc and routing. The gate-level runs and LVS passed, so their
pending rows went. The open checks were:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.040271 ns (at most 0.0357),
        u_link_rx.in_credit$_DFF_P_/CLK at 0.4621, mean 0.5024
   fail output_setup/func/SS: -0.016198 ns, u_link_tx.out_data[221] to out_data[221]
   fail setup/func/SS: -0.006403 ns, 2 of 16783 endpoints
   fail hold/shift/FF: -0.004119 ns, in_data[104] to u_link_rx.beat_data[104]; 11 endpoints
   fail port_buffers: 3 ports meet logic with no buffer or pad between: clk, pclk, tclk
   fail drop/VDD: 3.346 % (at most 1.9), 23.4 mV at (177.606, 261.63)
   fail drop/VSS: 1.968 % (at most 1.9), 13.8 mV at (196.344, 282.96)

The port paths miss because sign-off gives them no common-path credit
between the budget's reference register and the register at the port,
which the layout sessions do, and because the link registers on the free
tree reach their clock early. Flat timing across both levels read -52.2 ps
on the link outputs, since the spine's registers were clocked 60 to 80 ps
after the partitions' (flat skew 76 ps).

4 Unchecked
===========

The drc, mutants and levels checks of this top run were not awaited, since
run 014 replaced the layout.
