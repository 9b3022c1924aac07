.. ==========================================================================
.. r25_capture.rst : mended capture and soft reset, eq_core sign-off
.. ==========================================================================

========================================================
R25: the mended bin capture, stopped at eq_core's clocks
========================================================

R25 was the first build of the RTL that takes a bin at the edge that
samples its Q half, with the FIFO's soft reset on its read side, the
forwarded clock's delay cells and the duty-cycle and ``din_clk`` to
``spi_sck`` constraints (commit f6def17). It ran as one ``make signoff``
in a clone of that commit, at the thread counts of R22::

    make signoff RUN=R25 NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8 SIGNOFF_JOBS=8

``eq_core``'s databases came from the same sources built in the working
checkout an hour before, so the block was not rebuilt (its inputs had not
changed since commit 049145e).

1 eq_core
=========

``eq_core`` on the 1,729.3 x 363 um outline of plan 7.3 failed one check,
both items at the typical corner::

    FAIL  clocks       8 of 10 items passed, 64 s
            fail slew/func/typ_1p20V_25C: 229.59 ps (at most 150), last_pilot[2]$_DFF_PN0_/CLK; 1 of 1579 pins over
            fail slew/shift/typ_1p20V_25C: 229.59 ps (at most 150), last_pilot[2]$_DFF_PN0_/CLK; 1 of 1579 pins over
    SIGNOFF FAIL eq_core (not signed off): 26 passed; failed: clocks

The tree builder's sink clustering had hung ``last_pilot[2]``, placed at
x = 1,708 um, on the trunk net ``clknet_5_13_0_clk_regs``, whose driver
and other loads stand at x = 383 to 572 um. The chip's tree had met the
same fault in R14 and buffers such sinks (``cts.tcl``, far clock sinks);
``eq_core``'s tree did not. Commit d285601 gives ``eq_core``'s tree the
same step, a buffer beside each register or gate clock pin more than
250 um from its net's driver or above 0.15 ns of estimated slew. On R25's
placed block it buffered two pins::

    far clock sink last_pilot\[2\]$_DFF_PN0_/CLK        1238.7 um 0.369 ns on clknet_5_13_0_clk_regs
    far clock sink u_equalizer.z_i_e5\[22\]$_DFF_PN0_/CLK  281.5 um 0.102 ns on clknet_5_30_0_clk_regs

The other 26 checks passed: setup +0.7593 ns, hold +0.0873 ns, 0 DRC
markers, LVS, 313,620 um2 of cells and 17.572 mW.

2 jibe_dem
==========

The chip reached detailed routing. After the global-route stage the flow
read setup at -0.047 ns (slow) and hold at -0.636 ns (slow) and -0.921 ns
(fast) ahead of the ECO stage, with 24,678 cells and no overflow. The run
was stopped there by hand: ``make bin-fifo-bench`` found DR-26 (design
review, section 6) on this RTL, mended in commit 5f6717f, and ``eq_core``
needed the tree fix above. R26 rebuilt both.

3 Not run
=========

The chip's ECO, final stage, sign-off, own checks and hand-off did not
run on R25.
