.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

=====================
Design review record
=====================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. A bench run is
named by its plusargs in the testbench's run list. Every bench run also
checks the output against the model and the carrier budget assertions.

1 Findings on the first plan
============================

The findings on the first plan are listed in the table below.

=====  ===============================================  ========  ===================================================  ===============================================
ID     Failing case                                     Severity  Fix                                                  Cover
=====  ===============================================  ========  ===================================================  ===============================================
DR-1   Four mode-3 symbols with din_clk 200 ppm fast:   high      Bins outside the group are taken at one a core       +test=stream +case=workload +din_ppm=200
       at one bin a slot the FIFO gains 2.85 bins a               cycle, so the FIFO empties before every group, and   +figure prints cycles_per_bin and the FIFO peak
       symbol and drops one in the second or third.               the delayed symbol has its own slot counter.         and fails on DROP_COUNT > 0
DR-2   Mode 3, G = 3, T = 12 paced by data carriers:    high      The delayed symbol runs one position a slot at a     +test=stream with +case=edges_mode1,
       the FIR needs a pilot 60 slots before it                   constant lag L = 32 positions (LP = 16 pairs),       edges_mode2, slow_input and workload (G = 1 and
       arrives by the end of segment F+1.                         which covers the look-ahead of 3T/2 = 24 positions   3 at both band edges) at the default T = 8,
                                                                  for T up to 16.                                      bit-exact against the model, and the estimate
                                                                                                                       FIFO assertion in freq_interp
DR-3   Packing two stored carriers a word around a      high      A word holds the two positions of one input pair.    carrier_budget_check assertions in every bench
       pilot makes a carrier request its deinterleaver            The first position requests at 12 cycles and the     run
       write 18 cycles after its read.                            second at 14.
DR-4   Delay class taken from the received index: a     high      Per-mode tables give the segment of origin and the   +test=stream +case=deep_mode3 reads every class
       carrier received at index 1 but sent as 0 is               index before frequency interleaving, and the class   of every origin segment back after its whole
       delayed 90 symbols instead of 95.                          comes from that index.                               delay, and +case=deep_mode12 the shared words
                                                                                                                       of modes 1 and 2, compared with the model's
                                                                                                                       transmitter
DR-5   One 40 um halo between stacked macros leaves no  high      Stacked macros are 120 um apart, with 40 um of rows  make jibe_dem-check in CI places every bank
       row for the bank ports, and SRAM outputs see               at each pin edge.                                    port in its rows (R18: 925 registers held FIRM
       more than 0.064 pF.                                                                                             there), and sign-off's electrical check holds
                                                                                                                       the SRAM outputs (run R18)
DR-6   In shift, a 0 through the reset synchronizer     high      In test mode every domain reset and the soft reset   scan shift simulation through every chain on
       clears most flops of all four chains.                      come from rst_n through a reset mux.                 the final netlist (make sim-checks, run R18)
DR-7   A reset synchronizer clocked by spi_sck loses    high      The SPI frame logic is reset while spi_csn is high   +test=reset +case=short_mode1 +symbols=12 and
       the first two bits of the first frame.                     and needs no synchronizer on spi_sck.                +test=sweep write and read back a register in
                                                                                                                       the first frame after each reset
DR-8   Soft reset mid-symbol: the write side takes      medium    The soft reset is asserted asynchronously on the     +test=reset +case=short_mode1 +symbols=12 and
       bins during its synchronizer delay, and never              write side and released through its synchronizer.    +test=sweep, soft reset with din_clk running
       resets with din_clk stopped.                                                                                    and stopped, checking DROP_COUNT and
                                                                                                                       SYMBOL_COUNT
DR-9   lock and irq leave 2.09 ns for the clock pad     medium    lock and irq sit next to clk, and their registers    sign-off timing of the status outputs and their
       and tree, with registers 2.7 mm from the clk               sit beside their pads on an early branch of the      rows of the I/O budget table (doc/io_budget.rst),
       pad.                                                       tree.                                                run R18
=====  ===============================================  ========  ===================================================  ===============================================

2 Findings on the revised plan
==============================

A second reading of the revised plan gave the cases below.

=====  ===============================================  ========  ===================================================  ===============================================
ID     Failing case                                     Severity  Fix                                                  Cover
=====  ===============================================  ========  ===================================================  ===============================================
DR-10  Mode 3, G = 3: AC and TMCC carriers read first   high      AC and TMCC carriers are equalized at their own      +test=stream with +case=edges_mode1,
       to lead the output need pilots of symbol n some            positions and kept in a 36-entry buffer, which is    edges_mode2, slow_input and workload compare
       800 positions later, and the FIR cannot jump               sent as the head of the next output symbol. The      every head with the model
       between 36 scattered positions.                            one-symbol offset is specified.
DR-11  din_clk 200 ppm slow or din_valid paused: a      high      A frame starts only when its input pair is complete  +test=stream +case=slow_input +din_ppm=-200
       delayed counter that advances every slot                   and runs both delayed positions without a stall,     runs din_clk 200 ppm slow with din_valid paused
       shortens the lag and reads pilot history before            and frames free-run only after the group's last      inside the compared groups, and
       it is written.                                             pair.                                                +case=edges_mode1 pauses it too, both bit-exact
                                                                                                                       against the model
DR-12  F changes from 30 to 0 while streaming: the      high      The delayed side keeps its own configuration copy.   +test=stream with +case=edges_mode1 and
       delayed symbol's last 50 positions use the new             A change of mode, G, F or interleaving restarts the  edges_mode2 (register writes between groups),
       configuration and old pilots mix with new.                 history, and output resumes with delayed symbol      and +case=deep_mode3 (FIR_SET changed half way
                                                                  R+4.                                                 without a restart)
DR-13  Scan capture with test_mode = 1 and scan_en =    high      The shift constraints hold only test_mode and leave  sign-off timing of mode shift at every corner,
       0: a Gray pointer flop on the din_clk tree                 scan_en free, so functional paths between all        and flat timing of mode shift (run R18)
       feeds a synchronizer on the core tree untimed.             domains are timed on the shared clock.
DR-14  rst_n released in the middle of an SPI read      medium    An ignore flag, set while rst_n is low and cleared   +test=spi: rst_n is released after the sixth
       frame: the remaining 18 bits decode as a write.            by the first spi_sck edge of a frame, makes a frame  edge of a 30-bit frame that holds whole writes
                                                                  in which rst_n rises after that edge commit          of FIR_SET and IRQ_MASK; neither may change.
                                                                  nothing.                                             Fails with the flag held clear
DR-15  Soft reset while a carrier is on the output      medium    ddr_out and the dout_clk divider are reset by rst_n  +test=reset +case=short_mode1 +symbols=12, soft
       bus: the second byte shows dout_valid low and a            only. On a soft reset the current carrier finishes   reset during output traffic, with the monitor
       dout_clk pulse is cut short.                               and valid falls at the next boundary.                checking the flags in both halves and a
                                                                                                                       dout_clk edge in every clk cycle
=====  ===============================================  ========  ===================================================  ===============================================

3 Findings from the specification
=================================

Completing the specification against the RTL gave the cases below.

=====  ===============================================  ========  ===================================================  ===============================================
ID     Failing case                                     Severity  Fix                                                  Cover
=====  ===============================================  ========  ===================================================  ===============================================
DR-16  The restart is noted at din_start but raised at  low       The event and IRQ_STATUS bit 2 are specified at the  +test=spi +case=short_mode1 +symbols=12 sets F
       the first group bin of symbol R. With F = 15, a            first group bin of symbol R. A symbol that ends      = 0, so that its one start bin is the first
       symbol of one start bin never raises it, and               before its group raises no restart and is itself a   group bin, and reads IRQ_STATUS bit 2
       IRQ_STATUS bit 2 reads 0 after the first                   framing error.
       din_start.
DR-17  A write of FIRST_SEG lands while the next start  low       The order is specified as free in that window. A     None needed, because the order is free. The
       bin waits in the FIFO: whether the symbol uses             write that takes effect before the previous          +test=stream runs write registers only after
       the old or the new F depends on the FIFO                   symbol's last bin is launched always applies to the  the FIFO has drained, outside the window.
       latency.                                                   next symbol.
DR-18  Mode 3, G = 3, time interleaving on. The model   high      Fixed. The model and stages 3 to 5 of                model/test_model.py checks the transmitter's
       sent carrier i of group segment j to place                 carrier_mapper follow the receiver's direction,      and the receiver's mapping against values
       i x G + j and rotated by +S, the opposite of a             which plan section 4.8 gives. The randomization      typed in from the outside reading (G = 1 and 3,
       broadcast receiver (gr-isdbt) and of one                   table is unchanged. This is the RTL change after     modes 1 and 3), and a run from the
       outside reading of the standard's figures.                 freeze of plan section 10.1.                         old-direction transmitter must fail.
       1,141 of 1,152 data carriers took a wrong delay                                                                 model/test_carrier_mapper_rtl.py compares the
       class, while the bench, checked against the                                                                     RTL's tags with the model in every mode. Every
       same model, passed.                                                                                             bench run uses the regenerated vectors, and
                                                                                                                       +test=stream +case=deep_mode3 and
                                                                                                                       +case=deep_mode12 fail on the old RTL.
                                                                                                                       deep_mode3 is the failing case (mode 3, G = 3,
                                                                                                                       interleaving on), and its 16-cycle and arbiter
                                                                                                                       assertions were seen to fire with the bound
                                                                                                                       lowered and with one arbiter slot withheld.
=====  ===============================================  ========  ===================================================  ===============================================

4 Mutation survivors
====================

The sign-off mutant check was run on both levels with its default draw
after the carrier_mapper change of DR-18. At the top it caught 27 of 30
mutants and 17 of 20 control mutants, and in ``eq_core`` 28 of 30 and 19 of
20. Two ``eq_core`` mutants that survived an earlier run are caught by
checks added to the ``eq_core`` testbench. The sign-off command's own
proof, which stops after about a minute, cleared none of the others. One
was then proved equivalent at its module's ports with SymbiYosys. For two
more, k-induction proves an invariant of the original module, and the
step from that invariant to equal outputs (the mutant's change writes the
value already held) is argued by hand, not checked by the tool, so both
stay listed. The proofs and a deliberately wrong twin of each, which must
fail, are in tests/proofs and run with ``make proofs``.
Each proof starts from zeros, holds ``scan_en`` at 0, models the gating cell
as a latch and an AND gate and keeps the resets asynchronous. The mutants
and their outcome are listed below.

=======  ========================================  =========  ========================================================
Level    Mutant                                    Outcome    Reason or cover
=======  ========================================  =========  ========================================================
eq_core  freq_interp.sv:103, est_valid stuck at 1  caught     The testbench drives est_first, pos_first and pos_last
         in the flush                                         at random while their valid is low, so a flush on
                                                              est_first alone corrupts the FIFO.
eq_core  freq_interp.sv:73, set_held loaded every  caught     The testbench changes cfg_fir_set and cfg_last_pilot at
         cycle                                                random after the first token of every symbol, and the
                                                              block must keep the values copied at pos_first.
eq_core  equalizer.sv:170, zero_e6 stuck at 0      argued     Zero power needs both halves of H to be zero, so Y
                                                              conj(H) and the reciprocal are zero as well. k-induction
                                                              proves that a set zero flag implies zero data and
                                                              exponent at every stage and a zero scaled sum where the
                                                              quantizer reads the flag, so the output and CSI are the
                                                              same without it. A direct comparison (PDR) was undecided
                                                              after 40 minutes.
eq_core  freq_interp.sv:61, token_delayed stuck    argued     The mutant only keeps the product registers' gate open.
         at 1                                                 k-induction proves that while token_delayed is low each
                                                              product register holds the held window's Q half times
                                                              the coefficient of the held set and phase, which is what
                                                              the mutant reloads. A direct comparison (PDR) was
                                                              undecided after 25 minutes.
eq_core  equalizer.sv:234, scale_high without      survives   In reset scale_high loads the product of reset operands,
         reset                                                which is 0, at the first clk edge. The mutant shows only
                                                              on out_i and out_q while out_valid is low, after an
                                                              rst_n pulse that holds no clk edge. Every reset of the
                                                              block lasts at least 4 clk cycles.
top      carrier_mapper.sv:126, s2_data without    proved     s2_data loads in every cycle with s1_valid, and
         reset                                                s2_valid, which alone qualifies its reader, is set only
                                                              in those cycles. Unbounded proof (PDR) that both
                                                              versions give the same outputs at carrier_mapper's
                                                              ports.
top      phase_search.sv:146, end_2 inverted as    survives   previous_candidate then differs from the original only
         the condition of previous_candidate                  in the cycle after end_2, which matters only if
                                                              group_end is high in two adjacent cycles (a bounded
                                                              check finds such a case). bin_capture raises
                                                              pl_group_end from phase[3] of its frame schedule, and
                                                              frames start at least four cycles apart (assertion
                                                              pair_never_waits). A proof under that input rule was
                                                              undecided after 40 minutes.
top      freq_interp.sv:61, phase without reset    survives   The first token after every reset carries pos_first,
                                                              which sets the phase to 0 from any value, and no product
                                                              register loads before it. The mutant shows only if a
                                                              token without pos_first follows a reset, which
                                                              bin_capture never sends.
top      di_arbiter.sv:169, bank_ren[3] stuck at   survives   Bank 3 then sees A_REN with its writes as well, which
         1                                                    the kit's SRAM model treats as write-through, so every
                                                              write still lands. The extra capture reaches rdata one
                                                              cycle after the arbiter has taken the read data. A read
                                                              of bank 3 cannot issue in the cycle of its write, so the
                                                              next read replaces the value before it is used.
top      time_deint.sv:119, in_valid stuck at 0    survives   end_emitted is read one cycle after the symbol's last
         in the logic of end_emitted                          carrier, and the mutant then misses only that carrier's
                                                              own emit flag. Emit is set for a whole delayed symbol,
                                                              whose data carriers come before its last, so
                                                              symbol_emitted is already set.
top      bin_fifo.sv:171, rd_drop without reset    survives   In reset drop_seen and the drop synchronizer are held at
                                                              0, so rd_drop loads 0 at the first clk edge. The mutant
                                                              shows only after an rst_n pulse that holds no clk edge,
                                                              and rst_n must stay low for at least 4 clk cycles.
=======  ========================================  =========  ========================================================

5 Findings on the plan of release 1.1
=====================================

The changed plan of release 1.1 was read against the requirements alone,
working the cases below through it: modes 1, 2 and 3 with interleaving
off and at each mode's length, one and three segments, restarts on every
kind of change and on framing errors, the first symbol after reset, the
gap between symbols against the 97-cycle pointer walk, and the output
queue at both phases of the output clock with bypassed classes. The
shared ring pointers (4.9) and the output queue of four entries (4.10)
gave the same output stream, latency and throughput in every case, and
the queue never held more than three entries. The head buffer as a shift
register was not yet in the plan at this reading and was not reviewed.

=====  ===============================================  ========  ===================================================  ===============================================
ID     Failing case                                     Severity  Fix                                                  Cover
=====  ===============================================  ========  ===================================================  ===============================================
DR-19  7.3 sizes the band from a trial of the 1.1       medium    The band is derived again from a global-route        R23 and R24 (runs/), and ``make jibe_dem-check``
       flow on the 1.0 netlist. The RTL changes of                trial of the 1.1 RTL (R23): 425 um, with             in CI, whose utilization item failed on the 520
       4.1.1 remove about 6,000 more placed cells,                ``eq_core``'s core at 355 um and 45% so that it      um band with the 1.1 RTL (46.5% projected).
       which takes routed utilization to about 44% to             fits and routes (R24).                               ``scripts/utilization.py`` in the release run
       47% at that band, outside 51% to 52%.                                                                           gives the routed figure. Open until then.
DR-20  Soft reset alone, or rst_n alone, during the     low       3.3 lists ``di_pointers`` under datapath_rst_n,      ``make di-walk-reset`` asserts rst_n and the
       pointer walk: the plan does not say which                  with what it clears (symbol count, walk and every    CTRL soft reset inside the walk in modes 1, 2
       reset clears the shared pointers.                          ring pointer to 0).                                  and 3, checks the count 0 and the walk idle in
                                                                                                                       and after reset, and compares the output after
                                                                                                                       the restart with the model; ``make di-pointers``
                                                                                                                       checks every pointer. Both fail on patched
                                                                                                                       copies (``make di-benches-faults``).
DR-21  Section 9 still gives 1,428 or 1,429 top flops   low       Section 9 states the balance rule and that the       ``scripts/scan_shift.py``, which reads the
       a chain, while the shared pointers and the                 lengths are read from each netlist's chain file.     lengths from the chain file and shifts every
       smaller queue remove about 1,370 flops.                                                                         chain of the final netlist.
DR-22  The chains are reordered by clock arrival after  low       Section 9 says that the reorder stays inside runs    ``scripts/scan_shift.py`` on the reordered
       the tree, and section 9 did not say whether the            of one clock, so the domain order, the falling-edge  netlist, loading a distinct value into every
       falling-edge flops still head chain 0. Behind a            flops at the head of chain 0 and the rule against    flop, and ``make jibe_dem-check``, which reads
       rising-edge flop, the dout_clk divider would               ending on a synchronizer's first stage are kept.     the ends of every chain.
       copy its neighbour's bit in shift.
=====  ===============================================  ========  ===================================================  ===============================================

The reading also found that 4.1.1 was not in order of saving and that its
flow items, measured together, saved less than the sum of their separate
figures. Both were corrected in the plan.

With the shared pointers, the sign-off mutant check at the top caught 26
of 30 mutants and 18 of 20 control mutants. Its new survivor holds the
test enable of one pointer entry's clock gate at 0 in ``di_pointers``.
At the chip's pins ``scan_en`` only opens clock gates and the RTL ties
``scan_out`` low, so no chip bench compared with the model can see it.
The unit bench ``make di-pointers`` catches it: with ``scan_en`` high for
one cycle every entry must capture the shared write value, and the
mutant's entry (class 26) keeps its own. The sign-off command's extra
bench entry takes only a bench of the same top, so the survivor stays in
its count and the unit bench runs in ``make own-checks``.

6 Findings on the bin capture and FIFO soft reset
=================================================

The capture of a bin at the edge that samples its Q half, the FIFO's write
side on ``din_rst_n`` and its soft reset on the read side (interface,
sections 4.1 and 5) were read against the interface, the integration notes
and the locked bench, and simulated with ``clock_reset``, ``din_capture``
and ``bin_fifo`` and a consumer that behaves as ``bin_capture`` does, over
24 phases of ``din_clk`` against ``clk``, with full-FIFO episodes, stopped
clocks and both resets. The reset domains, the release after ``rst_n``, a
single pulse with ``din_clk`` stopped, the words held at the pulse start,
the drop accounting of a full FIFO and the X state of the read side's
control were found sound.

=====  ===============================================  ========  ===================================================  ===============================================
ID     Failing case                                     Severity  Fix                                                  Cover
=====  ===============================================  ========  ===================================================  ===============================================
DR-23  The phase request left one ``clk`` cycle after   medium    ``regs`` gives ``soft_reset_end`` in the pulse's     ``make bin-fifo-bench``, whose accounting and
       the pulse. In that cycle an old-phase bin that             last cycle, and the request leaves at the edge at    first-kept checks fail on the RTL of commit
       became visible was taken by ``bin_capture``,               which the pulse ends (commit f6def17).               89f1523.
       still in reset, without count, for half of the
       phase alignments and with every full FIFO.
DR-24  For the same phases the first bin kept was the   low       As DR-23.                                            As DR-23.
       one at the fourth ``din_clk`` edge after the
       pulse, not the third.
DR-25  ``rst_n`` with ``din_clk`` stopped, then a soft  low       ``u_phase_to_wr`` is released by the pin's           No bench runs this sequence. The fix was
       reset, then the first ``din_clk`` edges: the               ``rst_n``, whose input is at its reset value then    simulated in the reading only.
       bins at the third and fourth edges were dropped            (commit f6def17).
       and counted, because the phase synchronizer
       waited for ``din_rst_n``.
DR-26  ``din_clk`` stops within two edges after a       low       The phase is a two-bit Gray count, and a pulse       ``make bin-fifo-bench``, which failed on this
       pulse, with the request still in the                       that ends before the last change has arrived asks    case on the RTL of commit f6def17, as it had on
       synchronizer, and a second pulse comes before              for the next one (commit 5f6717f).                   a restart inside the second pulse, where the
       it restarts: the bin at the second edge after                                                                   bin at the first edge was kept.
       the restart is kept, not dropped.
DR-27  The head word's phase bit, an unreset            low       Open. After synthesis of ``bin_fifo`` alone the      The sign-off crossing check (qualified words).
       ``din_clk`` storage bit, now reaches                       last gate of ``rd_empty`` takes the pointer          No gate-level check of glitches on the flat
       ``rd_empty`` and so ``bin_capture``'s read                 compare, so the bit is masked there; the flat        netlist.
       enable and clock gate. It changes while the                chip netlist was not checked.
       FIFO is empty and is masked only by the
       pointer compare.
DR-28  The pins now reach the FIFO's write enable,      medium    Timed by the flow and sign-off on the routed         R26: sign-off's slack check passes, and the
       clock-gate enables and words at the edge that              chip: input bus setup and hold in the I/O budget     I/O budget table gives the input bus +3.926 ns
       launches the next I half (1.0 ns minimum input             table, recovery and removal on ``din_rst_n``.        of setup and +0.150 ns of hold at the slow
       delay), and the head's phase bit adds a path to                                                                 corner.
       the read enable's clock gate.
=====  ===============================================  ========  ===================================================  ===============================================

Writing the definition of n in the specification's section 4.5 against the
RTL found that the reference model counts the start bins from 0 where the
RTL counts from 1, this symbol's own included, so before the first lock
their pilot phases differ by one. Every case locks before its first output
symbol, so no compared output differs. The model is unchanged, and the
difference is open.
