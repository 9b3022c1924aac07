.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

=====================
Design review record
=====================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. The cover column
names the bench run (``test=NAME``), the assertion or the flow check that shows
the case; section 3 gives the result of each cover at the commit named in the
README.

1 Findings on the first plan
============================

The findings are listed in the table below.

=====  ===============================================  ========  ===================================================  ===========================================
ID     Failing case                                     Severity  Fix                                                  Cover
=====  ===============================================  ========  ===================================================  ===========================================
DR-1   Four mode-3 symbols with din_clk 200 ppm fast:   high      Bins outside the group are taken at one a core       test=workload: prints cycles_per_bin and
       at one bin a slot the FIFO gains 2.85 bins a               cycle, so the FIFO empties before every group;       FIFO_PEAK, fails on DROP_COUNT > 0
       symbol and drops one in the second or third.               the delayed symbol has its own slot counter.
DR-2   Mode 3, G = 3, T = 12 paced by data carriers:    high      The delayed symbol runs one position a slot at a     mode and segment runs, bit-exact against
       the FIR needs a pilot 60 slots before it                   constant lag L = 32 positions (LP = 16 pairs),       the model; freq_interp asserts that its
       arrives by the end of segment F+1.                         which covers the look-ahead of 3T/2 = 24 positions   estimate FIFO never underflows
                                                                  for T up to 16.
DR-3   Packing two stored carriers a word around a      high      A word holds the two positions of one input pair.    carrier_budget_check assertions in every
       pilot makes a carrier request its deinterleaver            The first position requests at 12 cycles and the     bench run
       write 18 cycles after its read.                            second at 14.
DR-4   Delay class taken from the received index: a     high      Per-mode tables give the segment of origin and the   mode runs and the deep-interleaving run,
       carrier received at index 1 but sent as 0 is               index before frequency interleaving; the class       compared with the model's transmitter
       delayed 90 symbols instead of 95.                          comes from that index.
DR-5   One 40 um halo between stacked macros leaves no  high      Stacked macros are 120 um apart, with 40 um of       scripts/check_floorplan.py in CI; the
       row for the bank ports; outputs over 0.064 pF.             rows at each pin edge.                               electrical check at sign-off
DR-6   In shift, a 0 through the reset synchronizer     high      In test mode every domain reset and the soft reset   scan shift simulation on the final netlist
       clears most flops of all four chains.                      come from rst_n through a reset mux.
DR-7   A reset synchronizer clocked by spi_sck loses    high      The SPI frame logic is reset while spi_csn is high   test=resets: first frame after each reset
       the first two bits of the first frame.                     and needs no synchronizer on spi_sck.                writes and reads back a register
DR-8   Soft reset mid-symbol: the write side takes      medium    Soft reset is asserted asynchronously on the write   test=resets: soft reset with din_clk
       bins during its synchronizer delay, and never              side and released through its synchronizer.          running and stopped
       resets with din_clk stopped.
DR-9   lock and irq leave 2.09 ns for the clock pad and medium    lock and irq sit next to clk; their registers sit    sign-off timing of the status outputs and
       tree, with registers 2.7 mm from the clk pad.              beside their pads on an early branch of the tree.    a row of the I/O budget table
=====  ===============================================  ========  ===================================================  ===========================================

2 Findings on the revised plan
==============================

A second reading of the plan gave the cases below.

=====  ===============================================  ========  ===================================================  ===========================================
ID     Failing case                                     Severity  Fix                                                  Cover
=====  ===============================================  ========  ===================================================  ===========================================
DR-10  Mode 3, G = 3: AC and TMCC carriers read first   high      AC and TMCC carriers are equalized in their own      mode runs: the head of each output symbol
       to lead the output need pilots of symbol n                 positions and kept in a 36-entry buffer, which is    is compared with the model
       some 800 positions later, and the FIR cannot               sent as the head of the next output symbol. The
       jump between 36 scattered positions.                       one-symbol offset is specified (plan 1.2).
DR-11  din_clk 200 ppm slow or din_valid paused: a      high      A frame starts only when its input pair is           test=slow_input: din_clk slow and paused
       delayed counter that advances every slot                   complete and runs both delayed positions without     input, bit-exact against the model
       shortens the lag and reads pilot history before            a stall; frames free-run only after the group's
       it is written.                                             last pair.
DR-12  F changes from 30 to 0 while streaming: the      high      The delayed side keeps its own configuration copy.   mode runs with register writes between
       delayed symbol's last 50 positions use the new             A change of mode, G, F or interleaving restarts      groups, compared with the model
       configuration and old pilots mix with new.                 the history; output resumes with delayed symbol
                                                                  R+4 (plan 3.4).
DR-13  Scan capture with test_mode = 1 and scan_en = 0: high      The shift constraints hold only test_mode and        sign-off timing of mode shift
       a Gray pointer flop on the din_clk tree feeds a            leave scan_en free, so functional paths between
       synchronizer on the core tree untimed.                     all domains are timed on the shared clock.
DR-14  rst_n released in the middle of an SPI read      medium    An ignore flag, set by rst_n low and cleared only    test=resets: rst_n released after the sixth
       frame: the remaining 18 bits decode as a write.            by spi_csn high, holds the frame logic in reset.     bit of a frame, no register changes
DR-15  Soft reset while a carrier is on the output bus: medium    ddr_out and the dout_clk divider are reset by rst_n  test=resets: soft reset during output
       the second byte shows dout_valid low and a                 only; on a soft reset the current carrier            traffic, valid equal in both halves and
       dout_clk pulse is cut short.                               finishes and valid falls at the next boundary.       dout_clk period unchanged
=====  ===============================================  ========  ===================================================  ===========================================

3 Cover results
===============

The result of each cover is kept in the README's table of open and closed
items, with the run that gave it.
