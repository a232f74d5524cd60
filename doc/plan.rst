.. ============================================================================
.. plan.rst - Ornanse-NTT engine specification
.. ============================================================================

##################################
Ornanse-NTT Engine Specification
##################################

===========
1  Design
===========

Ornanse-NTT computes forward number-theoretic transforms over the Goldilocks
field, p = 2^64 - 2^32 + 1, for a STARK prover that carries four such engines.
A transform of 64^P points (P = 1 to 4) runs as P passes of radix-64 column
transforms. Between passes the data goes back to the scratchpad, which
reorders it and returns it as the columns of the next pass. A batch of B
polynomials of one length shares every pass.

The engine has two physical levels. The partition ``ntt_part`` is hardened once
and placed six times (``u_part0`` to ``u_part5``). The top ``ntt_top`` holds the
spine between the partitions. A partition finishes one column of 64 elements
every 64 cycles, so six partitions match the 384-bit link, which carries six
elements a cycle in each direction.

The main figures are listed below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Process                        ASAP7, slow corner 0.63 V, 100 C
Fabric clock ``clk``           714 ps (1.4 GHz)
Link width                     384 bits, six 64-bit elements a cycle
Partitions                     6, each a column per 64 cycles
Macros                         60 (10 per partition)
Placed cells                   about 336,000 (328,887 in run 022)
2^24-point transform           11,184,811 cycles, batches of 16 or more
=============================  ==========================================

Ports, link protocol, register map and the outcome of every collision at the
ports are given in the Ornanse-NTT Interface Specification.

===============
2  Arithmetic
===============

2.1  Column transform
---------------------

The kernel is the 64-point transform with root 8, which is a primitive 64th
root of unity mod p (8^32 = 2^96 = -1)::

    X[k] = sum over n of x[n] * 8^(n*k)            n, k = 0 .. 63

With n = 8a + b and k = c + 8d (a, b, c, d = 0 .. 7) it splits into two
radix-8 stages and an inter-stage rotation. Since 8^8 = 2^24 and 8^64 = 1::

    Y[b][c]   = sum over a of x[8a + b] * 2^(24*a*c)
    Z[b][c]   = Y[b][c] * 8^(b*c)          = Y[b][c] * 2^(3*b*c)
    X[c + 8d] = sum over b of Z[b][c] * 2^(24*b*d)

Stage one forms Y, the power-of-eight shifter forms Z, and stage two, which is
the same radix-8 unit, forms X. Every factor is a power of two, so no
multiplier is needed inside the column transform.

2.2  Shift-sum and fold
-----------------------

Because 2^192 = 1 mod p, p divides 2^192 - 1, and a product by 2^s is a left
rotation by (s mod 192) within 192 bits. A radix-8 output rotates each 64-bit
operand x[a] by 24 * ((a * c) mod 8) bits within 192 bits and adds the eight
terms modulo 2^192 - 1, with the carry out of bit 191 wrapped to bit 0. The
sum is kept in carry-save form. Both vectors are folded to 64 bits before any
carry propagates, using 2^64 = 2^32 - 1 and 2^96 = -1. With the 192-bit value
split into 32-bit halves h0 (least significant) to h5::

    v = (h0 - h2 - h3 + h5) + 2^32 * (h1 + h2 - h4 - h5)     mod p

One 64-bit carry-propagate adder and a final correction bring the result below
p. The all-ones vector is a second form of zero and folds to 0. Operands may be
any 64-bit value, including values of p and above, and are taken as their
residue. Every unit output is canonical (below p).

The shifter rotates Y[b][c] by 3bc bits within 192 bits and applies the same
fold. A plain left shift is not enough, because 3bc reaches 147 and the product
then needs up to 211 bits.

2.3  Twiddles and pass roots
----------------------------

Pass s multiplies result element k of a column in twiddle row c by
T[c][k] = w_s^(c*k), where w_s is the pass root written over APB. The kernel
root is fixed at 8, so a transform of N points must use a root w_N of order N
with w_N^(N/64) = 8. The root of each later pass is the 64th power of the one
before, and the last pass always has root 8. The common root 7^((p-1)/N) does
not qualify, because its (N/64)th power is 7^((p-1)/64) = 2^39 = 8^13. Since
13 * 5 = 1 mod 64, the stated root is::

    w_N = 7^(5 * (p - 1) / N)

These roots nest, so the root of 4,096 points is the 64th power of the root
of 262,144 points. Any other root that meets the constraint gives a valid
transform with respect to itself. The stated roots are listed below, and the
reference model prints them (``model/ntt_model.py roots``).

===========  ====================  ====================  ====================  ====================
Points       Pass 0                Pass 1                Pass 2                Pass 3
===========  ====================  ====================  ====================  ====================
64           0x0000000000000008
4,096        0x984ec5194d005735    0x0000000000000008
262,144      0xb0139a1f65c384c7    0x984ec5194d005735    0x0000000000000008
16,777,216   0xcb96e282dd16ccbb    0xb0139a1f65c384c7    0x984ec5194d005735    0x0000000000000008
===========  ====================  ====================  ====================  ====================

2.4  Passes and scratchpad order
--------------------------------

Passes are numbered s = 0 to P - 1, as the register sets are. Pass s has
C_s = 64^(P-1-s) twiddle rows and R_s = B * 64^s columns for each row, so every
pass has B * 64^(P-1) columns. Column n uses row c = n / R_s (integer
division). The pass shapes of a 2^24-point transform with B = 16 are given
below.

======  ==========  ===========  ============
Pass    C_s         R_s          Columns
======  ==========  ===========  ============
0       262,144     16           4,194,304
1       4,096       1,024        4,194,304
2       64          65,536       4,194,304
3       1           4,194,304    4,194,304
======  ==========  ===========  ============

The register fields allow C_s up to 2^18 and R_s up to 2^22, so a batch of up
to 16 polynomials runs at 2^24 points.

The scratchpad order is defined by sequences. Pass s sees one sequence y of
length 64^(P-s) for every polynomial b and every partial frequency index
kappa < 64^s. Column n = c * R_s + b * 64^s + kappa of pass s holds
y[c + C_s * i] as its element i. Its result element k becomes element c of the
sequence (b, kappa + 64^s * k) of the next pass. In pass 0 kappa is 0 and y is
the polynomial itself. After the last pass, element k of column
b * 64^(P-1) + kappa holds X_b[kappa + 64^(P-1) * k], the transform of
polynomial b with respect to w_N. The reference model implements exactly this
order and checks it against the direct transform.

==============
3  Partition
==============

3.1  Units
----------

A partition holds ten macros and runs at one element a cycle through the units
below.

====================  ======================================================
Unit                  Function
====================  ======================================================
``part_ingress``      registers the broadcast beat, writes own pairs to the tile store
``tile_store``        four fakeram_256x128 banks, 32 column slots of 32 pairs
stage one             ``r8_stage``, reads pair groups and forms Y[b][c]
``pow8_shift``        rotation by 3bc and fold, forms Z[b][c]
mid transpose         two fakeregfile_64x64, one column each (ping-pong)
stage two             ``r8_stage``, forms X[c + 8d]
``gl_mul``            X[k] times T[row][k] mod p
output transpose      two fakeregfile_64x64, even and odd k, two columns each
write-back            one natural-order pair a cycle into a result slot
``part_egress``       up to three pairs a cycle into the requested lanes
twiddle store         two fakeram_256x64, one bank per epoch of four rows
``part_ctrl``         slots, flow control, clock gates and macro enables
``mbist``             March C- over all ten macros
====================  ======================================================

3.2  Tile store
---------------

Slots 0 to 15 hold input columns and slots 16 to 31 results. Each group is used
in circular order, and columns pass through strictly in order. Element pair p of
slot s, with a = p / 4 and q = p mod 4, is stored in bank (a + q) mod 4 at word
8s + a. Three consecutive pairs always fall in three different banks, also
where a beat ends one slot and starts the next, so a beat never needs a bank
twice.

Each bank grants one access a cycle on its own, in the fixed order ingress
write, egress read, stage-one read, write-back write. The spine never asks a
partition for egress in a cycle in which it offers ingress data, so the two
beat-wide streams never meet in one bank. A beat of one enabled partition
takes three banks and leaves one free. The free bank does not rotate evenly.
Beat by beat it runs 3, 0, 1, 2, 2, 3, 0, 1, 1, 2, 3, 0, 0 and so on, and a mix
of ingress and egress beats can keep one bank busy for longer still.

Stage one reads pair group q (pairs 4a + q, a = 0 to 7), which holds the
groups b = 2q and 2q + 1. These pairs lie two in each bank, so a pair group
takes two cycles with all four banks free. With one bank free a cycle it takes
up to 10 cycles under one stream and up to 14 under the worst mix of ingress
and egress beats. The operand registers hold two pair groups (2,048 bits), so
the next pair group loads while the current one computes its sixteen outputs.
That load starts in the cycle in which the current group moves into the
operand registers, and it has 14 cycles before the next move, so stage one
never pauses inside a column. Pair group 0 of the next column loads in the
same way during the last group of the current column, so a column that is
complete in its slot starts without waiting for a read.

3.3  Flow control
-----------------

Every stall falls between columns, never within one, because the twiddle read
data enters the multiplier without a register. The start rules are listed
below.

===============  ==================================================================
Step             Starts a column only when
===============  ==================================================================
Stage one        the column is complete in its input slot, a result slot is free
                 (and is reserved now), and the mid-transpose half it writes
                 counts as free (see below)
Stage two        its mid-transpose half is complete, and the output-transpose
                 half it writes has been written back
Write-back       its output-transpose half is complete
Egress           the column has been announced by ``sts_col_done``
===============  ==================================================================

An input slot is released (``sts_slot_free``) once stage one has read all of
it. Write-back has the lowest bank priority and pulses ``sts_col_done`` after
its last pair. A result slot is released after egress has read its 32nd pair.

A mid-transpose half counts as free from the issue of the first read of its
group 6 (group 7 when MUL_WIDTH is below 64). A read is issued at the clock
edge at which the mid-transpose macro samples its address, so this is the
edge that samples the address of Z[0][6] (Z[0][7]). Stage one can start a
column into that half two cycles after this edge at the earliest.

The timing of the two stages around a mid-transpose half is given below, in
clk cycles between clock edges. A stage starts a column at the edge at which
its first operands move into its operand registers. The figures were measured
on the RTL at MUL_WIDTH 64, both with all banks free and under beat-wide
streams, and they are the same because pair group 0 is loaded before the
start.

=====  =====================================================  ======
Name   Interval                                               Cycles
=====  =====================================================  ======
L      stage-one start to its write of Z[0][0]                8
       (one cycle to issue, R8_LATENCY 4, POW8_LATENCY 3)
h1     last write of a half to stage two's earliest first     1
       read of it
h2     group-6 (group-7) read issue to the earliest           2
       stage-one start into the same half
=====  =====================================================  ======

Stage two reads group c as the eight words Z[b][c], b = 0 to 7, one a cycle,
and prefetches each group while the one before it computes. From the read
of group 6 at MUL_WIDTH 64 it reads one word a cycle without a gap, so word
Z[b][c] (c = 6, 7) is read 8(c - 6) + b cycles after the issue edge. The
refill writes Z[b][c] in b-major order, 8b + c cycles after its first write.
Every word still to be read is therefore read before it is written, provided
the first refill write comes at least 2 cycles after the issue edge, and it
comes h2 + L = 10 cycles after it. Below MUL_WIDTH 64 the half counts as free
only at group 7, the last group read, so any refill write after the issue
edge is safe. An assertion in stage two checks in every simulation that no
refill write reaches a word that is still to be read in the current column.

Stage one and stage two each take 64 cycles a column at MUL_WIDTH 64. A
mid-transpose half returns to stage one after L + 63 + h1 + 48 + h2 = 122
cycles, which is 61 cycles a column and leaves 3 cycles a column to absorb a
late stage-two start. Waiting until the half is read out completely would
take L + 63 + h1 + 63 + h2 = 137 cycles, 68.5 a column, which misses the
64-cycle target.

The stage-two rule matters with one partition enabled. Beat-wide ingress and
egress then take three banks in most cycles, and write-back can starve. Stage
two would otherwise overwrite an output-transpose half before it is written
back.

3.4  Transposes
---------------

Stage one emits Y[b][c] for pair group q (b = 2q, 2q + 1, c = 0 to 7), and the
shifter writes Z[b][c] into the mid transpose at address 8b + c. Stage two
reads group c (Z[b][c], b = 0 to 7) and emits X[c + 8d] for d = 0 to 7. The
output transpose holds even k in one macro and odd k in the other, at address
32 * half + k / 2. Write-back reads pair p from both macros at address
32 * half + p.

3.5  Twiddle store
------------------

Each twiddle bank holds one epoch of four rows at address 64 * row + k.
``gl_mul`` reads T[row][k] from the bank of the column's epoch. The read data
enters the multiplier's recoding in the cycle it leaves the macro, so both
twiddle macros face the multiplier. The spine writes a bank only while no
column dealt against it still waits to be written back, so a bank is never
read and written in one cycle.

3.6  Sizing parameter
---------------------

``MUL_WIDTH`` is the array width of every ``gl_mul``, the six partition
multipliers and the generator. At 64 the multiplier takes one product a cycle.
From 32 to 63 it takes one product every two cycles, stage two issues an
element every two cycles, a partition finishes a column every 128 cycles and
the throughput halves.

==========
4  Spine
==========

4.1  Units
----------

The spine's units are listed below.

==================  =========================================================
Unit                Function
==================  =========================================================
``link_rx``         input registers, credit issue, dealer, broadcast to partitions
``link_tx``         egress requests, AND-OR collection of result buses, output registers
``seq``             job and pass counters, row and epoch of each column, start decisions
``twiddle_gen``     one ``gl_mul`` that forms twiddle rows and writes them on ``twd_``
``apb_regs``        APB4 register file in the pclk domain, crossings to clk
``clock_reset``     root clock muxes, clock gates, reset synchronizers
==================  =========================================================

4.2  Dealer and credits
-----------------------

The dealer sends column n of a pass to the (n mod E)-th enabled partition,
counting the enabled bits of PART_EN in ascending order (E = 1 to 6). Each pass
restarts at the first enabled partition. A beat is broadcast to all partitions,
with pair-lane valids only for the partition that owns each pair.

Beats are never stalled inside the engine, so every hold acts at credit issue.
A credit is issued only for a beat whose columns all have a reserved input slot
at their partitions, and whose first elements of new columns belong to an
epoch already written. This includes the credit of a beat that ends one column
and starts the next. The engine issues at most one credit a cycle and keeps at
most 64 outstanding.

4.3  Epochs, banks and twiddle generation
-----------------------------------------

Four consecutive rows form an epoch (epoch = c / 4), held in one twiddle bank
at row c mod 4. The bank toggles at every new epoch of the job, also across
passes, and the first epoch of a job uses bank 0. Epoch e is written only into
partitions that will receive one of its columns. Epoch e + 1 goes into the
bank of epoch e - 1, and is written once every column dealt against that bank
has been written back, as counted by ``sts_col_done``.

The generator keeps eight seeds w^(cj), j = 0 to 7, and a step w^(8c). At the
start of a pass it forms the factors w^2 to w^8 with seven products. A row then
takes 65 products in 65 issue slots, in the order below.

=============  ==========================================================
Issue slot     Product
=============  ==========================================================
8i + j         T[8(i+1) + j] = T[8i + j] * step, i = 0 to 6, j = 0 to 7
56             step = step * w^8
57 + j         seed j = seed j * w^j, j = 0 to 7
=============  ==========================================================

Each chain product uses the result issued eight slots before it, so the
multiplier latency must be at most eight issue slots (eight cycles at
MUL_WIDTH 64). The step is advanced first, because the next row's first chain
product needs it nine slots later. The seeds T[c][j] are written to the
partitions in issue slots 0 to 7, while the seeds advanced in the previous row
come back from the multiplier and the ``twd_`` bus carries no chain product.

4.4  Output side and partition gates
------------------------------------

``link_tx`` requests result pairs from the partitions in column order and sends
a beat only against a received credit. Each pass starts at lane 0 of a new beat,
and the last beat of a pass is sent as soon as its data is there. Each result
bus is masked by the spine's own request pipeline, so a gated partition cannot
leave stale data on it.

A partition's gate opens when ``sts_idle`` is low, and one cycle ahead of any
ingress, egress, twiddle or BIST activity. Twiddle writes count as work. The
gate stays open for at least four cycles after the last egress request, so the
egress pipeline drains. It must close within eight cycles of the output beat
that ends the partition's last column, and within 32 cycles of the end of a
clk reset, which the testbench checks at the macros' clock pins.

============================
5  Clocks, resets and modes
============================

5.1  Clocks
-----------

The block has three clocks, listed below.

=========  ========  ===================================================
Clock      Period    Use
=========  ========  ===================================================
clk        714 ps    datapath, links, sequencer, BIST
pclk       10 ns     APB4 register file, asynchronous to clk
tclk       10 ns     scan shift of every flop
=========  ========  ===================================================

The clk uncertainty is 21 ps for setup and 10 ps for hold. A clock mux at the
root selects tclk for both roots while ``test_mode`` is high. In the spine, one
clock gate per partition, at the end of the trunk beside that partition's clock
pin, and one for the spine datapath stop the clock wherever there is no work.
These gates sit at the trunk ends because their enable flops are clocked late,
balanced to the partition's internal latency. Inside a partition, synthesis
gates each group of registers that share an enable, and ``mbist`` gates its own
engine. Every gate's test enable is ``scan_en``.

5.2  Modes
----------

The timing modes are listed below. Constraints, limits and scripts use these
names.

=======  ===============  ===============================================================
Mode     Clocks           Held by case analysis
=======  ===============  ===============================================================
func     clk, pclk        test_mode = 0, scan_en = 0, tclk = 0, BIST select free
shift    tclk             test_mode = 1, clk = pclk = 0
bist     clk, pclk        test_mode = 0, scan_en = 0, tclk = 0, BIST select 1
=======  ===============  ===============================================================

In shift and in the flow's own constraints ``scan_en`` is free, because a clock
gate whose test enable is held at 1 passes no rising edge in the timer. Every
register and every partition clock pin is then timed against tclk, and shift
paths between differently gated flops get hold repair.

5.3  Resets
-----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously, released through a two-flop synchronizer with
asynchronous clear, and followed by ordinary flops that align assertion to the
clock too. Only these aligned resets drive logic and clock-gate enables, so no
logic sees a reset edge that is not aligned to its clock. Logic is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset, and the
synchronizers are the only flops left off the scan chains. The synchronized
reset is ORed into the enable of every clock gate, root and leaf, so the logic
behind a closed gate still sees clock edges during reset. In scan the
synchronizers' asynchronous clear is blocked.

The effect of each reset is given below.

==================  =============================================================
Reset               Effect
==================  =============================================================
rst_n alone         Aborts a job or BIST and clears every clk flop that holds
                    state (slots, counters, credits, BIST results). Link credits
                    stop. The APB side keeps answering, shows CLK_IN_RESET and
                    rejects every start.
presetn alone       Returns the registers to their reset values and clears
                    IRQ_STATUS. A running job or BIST ends normally with its
                    copied configuration and then sets IRQ_STATUS as usual.
                    One that ends while the pclk side is still in reset can
                    leave its IRQ_STATUS bit clear, and STATUS shows that it
                    has ended.
both                Everything is at reset values.
==================  =============================================================

The link partners clear their credit state on the same ``rst_n``, so no credit
survives a clk reset on either side.

The minimum low time of ``rst_n`` is set by the crossing to pclk. A CTRL write
may be waiting for the clk side when ``rst_n`` falls, and the pclk side ends it
only after it has sampled CLK_IN_RESET through its two-flop synchronizer. Two
pclk edges (20 ns) and one clk cycle call for 30 clk cycles, and the minimum is
32. The reset path inside the clk domain (synchronizer, aligning flop, spine
reset registers, partition boundary register and clock-gate latch) must stay
within 16 cycles, so 32 cycles also give every flop at least 16 edges in reset.
The same 16-cycle bound on release sets the link start, which the interface
specification states.

The minimum low time of ``presetn`` is 8 pclk cycles. Assertion reaches every
pclk flop within 2 cycles. A clk-side answer to a CTRL write that was in flight
lands within 3 more cycles (a few clk cycles and the synchronizer), and must
land while the pclk side is still in reset, so that it is discarded. That is
5 cycles, and 8 leave margin.

================
6  Memory BIST
================

Every partition has an ``mbist`` unit that runs March C- over its ten macros
at clk speed, all in parallel, each over its own depth with full-width
patterns of all zeros and all ones. The elements are up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0 and down r0, ten operations per word.

The spine accepts a BIST start only while the engine is idle, raises
``bist_sel`` to all six partitions whatever PART_EN says, and pulses
``bist_start`` once the select has been high for four cycles. Macro enables are
held low for one cycle on each side of a change of the select. Each partition
reports ``bist_done`` and one sticky fail flag per macro, which the spine
collects into BIST_FAIL_0 and BIST_FAIL_1 before it releases the select. With
the 256-word macros the spine releases the select 2,571 clk cycles after
acceptance and ends the BIST 8 cycles later, 2,579 clk cycles (1.84 us) after
acceptance. BIST counts as busy from acceptance until the end of the BIST. The
bist timing mode holds the select at 1, and func leaves it free, so the paths
through the macro input muxes are timed in both.

===================
7  First floorplan
===================

7.1  Placement
--------------

The first floorplan is given below. It is resized at the first synthesis so
that each partition is at 62 % utilization, and the outline is frozen at RTL
freeze.

================  ===================================  ======================================
Item              Size                                 Place
================  ===================================  ======================================
Die               410 x 501 um (height/width 1.22)
Partition         185 x 151 um                         rows at y = 12, 175 and 338 um
West column       u_part0, u_part2, u_part4 (N to S)   x = 0 to 185 um, mirrored about y
Spine             40 um wide, full height              x = 185 to 225 um
East column       u_part1, u_part3, u_part5 (N to S)   x = 225 to 410 um
Channels          12 um                                north and south edges, between rows
================  ===================================  ======================================

Every partition has its port edge toward the spine and its clock pin at the
north end of that edge. The west copies are mirrored about the y axis so that
their port edge faces east. The north-row copies are also mirrored about the x
axis, so every partition clock pin lies toward the die centre. Macros are
placed flush with the partition edges and only mirrored, never rotated, because
their pins are on M4 on one side.

Inside a partition the tile store sits on the port edge, so that ingress and
egress are short. Stage one, the shifter, the mid transpose and stage two follow
away from the port edge. The multiplier sits between the two twiddle macros
with the output transpose beside it, back toward the tile store for
write-back.

The outline frozen at RTL freeze is given below. The partition was resized to
62 % utilization of its planned cells, and the spine was widened to 50.544 um,
because the buses of the middle row crossed a 39.744 um spine with more nets
than global routing had tracks. The column pitch (226.8 um) stays a whole
number of the partitions' M7 supply pitch (10.8 um).

================  ===================================  ======================================
Item              Size                                 Place
================  ===================================  ======================================
Die               403.056 x 475.632 um                 height/width 1.18
Partition         176.256 x 142.56 um                  rows at y = 12, 166.56 and 321.096 um
West column       u_part0, u_part2, u_part4 (N to S)   x = 0 to 176.256 um
Spine             50.544 um wide, full height          x = 176.256 to 226.8 um
East column       u_part1, u_part3, u_part5 (N to S)   x = 226.8 to 403.056 um
Channels          12 um                                north and south edges, between rows
================  ===================================  ======================================

7.2  Pins and channels
----------------------

The links are on the west edge, and the APB, irq, clocks, resets and test pins
on the north edge. The links cross the west column in its four channels,
about 195 signals in each, on the horizontal layers M2, M4 and M6 with
repeaters, and are registered in the spine. The input link uses the two
southern channels and the output link the two northern ones. A 12 um channel
holds about 330, 250 and 187 tracks on M2, M4 and M6. The broadcast bus runs
north and south in the spine to all six port edges. The result buses are
combined in pairs (west and east of one row) and then once more, next to the
output registers. Partitions route signals on M2 to M6, and the top on M2 to
M7, with M7 also over the partitions.

===============
8  Power grid
===============

VDD bumps lie on a 50 um lattice over the die, and VSS bumps on the same lattice
offset by 25 um in both directions. The top has one-net M9 and M8 straps in
pairs of 2 um straps 1.2 um apart, M9 over each net's bump columns and M8 at a
third of the bump pitch, which puts a pair on every bump row, and M7 straps
that join the partitions' M6 supply pins and the spine's own grid. Each partition
has M1 and M2 rails, M5 straps and M6 straps. Its supply pins are the M6 strap
sections where the top's M7 straps cross, so the partition's own analysis
includes the drop along M6.

The partition's M5 straps reach each SRAM and register file through vias
onto the macro's M4 supply bars, which are 96 nm tall. The via's M4 pad is
72 nm tall, on the bar's lower edge: an M4 shape may not be an even multiple
of the layer's 24 nm minimum width, and where the partition is a black box
at the next level, the pad stands alone in the layout. Vias beside a macro's
signal pin move along their strap until their pad is 42 nm from the pin.

Each bump is taken to land on a 16 um square pad on M9, which chip
integration adds over the strap pair, and only bumps whose whole pad lies on
the die are used. A pad covers 16 um of the pair of M9 straps under it, so
the drop analysis feeds each net at points 2 um apart along both strap
sections under each pad (scripts/bump_sources.py writes them from the
outline). The VSS M9 straps end 2.6 um beyond that net's outermost bump rows,
and those rows keep only the points within that reach. The VDD straps run on
to the last M8 pair, but the outermost VDD rows are trimmed the same way,
which leaves a few feed points out of the analysis.

The spine's rows run about 8 um beyond its outer VDD stacks on each side, and
those strips are fed along the rails from one side. A
clock buffer of drive 12 or more there drew the top's worst drop (2.10 % in
run 016, an estimate like every drop figure, because the macros' power comes
from their typical-corner Liberty alone), so the layout moves such buffers
beside the nearest VDD strap inside the spine.

Static drop is held to 3 % at 1.25 times full-load power, shared as 0.5 % in a
partition and 1.9 % in the top at full load. Full load is a sustained batch on
all six partitions. The first estimate counted the macros' power below, and
0.3 mW for a disabled macro. The sign-off's drop analysis counts their
typical-corner Liberty power under the workload run's activity instead, 48.1 mW
for one partition in run 022.

==================  =========  ================  ===========================
Macro               Enabled    Per partition     Full load, one partition
==================  =========  ================  ===========================
fakeram_256x128     6 mW       4                 24 mW
fakeram_256x64      4 mW       2                 8 mW
fakeregfile_64x64   3 mW       4                 12 mW
==================  =========  ================  ===========================

The first estimate of full load is about 35 mW of cells and 44 mW of macros for
each partition and 25 mW in the top, about 0.5 W in all. The kit's measured
example gave 1.3 % drop at 1.6 W/mm2, which scales to about 2.2 % at this
die's density (section 10.4), over the top's share. The top's straps are therefore
about twice as wide as that example's, and the first placed top is checked for
it.

===============
9  Clock tree
===============

The clock enters at the north end of the spine. The root mux feeds a trunk down
the spine on M7 with strong buffers, and a balanced tree to the six partition
gates and to the spine's own sinks. Insertion delay is at most 640 ps at the
slow corner with OCV, to every register and macro clock pin, and skew at most
120 ps. The budget is below.

==============================================  ==========
Segment                                         Budget
==============================================  ==========
Port to partition clock pin (top)               310 ps
Partition clock pin to sinks (partition)        290 ps
Margin                                          40 ps
Total                                           640 ps
==============================================  ==========

The farthest partition pin is about 340 um of trunk from the port. The gates
at the trunk ends keep the shared path long, so OCV adds little skew. The
spine's gated tree starts two delay buffers after the trunk centre and its
free registers two delay buffers later still, so that the spine's registers,
which hold both links, clock within about 70 ps of the partitions' registers
at the slow corner (66.5 ps of skew over all sinks in the flat measure of
run 020). That figure is an estimate, because the flat measure times the
macros' clock pins with their typical-corner Liberty at every corner. The
link budgets count from the mean of the top's registers at the top and from
the mean of all registers across both levels, so the nearer the spine's
registers clock to the partitions', the less the two readings differ. Three
to five delay buffers added 10,000 to 18,000 hold buffers in the trial
builds of runs 016 and 017. The APB tree starts behind six delay cells, the
last of which matches the spine's two buffers at the fast corner, so that
the scan steps between the register file and the sequencer, which both trees
clock in shift, keep their hold. Sign-off reads the trunk's long wires about
17 ps slower than the layout session at the fast corner (run 020), so each
scan step from the register file into the spine gets delay cells at its scan
input pin until the layout session reads 30 ps of hold there in shift.
Timing across the partition edge uses the partition's own clock latency from
its views. The link and scan port registers clock within 35.7 ps of the mean
of the top's registers, which the port budgets count from. On the routed
layout, one hold cell goes from each link input path that the general hold
repair left with 45 ps of hold or more at the fast corner, since each costs
the path about 30 ps of setup at the slow corner. A link port register that
placement leaves more than 10 um west of the spine is moved into the spine's
west band on the routed layout. Port registers that clock more than 20 ps
after the mean then take their clock one level up the tree, latest first, as
long as no parent net gains more than 100 um of moved wire. In run 022 one of
37 such registers moved, and the rest stay within 21.4 ps of the mean.

==========================
10  Sizes and margins
==========================

10.1  Partition area
--------------------

Utilization is counted as standard-cell area plus macro area over the
partition area. The macro area of one partition is given below.

=====================  ===============  =======  ============
Macro                  Size             Count    Area
=====================  ===============  =======  ============
fakeram_256x128        16.72 x 84 um    4        5,618 um2
fakeram_256x64         16.72 x 42 um    2        1,404 um2
fakeregfile_64x64      8.36 x 28 um     4        936 um2
Total                                            7,959 um2
=====================  ===============  =======  ============

The first floorplan took the 50,000 cells of section 10.2 as synthesized
cells and allowed a quarter more for scan, hold, clock-tree and repair cells,
about 63,000 placed cells. At an average of 0.15 um2 that is about 9,400 um2
of cells. At 62 % the partition then needs
(9,400 + 7,959) / 0.62 = 28,000 um2, which 185 x 151 um (27,935 um2) gives.
The die follows as 2 x 185 + 40 = 410 um wide and 3 x 151 + 4 x 12 = 501 um
high. The resize at the first synthesis (section 7.1) replaced that margin
with the synthesized count, and run 022 places 45,679 cells of 6,844 um2 in a
partition, at 59.5 %.

10.2  Cell budget
-----------------

The estimates are 50,000 cells for a partition (33,000 at MUL_WIDTH 32) and
36,000 for the top, so 6 x 50,000 + 36,000 = 336,000 in all. Cells are counted
at the first synthesis together with the scan, hold, clock-tree and repair
cells that the first placement adds. MUL_WIDTH is then set, within 32 to 64, to
bring the placed total nearest 336,000. Note that any width below 64 halves the
throughput (section 10.6).

10.3  Clock insertion
---------------------

The top segment (310 ps) covers the port buffer, the root mux, about 340 um of
M7 trunk with repeaters, the branch to the farthest partition and the
partition gate. The partition segment (290 ps) covers a tree from the clock pin
at the north end of the port edge to the farthest macro, about 185 um away.
With 40 ps of margin the sum is the 640 ps limit. In run 022 at the slow corner
the clock reaches each partition's first clock buffer 304 to 314 ps after the
port, of which up to 6.6 ps lies inside the partition, so the top segment is at
its budget. The partition segment measures 238 ps and the whole tree 555 ps.

10.4  IR drop share
-------------------

Static drop scales with power, so 3 % at 1.25 times full load is 3 / 1.25 =
2.4 % at full load. That is shared as 0.5 % inside a partition and 1.9 % in the
top, because the drops of the two levels add at a partition's cells. At 0.5 W
on the first floorplan's 0.205 mm2 the die ran at about 2.4 W/mm2, and at
0.52 W on 0.192 mm2 (run 022) it runs at about 2.7 W/mm2.

10.5  Twiddle write window
--------------------------

The tightest case is pass 0 of a batch of 16, with R_s = 16. An epoch is then
64 columns, 4,096 elements or 683 link cycles. The generator may write epoch
e + 1 into its bank only after the last column of epoch e - 1 has been written
back, and must finish before the credit for the first beat of epoch e + 1. The
window is derived below.

=================================================================  ===========
Step                                                               Cycles
=================================================================  ===========
Epoch e on the link                                                683
Credits issued ahead of the data                                   -64
Last column of epoch e - 1 queued behind the partition's previous  -64
Last pair to stage-one start, with the first pair-group load       -6
Stage one to its last mid-transpose write, L + 63                  -71
Stage two to its last output-transpose write, 9 + 63 + 11          -83
Write-back and status pulse                                        -34
Count compare and generator start                                  -20
Window                                                             about 340
=================================================================  ===========

Four rows take 4 x 65 = 260 products, plus about 10 cycles of multiplier
latency and write. At R_s = 8 the window would shrink to almost nothing, which
is why the rate holds for batches of 16 or more.

10.6  Throughput
----------------

The link carries six elements a cycle and six partitions keep up with it. A
2^24-point transform has four passes of 2^18 columns for each polynomial,
so::

    4 x 2^18 x 64 / 6 = 11,184,811 cycles

The specification's goal is at most 11,300,000 cycles, which leaves 1 % for
pass changes and partial beats. Below MUL_WIDTH 64 the figure doubles.

=================
11  Verification
=================

The reference model (``model/``, Python 3 with the standard library only)
implements the arithmetic of section 2 bit-exactly at the level of the 192-bit
sum and the fold, the twiddle generator product by product, the dealer, epochs
and banks, the link packing and the multi-pass transform. Its unit tests run
with ``python3 -m unittest discover -s model``. The self-checking testbench
compares every output column with its own golden model, a direct column
transform in SystemVerilog that checks itself against known answers at the
start of each run, and its runs are listed
against the design review findings in the Ornanse-NTT Design Review.
