.. ============================================================================
.. design_review.rst - Ornanse-NTT design review findings
.. ============================================================================

##########################
Ornanse-NTT Design Review
##########################

The specification was reviewed before any design work by reviewers who had
no part in it and who were given only the requirements and the
specification. They worked concrete cases through it and reported only
faults that they could show with a failing case. The specification was then
fixed as listed below, and no requirement was eased.

Bench runs are named by their ``+test`` plusarg, and model tests by module and
class under ``model/``. Sign-off checks and the project's own scripts are named
by what they measure.

=============
1  Findings
=============

The findings of the review, with their fixes and the tests that cover them,
are listed below.

====  ================================================  ========  ==========================================  ==================================
Id    Failing case                                      Severity  Fix                                         Covered by
====  ================================================  ========  ==========================================  ==================================
R1    The shift between the stages multiplies Y[b][c]   serious   The shifter rotates within 192 bits,        model test_arithmetic.Pow8TestR1,
      by up to 2^147. A plain shift into 192 bits                 modulo 2^192 - 1, and folds as the radix-8  every bench run against the model
      drops the top bits once Y[7][7] reaches 2^45, so            stages do.
      X[7 + 8d] (d = 0 to 7) of a column comes out
      wrong.
R2    With two operand buffers the next pair group      serious   The operand registers hold two pair groups  bench run test=workload
      loads only after the second group of the current            (2,048 bits).                               (ntt24_cycles, zero stage-one
      one finishes. Each pair group loses a cycle, a                                                          stalls)
      column takes 68 cycles and 2^24 points take 11.9
      M cycles.
R3    Write-back ranked above stage one held a bank in  serious   Each bank grants ingress, egress,           bench runs test=workload and
      most cycles, while stage one needed all four at             stage-one read and write-back in that       test=single
      once. Stage one lost about 13 cycles a column.              order. Stage one may read bank by bank.
R4    At the planned power density the top alone        serious   Each net has its own 50 um bump lattice,    sign-off IR check at both levels,
      dropped about 2.3 %, over its share, and                    VSS offset by 25 um, with one-net M8 and    at the workload's power against
      alternating bumps gave each net one bump per 100            M9 straps at least 3.2 um wide. Shares are  the full-load shares (3 % at 1.25
      um.                                                         0.5 % and 1.9 %.                            times full load, Engine
                                                                                                              Specification, section 10.4)
R5    A 260 ps top clock budget could not reach the     serious   Budget of 310 ps top, 290 ps partition and  flat insertion and skew script in
      farthest partition row, which came to 280 to 323            40 ps margin. Partition clock pins face     func at the slow and fast corners
      ps at the slow corner with derate.                          the die centre.
R6    The sizes left out scan, hold, clock-tree and     serious   Partition 185 x 151 um and die 410 x 501    first synthesis and placement run
      repair cells. A partition came to about 63,000              um. MUL_WIDTH is set on the placed total.   record
      placed cells and 68 % utilization in 170 x 150
      um.
R7    Clock-gate enables reset to 0 before the logic    serious   The synchronized reset is ORed into every   own four-state reset check
      behind them saw reset, so partition control kept            gate enable. The minimum reset length       (tests/reset, both levels from
      its power-up state and gated clocks stayed                  covers synchronizer, gate latch and reset   power-up) and bench runs
      unknown in four-state simulation.                           pipelines.                                  test=reset_clk, test=reset_apb and
                                                                                                              test=reset_both, also at further
                                                                                                              seeds in the four-state simulator,
                                                                                                              where the bench checks irq,
                                                                                                              in_credit, out_valid, pready,
                                                                                                              pslverr and prdata for unknown
                                                                                                              values
R8    Root gates at the start of the trunk saw their    serious   The gates sit at the trunk ends beside      sign-off gating checks in func and
      clock at about 60 ps and their enable flops at              each partition clock pin.                   bist
      about 600 ps. The gating setup check failed with
      any logic in the enable path.
R9    A clk reset cleared the engine's credit counters  serious   Both partners clear their credit state on   bench run test=reset_clk
      but not the link partners'. The output link                 the same rst_n, the bench's link models
      deadlocked, and the input link could deliver 128            too.
      beats against 64 slots.
R10   A BIST started during a job lost data or failed   serious   BIST starts only while the engine is idle,  bench run test=bist, sign-off
      good macros. With the BIST select held by case              else PSLVERR. The select is free in func    timing in func and bist
      analysis in both modes, its paths were timed in             and 1 in bist. Macro enables are low one
      neither.                                                    cycle around a select change.
R11   With scan_en and test_mode both held in shift,    serious   Gate test enables come from scan_en, which  sign-off hold in shift at both
      no edge passed the gates in the timer, so shift             the flow's constraints and mode shift       corners, own shift clock check,
      paths between differently gated flops got no                leave free. Partition chains end on         scan shift simulation
      hold repair. One chain link was 27 ps short at              lockup latches.
      the fast corner.
R12   The kit's SRAM models OR a write into the old     lesser    The wrappers carry their own macro models.  bench run test=bist and every data
      word, and its 64x64 register-file model has                                                             run
      single-port pins. Slot reuse, both transposes
      and March writes of 0 fail in simulation.
R13   A credited beat cannot be held, so a hold at the  lesser    Every hold acts at credit issue, including  bench run test=stalls
      dealer would lose data.                                     the credit of a beat shared by two
                                                                  columns.
R14   Eight interleaved chains need a multiplier        lesser    Latency at most eight at MUL_WIDTH 64.      model
      latency of at most eight, and seed writes at the            Seeds are written in slots 0 to 7, as the   test_twiddle.TwiddleGeneratorTestR14,
      start of a row collide with chain results on the            advanced seeds come back, 65 products a     bench run test=multipass
      one-word bus.                                               row.
R15   One pass of two columns on six partitions wrote   lesser    An epoch is written only into partitions    model test_twiddle.EpochBankTest,
      its epoch into four partitions that got no                  that receive one of its columns.            bench run test=small
      column, and enabled their SRAMs.
R16   The reset synchronizers need asynchronous flops,  lesser    They are the only flops left off the        scan shift simulation,
      which ASAP7 has only without scan.                          chains.                                     placed-design check of the chains
R17   Two channels could not carry the links on M4 and  lesser    Four 12 um channels in the west column,     top global-route overflow,
      M6 alone, and long unbuffered M2 runs failed                with repeaters.                             sign-off electrical check
      slew.
R18   A 192-bit carry-propagate adder ahead of the      lesser    The sum and carry vectors are folded        placed timing at the slow corner,
      fold does not fit four cycles without a large               first, so the only carry-propagate adder    SLVT share script
      SLVT share.                                                 is 64 bits wide.
R19   With whole M6 straps as partition supply pins,    lesser    The supply pins are the M6 sections under   sign-off IR check at the partition
      the drop along M6 between the top's M7 straps               the M7 straps.
      fell in neither level's analysis.
R20   The kernel root is 8, so pass roots must meet     serious   The specification and the model state the   model
      w^(N/64) = 8. The generator-7 root gives 2^39 =             constraint, and the model prints the        test_roots.RootConstraintTestR20
      8^13, and a two-pass 4,096-point transform built            roots.                                      and test_multipass, bench run
      with it does not match the direct transform.                                                            test=multipass
R21   A pass whose column count is not a multiple of    serious   Each pass starts at lane 0. Pad lanes are   model
      three ends on a partial beat. The next pass's               ignored on input and zero on output, and    test_link.LinkPackingTestR21,
      alignment was undefined, and an output side                 the last beat is sent at once.              bench runs test=small and
      waiting to fill that beat never sent it.                                                                test=multipass
R22   At a pass start the twiddle writes reached        serious   Twiddle writes count as work and open the   bench run test=multipass, the own
      partitions whose gates were closed for lack of              gate a cycle ahead. The gate stays open     four-state reset check and the
      work, and were lost. A partition gated right                until egress drains, and the spine masks    reset runs at further seeds in the
      after its last egress could leave its last beat             each result bus.                            four-state simulator (R7),
      on the result bus.                                                                                      result-bus assertion in every run
R23   A column started without a result slot could      lesser    Stage one starts a column only with a       bench runs test=stalls and
      stall the multiplier within the column, while               result slot reserved.                       test=single
      the twiddle read data is not registered.
R24   A twiddle bank freed on a flag of current reads   lesser    A bank is free when its dealt and           bench run test=stalls
      could be overwritten while columns dealt against            written-back column counts are equal.
      it still waited in input slots after an output
      stall.
====  ================================================  ========  ==========================================  ==================================

==================
2  Further cases
==================

A second reading of the specification found the cases N1 to N4 below, which
were fixed in the same way. N5 was found when the partition was first
measured, and changed the specification's flow-control rule. A reading of that rule gave N6 to N8,
which were then measured on the RTL.

====  ================================================  ========  ==========================================  ==================================
Id    Failing case                                      Severity  Fix                                         Covered by
====  ================================================  ========  ==========================================  ==================================
N1    With one partition enabled, beat-wide ingress     serious   Stage two starts a column only when its     bench run test=single
      and egress leave write-back too few bank cycles,            output-transpose half is written back, and
      and stage two overwrites an output-transpose                stage one only when its mid-transpose half
      half that is not yet written back.                          is free.
N2    Synchronizer outputs asserted asynchronously      serious   Each reset synchronizer is followed by      bench runs test=reset_clk,
      reach synchronous logic and clock-gate enables,             ordinary flops that align assertion too,    test=reset_apb and
      which gives a window of inconsistent                        and only they drive logic and gate          test=reset_both, sign-off crossing
      configuration or a runt clock pulse.                        enables.                                    check
N3    out_credit pulses sent while the engine's output  serious   No credit or beat is sent before            bench run test=reset_clk, granting
      side is still in reset are lost for good, and               LINK_START, counted from the rst_n          at exactly LINK_START
      the output link stalls.                                     release, which covers the slowest release.
N4    A job start accepted while BIST runs sends data   serious   Rejected with PSLVERR from BIST acceptance  bench run test=bist
      into macros under test.                                     until the end of the BIST. Both starts
                                                                  are decided at one point in the clk
                                                                  domain.
N5    Stage one waiting until its mid-transpose half    serious   The half counts as free once stage two      partition testbench stream run
      is read out completely gives 68 to 71 cycles a              issues the first read of its group 6        (zero stage-one stalls), bench run
      column, against the 64 that six partitions                  (group 7 below MUL_WIDTH 64); stage two's   test=workload
      need to match the link.                                     remaining reads then stay ahead of the
                                                                  refill's writes.
N6    With one partition enabled, beat-wide ingress     serious   The next pair-group load starts in the      partition testbench run sweep (no
      and egress leave one tile bank free a cycle, and            cycle of the operand move, which leaves     stage-one pause, at most 512
      the free bank does not rotate evenly. A mix of              the 14 cycles that the worst mix of beats   cycles for 8 columns), bench run
      both streams held a stage-one pair-group load               needs. Pair group 0 of a column is loaded   test=single
      for 14 cycles, one more than the loader had, and            before its start.
      stage one paused inside a column. The sweep run
      took 513 cycles for 8 columns in 11 of 20 seeds.
N7    The latency figures did not agree. The refill's   lesser    L = 8 cycles, the same with all banks free  partition testbench runs basic
      first write was given as at least ten cycles                and under streams, is stated once from the  (194 cycles from last pair to
      after the refill starts, where the RTL writes it            RTL. The loop (61 cycles a column), the     sts_col_done) and sweep
      8 cycles after the start and 10 after the read              full read-out (68.5) and the twiddle
      issue. The twiddle window gave stage one as 70              window (about 340) are derived from it,
      cycles against L + 63 = 71, and the full                    with the bound of 2 cycles.
      read-out figure of 68 to 71 cycles was not
      derived.
N8    The read issue that frees a mid-transpose half    lesser    Issue is the edge at which the macro        refill assertion in stage two, in
      was not defined as a decision cycle or a macro              samples the read address. The earliest      every partition testbench run
      edge, the handover cycles and the shifter                   stage-one start is 2 cycles after it, and
      latency were not stated, and the start rule and             one wording is used.
      the text worded a free half differently.
N9    One partition with 35 % empty ingress slots:      lesser    Open. Write-back keeps the lowest bank      partition testbench run sweep with
      write-back of one column took 133 cycles instead            priority. Letting it outrank stage-one      +gap=35 (not among the committed
      of 111 to 115, stage two started 7 cycles late              loads when it falls behind, or writing      runs); listed as an open item.
      and one 8-column window took 513 cycles. The                pairs out of order, would close it.         Bench run test=single checks the
      average stays at or under 63.98 cycles a column.                                                        average rate of such a job over 78
                                                                                                              columns.
====  ================================================  ========  ==========================================  ==================================

