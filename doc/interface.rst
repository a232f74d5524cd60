.. ============================================================================
.. interface.rst - Ornanse-NTT ports, link and registers
.. ============================================================================

####################################
Ornanse-NTT Interface Specification
####################################

The engine is seen through a 384-bit input link, a matching output link, an
APB4 register file, an interrupt and the scan pins. A job is configured and
started over APB. The source then streams the columns of each pass on the input
link against credits, and the engine returns the result columns in the same
order on the output link. The architecture behind these ports is given in the
Ornanse-NTT Engine Specification.

=============
1  Top ports
=============

The ports of ``ntt_top`` are listed below. Link inputs are registered at the
port, link outputs come straight from flops, and APB outputs come from pclk
flops or simple logic of pclk flops.

=====================  ======  =====  ======  =====================================================
Port                   Dir     Width  Clock   Description
=====================  ======  =====  ======  =====================================================
clk                    in      1              fabric clock, 714 ps
pclk                   in      1              APB clock, 10 ns, asynchronous to clk
tclk                   in      1              scan shift clock, 10 ns
rst_n                  in      1      async   clk-domain reset, active low
presetn                in      1      async   pclk-domain reset, active low
in_data                in      384    clk     input beat, element lane l in bits 64l+63:64l
in_valid               in      1      clk     in_data holds a beat
in_credit              out     1      clk     one pulse grants the source one beat
out_data               out     384    clk     output beat, same lane order
out_valid              out     1      clk     out_data holds a beat
out_credit             in      1      clk     one pulse grants the engine one beat
apb_psel               in      1      pclk    APB4 select
apb_penable            in      1      pclk    APB4 enable
apb_pwrite             in      1      pclk    APB4 write
apb_paddr              in      12     pclk    byte address
apb_pwdata             in      32     pclk    write data
apb_pstrb              in      4      pclk    byte strobes
apb_pprot              in      3      pclk    ignored
apb_prdata             out     32     pclk    read data
apb_pready             out     1      pclk    transfer complete
apb_pslverr            out     1      pclk    transfer error
irq                    out     1      pclk    level, OR of enabled IRQ_STATUS bits
test_mode              in      1      tclk    scan test mode, selects tclk for both roots
scan_en                in      1      tclk    scan shift enable
scan_in                in      8      tclk    scan chain inputs
scan_out               out     8      tclk    scan chain outputs
=====================  ======  =====  ======  =====================================================

The timing budgets at the slow corner are given below. The links are on the
west edge, and the APB, irq, clocks, resets and test pins on the north edge.

=============================================  =============================
Ports                                          Budget outside the block
=============================================  =============================
in_data, in_valid, out_credit                  290 ps input delay
out_data, out_valid, in_credit                 320 ps output delay
apb_* inputs and outputs                       4.5 ns
=============================================  =============================

================
2  Link protocol
================

2.1  Stream
-----------

A pass of N columns is one dense stream of 64N elements. Element 64n + i is
element i of column n, and element e lies in beat e / 6 at lane e mod 6. A
column therefore starts at lane 0, 4 or 2, and a beat can hold the end of one
column and the start of the next. Column starts are always on even lanes, so
lanes 2j and 2j + 1 form an aligned pair of one column (pair lane j).

Every pass starts at lane 0 of a new beat and takes ceil(64N / 6) beats. When
N is not a multiple of three, the last beat of the pass is partial. It holds 4
elements when N mod 3 = 1 and 2 elements when N mod 3 = 2. Pad lanes are
ignored on input and are zero on output. The engine sends the last beat of a
pass as soon as its data is there.

The columns of a pass and their order are defined in the Engine
Specification, section 2.4. The output stream carries the result columns in
the same order as the input columns.

2.2  Credits
------------

``in_credit`` is a one-cycle pulse that grants the source one beat. The engine
issues at most one credit a cycle and keeps at most 64 outstanding (issued
minus beats received). The source asserts ``in_valid`` for one cycle per beat,
only against a credit, any number of cycles after it. The engine never stalls a
credited beat, and issues credits only while a job runs.

``out_credit`` likewise grants the engine one output beat, and the receiver
keeps at most 64 outstanding. The engine sends a beat only against a received
credit.

The 64 credits cover a credit loop of 64 cycles at full rate. The engine's
own share of the input loop is two cycles, one in the register behind
``in_valid`` and one in the register in front of ``in_credit``, so the input
link runs at full rate when the source returns each beat at most 62 cycles
after the credit pulse, both counted at the engine's ports. On the output link
the engine's share is seven cycles, from an ``out_credit`` pulse at the port
to the beat that it allows on ``out_data`` (credit register, request, the
partitions' egress latency of three cycles, the collection register and the
output register), so the receiver's share is at most 57 cycles from a beat to
the credit that returns it.

2.3  Link reset
---------------

Both link partners clear their credit state on ``rst_n``. Neither side sends a
credit or a beat before cycle LINK_START = 32, counted from the first clk edge
at which ``rst_n`` is sampled high as cycle 0. The engine accepts a beat or a
credit in cycle LINK_START itself.

``rst_n`` is asserted asynchronously, but it reaches the link registers through
the clk-domain reset path. Counting the first clk edge at which ``rst_n`` is
sampled low as edge 1, ``in_credit`` and ``out_valid`` can still be sampled
high at edges 1 and 2, and are sampled low at every later edge until ``rst_n``
rises. A partner must keep to the same rule for ``in_valid`` and
``out_credit``. A beat or a credit that either side sends at edge 1 or 2 has
no effect after the reset, because both sides clear their credit state.

================
3  Register map
================

3.1  Registers
--------------

The APB4 register file runs in the pclk domain with 32-bit registers at byte
addresses. Address bits 1:0 are ignored, so an access selects the register of
its aligned word. Registers are listed below. Pass s (s = 0 to 3) uses the
register set at 0x020 + 16s.

==============  ===============  ============  ===========  ==========================================================
Address         Name             Access        Reset        Fields
==============  ===============  ============  ===========  ==========================================================
0x000           ID               RO            0x4E545401   identification
0x004           CTRL             WO, reads 0   0            bit 0 JOB_START, bit 1 BIST_START (write 1)
0x008           STATUS           RO                         bit 0 JOB_BUSY, bit 1 BIST_BUSY, bit 2 BIST_PASS,
                                                            bit 3 CLK_IN_RESET, bit 4 ENGINE_IDLE
0x00C           IRQ_STATUS       RW1C          0            bit 0 JOB_DONE, bit 1 BIST_DONE
0x010           IRQ_ENABLE       RW            0            bit 0 JOB_DONE, bit 1 BIST_DONE
0x014           PART_EN          RW            0x3F         bits 5:0 enabled partitions
0x018           PASSES           RW            1            bits 2:0 number of passes P, 1 to 4
0x020 + 16s     ROOT_LO_s        RW            0            pass root w_s, bits 31:0
0x024 + 16s     ROOT_HI_s        RW            0            pass root w_s, bits 63:32
0x028 + 16s     ROWS_s           RW            1            bits 18:0 twiddle rows C_s, 1 to 2^18
0x02C + 16s     REPEAT_s         RW            1            bits 22:0 columns per row R_s, 1 to 2^22
0x060           BIST_FAIL_0      RO            0            bits 9:0, 19:10, 29:20 partitions 0, 1, 2
0x064           BIST_FAIL_1      RO            0            bits 9:0, 19:10, 29:20 partitions 3, 4, 5
==============  ===============  ============  ===========  ==========================================================

Bits outside the listed fields read 0, and writes to them are ignored.

The STATUS bits are defined below. JOB_BUSY, BIST_BUSY, BIST_PASS, CLK_IN_RESET
and ENGINE_IDLE show the live clk-side state through synchronizers, also after
a pclk reset alone. STATUS and IRQ_STATUS follow a change on the clk side within
4 pclk cycles.

==============  ===============================================================
Bit             Meaning
==============  ===============================================================
JOB_BUSY        from the completion of an accepted JOB_START until the job is done
BIST_BUSY       from the completion of an accepted BIST_START until the end of
                the BIST
BIST_PASS       all 60 macros passed, valid after a BIST has finished, 0 from
                rst_n until then
CLK_IN_RESET    the clk side is in reset
ENGINE_IDLE     no input credit outstanding, every result sent, every partition
                idle, set within 4 clk cycles of the last output beat of a job
                or of the end of the BIST
==============  ===============================================================

A job is done when the last output beat of its last pass has been sent.
JOB_DONE is set in IRQ_STATUS when a job is done, and BIST_DONE at the end of
the BIST. A job or BIST that rst_n aborts sets neither bit. JOB_DONE or
BIST_DONE can also stay clear for a job or BIST that ends less than 3 pclk
cycles before rst_n falls, and JOB_DONE for a job whose last output beat goes
at edge 1 or 2 of that reset (section 2.3). Either bit can also stay clear for
a job or BIST that ends while the pclk side is in reset (section 5). Once
IRQ_STATUS shows JOB_DONE (BIST_DONE), STATUS shows JOB_BUSY (BIST_BUSY) clear,
and a new start is accepted under the rules of section 3.3.

The bit order of each ten-bit field of BIST_FAIL_0 and BIST_FAIL_1 follows the
partition's ``bist_fail`` port (section 4.1). A fail bit is sticky until the
next accepted BIST start or a reset of either domain.

``irq`` is the OR of the IRQ_STATUS bits whose IRQ_ENABLE bit is set. It is
driven from a flop, so it follows a change of either register one pclk cycle
later. The pass roots must meet the constraint of the Engine Specification,
section 2.3.

3.2  Transfers
--------------

Every transfer completes with zero wait states, except a CTRL write that
carries one start bit, which holds PREADY low until the clk side has decided on
the start, at most 5 wait states. PSTRB is honoured per byte on every writable
register, so a start bit in CTRL or a clear bit in IRQ_STATUS counts only with
PSTRB[0] set. A CTRL write with neither start bit, or with its start bits
outside the strobes, completes at once and has no effect. PPROT is ignored.
PSLVERR is returned, and the transfer has no effect, on:

* an unmapped address,
* a write to a read-only register,
* a start that is rejected (sections 3.3 and 6),
* a write to PART_EN, PASSES, ROOT_LO_s, ROOT_HI_s, ROWS_s or REPEAT_s while
  JOB_BUSY is set.

3.3  Start decisions
--------------------

Both starts are decided at one point in the clk domain, the sequencer. A
JOB_START is accepted only when all of the following hold:

* the clk side is out of reset,
* no job is busy and no BIST is busy,
* PART_EN is not zero and PASSES is 1 to 4,
* ROWS_s and REPEAT_s of every pass s < PASSES are not zero.

The clk side copies the configuration registers when it accepts the job, and
the job runs with that copy. A BIST_START is accepted only when the clk side is
out of reset, no job is busy and ENGINE_IDLE holds. BIST runs on all six
partitions, whatever PART_EN says.

====================
4  Partition ports
====================

4.1  Ports
----------

The ports of ``ntt_part`` are listed below. Every input other than clk and the
test ports (``test_mode``, ``scan_en`` and ``scan_in``) is registered at the
partition boundary before use, and ``ing_valid`` and ``twd_we`` also reach the
``sts_idle`` flop through logic in the cycle they arrive. Every output other
than ``scan_out`` comes straight from a flop, ``bist_done`` and ``bist_fail``
included. The spine drives the same inputs from flops, and the test ports come
from the top's pins or the previous partition's chain.

=============  ====  =====  ================================================================
Port           Dir   Width  Meaning
=============  ====  =====  ================================================================
clk            in    1      gated clock from the spine (tclk in scan)
rst_n          in    1      synchronous reset, active low
ing_valid      in    3      pair lane j of ing_data holds a pair for this partition
ing_first      in    3      pair lane j holds pair 0 of a new column (at most one bit set)
ing_bank       in    1      twiddle bank of the column starting in this beat
ing_row        in    2      twiddle row in that bank
ing_data       in    384    broadcast beat, pair lane j in bits 128j+127:128j, even element low
egr_req        in    3      output pair lane j asks for the next result pair
egr_valid      out   3      egr_req delayed by exactly 3 cycles
egr_data       out   384    requested pairs in their lanes, zero in every other lane
twd_we         in    1      twiddle write strobe
twd_bank       in    1      twiddle bank
twd_addr       in    8      64 * row + k, row 0 to 3
twd_data       in    64     twiddle value
sts_slot_free  out   1      one-cycle pulse, one input slot released
sts_col_done   out   1      one-cycle pulse, one result column written back
sts_idle       out   1      level, no column held, nothing in flight, BIST not running
bist_sel       in    1      level, BIST owns the macros
bist_start     in    1      pulse, acted on once bist_sel has been high for 2 cycles
bist_done      out   1      level, March test finished since the last start
bist_fail      out   10     sticky fail flag per macro (see below)
test_mode      in    1      forces every macro enable low
scan_en        in    1      test enable of every clock gate in the partition
scan_in        in    4      scan chain inputs
scan_out       out   4      scan chain outputs
=============  ====  =====  ================================================================

The ``bist_fail`` bits map to the macros as follows: bits 0 to 3 are the tile
store banks, bits 4 and 5 the mid transpose, bit 6 the even and bit 7 the odd
output transpose, and bits 8 and 9 the twiddle banks. ``bist_done`` and
``bist_fail`` are cleared by a BIST start and by reset.

4.2  Timing at the partition ports
----------------------------------

Cycle relations at the partition ports are listed below, with cycle t the
cycle in which the input is asserted.

=====================================  ===================================================
Event                                  Result
=====================================  ===================================================
ing_valid pair in cycle t              written into the tile store in cycle t + 1
egr_req in cycle t                     tile store read in cycle t + 1, egr_valid and
                                       egr_data in cycle t + 3
twd_we in cycle t                      written into the twiddle macro in cycle t + 1
=====================================  ===================================================

The partition serves the requested lanes in lane order (0, 1, 2) with
consecutive pairs of its oldest unsent result column. It crosses into the next
column when the first one ends, which happens with one partition enabled. The
spine asserts ``egr_req`` only for columns already announced by
``sts_col_done``.

The spine opens a partition's clock gate while ``sts_idle`` is low, and one
cycle ahead of any ``ing_``, ``egr_``, ``twd_`` or ``bist_`` activity. It keeps
the gate open for at least 4 cycles after the last ``egr_req``. No macro enable
is high while ``sts_idle`` is high, and every macro enable is high only in a
cycle with an access.

===========
5  Resets
===========

The minimum low time of ``rst_n`` is 32 clk cycles and that of ``presetn`` 8
pclk cycles, each with its clock running. The Engine Specification, section
5.3, derives them and gives what each reset does. No port accepts a transfer
while the logic behind it is in reset.

The clk side's links are live from cycle LINK_START (section 2.3), and its
sequencer decides starts from cycle LINK_START + 2. CLK_IN_RESET is set within
2 clk cycles and 3 pclk cycles of ``rst_n`` falling, because the clk side first
aligns the reset to clk. It is cleared at the fourth pclk edge after the start
of clk cycle LINK_START + 3, which is 32 to 43 ns after cycle LINK_START, and a
CTRL write that carries a start bit completes at once with PSLVERR until that
edge. While the pclk side is in
reset (``presetn`` low, and up to 3 pclk cycles after it is sampled high)
PREADY is held low, so a transfer started then waits.

=====================================
6  Collisions and order of requests
=====================================

Every place where two requests can meet on one address or resource is listed
below with its outcome, or with the statement that the order is free.

================================================  ============================================================
Requests that meet                                Outcome
================================================  ============================================================
Tile store bank, several units in one cycle       Granted in the fixed order ingress write, egress read,
                                                  stage-one read, write-back write. A unit that loses retries
                                                  in the next cycle. Ingress and egress never wait.
Egress request and ingress write, one partition   Never in one cycle. The spine does not assert egr_req to a
                                                  partition in a cycle in which it asserts ing_valid to it.
Twiddle bank read and write, one bank             Never in one cycle, because the spine writes a bank only
                                                  when every column dealt against it has been written back.
                                                  If it happened, the write would win and the read data would
                                                  be undefined.
Mid or output transpose read and write,           Never, because the flow control of each half keeps writer
one address                                       and reader apart. The macro would return the old word.
BIST_START while a job runs, a BIST runs or       Rejected with PSLVERR. The running job or BIST is not
the engine is not idle                            affected.
JOB_START while a BIST runs                       Rejected with PSLVERR, from BIST acceptance until the end
                                                  of the BIST.
JOB_START while a job runs                        Rejected with PSLVERR.
JOB_START and BIST_START in one write             Rejected with PSLVERR. Neither starts.
Configuration write while JOB_BUSY is set         Rejected with PSLVERR (section 3.2). Writes to IRQ_ENABLE
                                                  and IRQ_STATUS, and all reads, are served as usual.
IRQ_STATUS clear and a new completion in one      The bit stays set.
pclk cycle
CTRL write with a start bit, clk side in reset    Completed at once with PSLVERR.
rst_n asserted while a CTRL write waits           Completed with PSLVERR once CLK_IN_RESET is seen. If the
                                                  sequencer's answer reaches the pclk side first, the write
                                                  completes without PSLVERR if the start was accepted, and
                                                  with or without it if it was rejected, and no job or BIST
                                                  runs after the reset.
presetn asserted during an APB transfer           The requester drops the transfer and starts none while
                                                  presetn is low, as AMBA APB requires. The transfer may or
                                                  may not take effect, and a start that it raised runs to
                                                  its end. A clk-side answer that arrives during the reset
                                                  is discarded. Counting the first pclk edge at which
                                                  presetn is sampled low as edge 1, a transfer can still
                                                  complete at edges 1 and 2, and PREADY is low at every
                                                  later edge until presetn rises.
APB access in the first cycle after presetn       Waits with PREADY low until the pclk side leaves reset,
                                                  then completes against reset values.
CTRL write with a start bit after rst_n rises     Completed at once with PSLVERR until the fourth pclk edge
                                                  after the start of clk cycle LINK_START + 3, counted as in
                                                  section 2.3. A write whose access phase is sampled from
                                                  that edge on waits for the sequencer's decision. A pclk
                                                  edge that nearly coincides with the start of that clk
                                                  cycle can count either way.
Link beat or credit around rst_n                  Neither side sends one from the third clk edge at which
                                                  rst_n is sampled low until cycle LINK_START after its
                                                  release (section 2.3). One sent at the first two edges
                                                  has no effect after the reset. One sent in cycle
                                                  LINK_START is accepted.
Credit and beat on one link in one cycle          Both count. The order is free.
Beats of a pass while the previous pass drains    Allowed, against credits. The order is free, and the
                                                  results keep the column order.
================================================  ============================================================

With both resets together every register and every clk flop that holds
control state is at its reset value, and each side applies its own first-cycle
rule above.
