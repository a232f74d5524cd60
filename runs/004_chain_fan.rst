.. ============================================================================
.. 004_chain_fan.rst - scan chain order and the scan input budget
.. ============================================================================

===============================================
Run 004: scan chain order and scan input budget
===============================================

1 Failing paths
===============

Once the layout mode gave test_mode and scan_en no outside budget, and the
chain ports their own (607 ps before scan_in, 206 ps after scan_out), the
scan inputs led the clock tree stage:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_stage_one.u_pow8.fold_carry_q[12]$_DFFE_PP_      -57.1   slack (VIOLATED)

The chains were cut into four horizontal bands, each walked from its
south-west corner. The chain ports sit at the north end of the port edge,
so the first flop of the southern chains lay up to 140 um from its port,
with 86 ps left for the wire.

2 Fix
=====

Each chain now takes a sector of a fan around its ports and walks out along
one half of the sector and back along the other. Its first and last flops
lie next to the ports, and the long hops fall between flops, which have a
whole cycle. The figures before and after are listed below.

================== =============== ===============
Stage              Bands           Fan
================== =============== ===============
Placement WNS      -30.7 ps        +15.4 ps
Clock tree WNS     -57.1 ps        +6.8 ps
Routed setup WNS   -               +0.8 ps
Routed setup TNS   -               0
Routed hold WNS    -               -58.2 ps
Router DRC         -               0
================== =============== ===============

3 Open
======

Hold then misses on exactly four paths, scan_in[K] to the first flop of each
chain (-58, -38, -38 and -36 ps at the fast corner). The inputs are timed with
a minimum delay of 0, so the repair must add about 60 ps while setup leaves
less than 90 ps. In the engine each partition chain is fed by the lockup
latch of the chain before it, which opens on the falling edge, so its data
cannot arrive before about 357 ps. A minimum input delay on scan_in that
states this would remove the conflict; it belongs to the constraints.
