.. ============================================================================
.. 022_shift_scan_enable.rst - scan_en free in mode shift
.. ============================================================================

==============================================================
Run 022: every register timed in shift, scan_in floor for all
==============================================================

1 Cause
=======

Mode shift held ``scan_en`` at 1 by case analysis at both levels. Every
clock gate takes ``scan_en`` on its test enable, and the kit's ICGx1 passes
only its falling arcs when SE is held at 1, so sign-off's timer passed no
rising edge to a gated register. In shift it timed only the ungated
registers: 129 of the partition's 7,199 register clock pins and 1,946 of
the top's 6,966, with no partition clock pin among them. No chain step
between partitions, and none from ``scan_in`` into partitions 0 and 3, was
timed in shift, and the shift-mode hand-off SDCs carried the same case
value. The layout session's timer passes the rising edge through such a
gate, so the top's repair rounds in shift had timed the gated registers
all along.

The partition's ``scan_in`` floor (357 ps, 5 ns in shift) assumed that
the lockup latch ending the chain before it drives every ``scan_in``.
Partitions 0 and 3 take theirs from the top's ports through the port
buffer. The bist comment of the partition constraints also claimed that
the March paths are timed in bist, where the held select holds the March
engine's own clock gate enable at 1.

2 Change
========

Commit 00e1a31 leaves ``scan_en`` free in shift at both levels (shift holds
``test_mode`` at 1, and at the top ``clk`` and ``pclk`` at 0), sets the
partition's ``scan_in`` floor to 60 ps in every mode, with the partition
configuration's ``scan_in`` budgets to match, and corrects the bist
comment. The floor comes from flat timing in shift of the layout of run
020 and again of this run's layout (``load_flat.tcl`` with reports through
``u_part0/scan_in`` and ``u_part3/scan_in``, against the partition alone at
a floor of 0): the earliest change from the top's ports reaches the first
flop of each chain at least 76 ps (run 020) and 65 ps (this run) after the
partition's mean clock arrival at the fast corner, and 143 and 137 ps at
the slow corner.

============================  ==========  ==========
Step into partition 0 or 3    Fast        Slow
============================  ==========  ==========
Partition alone, floor 0      -33.1 ps    -40.7 ps
Flat, from the top's ports    +38.3 ps    +114.3 ps
Earliest change after mean    65 ps       137 ps
============================  ==========  ==========

A new own check, ``scripts/shift_clocks.tcl`` (``make shift-clocks``, in
``make measure`` and CI), loads each level's final netlist under the shift
constraints in OpenSTA, the timer that sign-off runs, and fails unless every
register clock pin, and at the top every partition clock pin, gets both
edges of ``tclk``. On the constraints before commit 00e1a31 it failed:

.. code-block:: text

   FAIL shift_clocks_ntt_part: 7070 of 7199 clock pins get no rising and falling edge of tclk in mode shift
   FAIL shift_clocks_ntt_top: 5020 of 6966 clock pins get no rising and falling edge of tclk in mode shift
     u_part0/clk (block)

The partition's synthesis and layout read the changed constraints, and the
flow added one cell (45,679). The top was laid out afresh on the new views.
Its shift round at FF started from -24.0 ps on 45 endpoints and repaired
them. Its port clock round then moved all 37 late port registers of one
leaf (``u_link_tx.out_data``, 20.3 to 21.4 ps after the mean at SS, 55 to
62 um from the parent's driver) onto one parent net. That added about
2 mm of wire to the net, and sign-off's clocks check failed:

.. code-block:: text

   fail slew/func/TT: 100.23 ps (at most 60), u_link_tx.out_data[212]$_DFFE_PP_/CLK; 29 of 6960 pins over
   pass port_skew/func/SS/clk 0.035409 ns (at most 0.0357), u_link_tx.out_data[273]$_DFFE_PP_/CLK

Commit 24d2cd4 moves the late registers latest first and puts at most
100 um of moved wire onto one parent net. On this layout one register moved
and the rest stayed on their leaf, within 21.4 ps of the mean. The eight
moves of run 020 (8 to 45 um, onto six parent nets) lie within the bound.

3 Sign-off
==========

The partition's layout and synthesis netlist are those of the first build
of this run, and the final DEFs of both levels did not change after commit
24d2cd4 (md5 adb66150... for the partition, 4b7b709b... for the top). The
sign-off command ran on that build: the partition on commit 9a6dbdd (after
a run with ``--record`` on commit 24d2cd4, which wrote its figures), and the
top with ``--record`` on the same files, which wrote the top's figures into
``runs/signoff.csv`` (commit 3ec91e3).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 273 s
   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  slack        60 of 60 items passed, 1111 s
   PASS  clocks       21 of 21 items passed, 1819 s
   SIGNOFF PASS ntt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In these runs, with the macro-pin extra bench, the partition caught 27 of 30
drawn mutants (survivors 8, 17 and 26) and 19 of 20 in control logic
(survivor 107), and the top 28 of 30 (survivors 1 and 6) and 17 of 20
(survivors 90, 100 and 107).

Before the record was written, the partition's run failed only its record
check, on the figures that this change moves on purpose:

.. code-block:: text

   fail exceptions: 4, recorded as 5 (within 0.02)
   fail timed_endpoints: 59260, recorded as 50850 (within 1.02e+03)

The table compares the sign-off and own figures with run 020.

================================  ================  ================
Figure                            Run 020           Run 022
================================  ================  ================
Partition setup, hold             +3.6, +6.4 ps     +4.5, +7.3 ps
Partition timed endpoints         50,850            59,260
Top setup                         +10.1 ps          +10.4 ps
Top hold, func and shift (FF)     +16.4, +13.0 ps   +12.2, +14.8 ps
Top timed endpoints               51,637            58,606
Top cells                         58,807            54,813
Top drop VDD, VSS                 1.489, 1.093 %    1.838, 1.041 %
Port register skew (SS)           20.0 ps           17.9 ps
Flat setup, hold                  +4.5, +8.7 ps     +0.7, +8.7 ps
Flat insertion, skew (SS)         575, 66.5 ps      555, 53.4 ps
Idle, three busy                  1.8, 48.4 %       1.9, 48.5 %
SLVT share                        13.3 %            13.5 %
================================  ================  ================

``make measure`` on commit 24d2cd4 passed all 11 checks on these layouts,
including the new shift clock check at both levels and flat timing in
every mode and corner. The worst flat setup path is a link output
(``u_link_tx.out_data[158]``, +0.7 ps at SS), the thinnest margin of the
design, and the top's drop on VDD is 1.838 % of its 1.9 %, at a repair
buffer in the spine. The partition's floor of 60 ps lies 5 ps under the
earliest change at partitions 0 and 3 that flat timing finds, and the top's
sign-off times that step with +30.3 ps of hold at FF in shift.

Release runs (``signoff run --release``) on commit 3ec91e3, with the locked
limits present, gave the results of runs 020 and 021: the partition passes
(18.0 minutes), and the top fails on its mutant bar alone (55.5 minutes),
with 25 of 30, one drawn mutant proved equivalent and replaced, and the
same five survivors (0, 1, 6, 24 and 29; control 16 of 20), which
``signoff/pending`` lists as a fault of the command. Release runs on commit
f26923e, which changed only specification text, gave the same results on the
same layouts (partition 24.9 minutes, top 54.4 minutes, both beside a CI run),
and so did release runs on commit c7ba9ab, which changed one sentence of the
interface specification (partition 26.3 minutes, top 61.4 minutes, the
partition's beside a CI run), with the same five survivors and control 16 of
20.

.. code-block:: text

   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  mutants      1 of 2 items passed, 1918 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL ntt_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run``) on a clean checkout of commit ca5d5ff, with an empty HOME
and no environment but PATH, passed all 17 steps, the two shift clock steps
included, and rebuilt the same final DEFs. On commit f26923e it did so again
in 33.6 minutes, beside the release runs:

.. code-block:: text

   PASS ci/shift/ntt_part
   PASS ci/shift/ntt_top
   ci: 17 passed, 0 failed, 0 skipped
   real    26m32.671s    (commit ca5d5ff)
   real    33m33.586s    (commit f26923e)

Regular sign-off runs on commit e41182d, after the specification, record and
comment changes of that day, passed again on the same layouts with the same
figures: the partition all 28 checks (31.6 minutes, beside CI), the top all
30, record included (50.1 minutes). CI on a clean checkout of that commit
passed all 17 steps in 32.0 minutes and rebuilt the same final DEFs.

.. code-block:: text

   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ntt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ci: 17 passed, 0 failed, 0 skipped
   real    32m1.730s     (commit e41182d)

CI on a clean checkout of commit c7ba9ab passed all 17 steps again in 37.1
minutes, beside the release runs, and rebuilt the same final DEFs (md5
adb66150... and 4b7b709...).

Regular sign-off runs on commit c7ba9ab passed again with the same figures:
the partition all 28 checks (17.3 minutes), the top all 30, record included
(53.2 minutes).

.. code-block:: text

   SIGNOFF PASS ntt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ntt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make measure`` on commit c7ba9ab stopped before measuring the top: the
top's route stage, rerun on commit e41182d with a byte-identical database,
had left ``5_route.odb`` newer than ``6_final.odb``, which the flow rightly
did not redo since its key (the inputs' content) was unchanged, and the own
checks' stale test compared dates. On commit 7e580ec that test compares each
stage's key with the content of the databases, constraints and scripts it
names, as the flow decides reruns, and ``make measure`` passed all 11 checks
with the figures above (9.5 minutes). Bad input: a partition trial folder
(``MEASURE_BUILD_ntt_part``) whose final-stage key names another digest for
``5_route.odb`` stops with "no longer matches its inputs, so ... is stale".
Settings lines of a key (make variables) are not compared.

CI on a clean checkout of commit d785e2a, which holds that change, passed all
17 steps in 24.1 minutes with nothing beside it and rebuilt the same final
DEFs.

``make handoff`` on commit eb82908 collected the views of these layouts. The
top's Liberty views were written again with its driving cells left out under
SDC_DRIVERS=0, as the partition's are. They came out byte for byte the same
as the delivered ones at all three corners, so the top's timing model
carries no driver delay, and the change was not kept. The top's final DEF
rebuilt the same (md5 4b7b709b...) with and without it.

Not run: ``make signoff`` as one command on a clean checkout, for which the
runs above and CI stand in.
