.. ==========================================================================
.. r26_mends.rst : capture, reset-domain, window and bound mends, sign-off
.. ==========================================================================

==============================================================
R26: both levels with the mended capture, FIFO and constraints
==============================================================

R26 built both levels in a clone of the repository beside the locked
limits, so the lock and record checks applied, at R22's thread counts.
It started as one ``make signoff`` and was carried on with single targets
after each stop below, every stop mended by a commit that the clone then
pulled. The commands were::

    make signoff RUN=R26 NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8 SIGNOFF_JOBS=8
    make signoff-jibe_dem NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8 SIGNOFF_JOBS=8
    make jibe_dem-gds NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8
    make signoff-jibe_dem NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8 SIGNOFF_JOBS=8
    make own-checks
    make handoff RUN=R26

``eq_core``'s synthesis and placement were copied from R25's build, whose
inputs are the same; every later stage of both levels was built in R26.
The RTL is that of commit 5f6717f. The flow inputs of the final layout are
those of commit e7b405e, and the sign-off and own checks ran at commit
e7b405e, whose flow inputs are the same.

1 Stops and mends
=================

The run stopped five times before the final sign-off. Each stop, its
cause and its mend are listed below.

=================  ========================================================  ==========
Stop               Cause                                                     Mend
=================  ========================================================  ==========
``eq_core``        A buffer beside the far sink ``last_pilot[2]`` (R25)      c011654
sign-off, clocks   mended its slew but left its arrival 0.306 ns past the
                   port registers' mean (limit 0.3), since the 1.1 mm wire
                   stayed ahead of it. Far pins now move to a leaf of their
                   tree or get a buffer halfway along the wire.
chip tree stage    ``insert_buffer`` ignores ``-net`` for a lone load and    c011654
                   names the buffer after the loads' hierarchy, so the far-
                   sink step found no buffer for a lone clock-gate pin.
                   The buffer is now the load's new driver.
ECO round 1        The incremental global route used the blocks' Metal2      88c0373
                   and Metal3 reductions, not the top's, and stopped at
                   GRT-0183 (heap underflow in 3D maze routing) on a
                   resized repeater's net between the SRAM columns.
chip sign-off 1    The pending list still held R22's setup row, under        3987bca
                   which nothing failed, and the reset waiver named the
                   soft reset, which no longer leaves the ``clk`` domain.
chip sign-off 2    Four clock pins of ``u_bin_capture``'s ``even_clk``       e7b405e
                   branch at 193.07 ps at the typical corner (limit 150),
                   and the chain head ``u_di_arbiter/slot_data[33]`` 0.549
                   ns past the mean of the ``clk`` port registers (limit
                   0.5). A clock stage after the ECO rounds now mends both.
=================  ========================================================  ==========

2 Stages
========

The chip's stages and their results are listed below.

=============  ========  ==========================================================
Stage          Time      Result
=============  ========  ==========================================================
placement      2 min     21,355 cells; setup +0.590 ns (slow)
tree           2 min     93 gated nets driven directly (338 tree cells removed),
                         324 far-sink buffers; setup +0.307 ns, hold +0.086 ns
global route   4 min     no overflow; setup +0.136 ns after its repair
detail route   24 min    0 violations
ECO            60 min    converged in 4 rounds, 644 cells new, resized or moved
clock stage    9 min     2 buffers for 4 clock pins, one chain head moved
final, GDS     about 15  fill and merge
=============  ========  ==========================================================

The ECO rounds read the slack below at their start, and the final check
times one corner at a time on the constraints alone, as sign-off does::

    round mode   setup_ns   hold_ns changed   nets extract_s   eco_s
    1     func     -1.047    -0.229     491    850        12    1101
    1     shift     5.501    -0.274     112    180        11     967
    2     func     -0.368     0.007      33     49        14     633
    2     shift     5.493    -0.001       3     10        11     504
    3     func     -0.421     0.051       5      8        12     259
    3     shift     5.495     0.051       0      0        12      21
    4     func      0.111     0.051       0      0         0      25
    eco: converged in 4 rounds, 644 cells new, resized or moved, 3582 s

The clock stage read::

    chain head u_di_arbiter/slot_data[33]$_DFFE_PN0P_  4.098 ns moved from clknet_leaf_176_clk_core_regs to clknet_leaf_10_clk_core_regs (3.684 ns)

    mode  corner  setup_ns   hold_ns electrical
    func  slow      0.108     0.068          0
    func  fast      0.460     0.050          0
    shift slow      5.497     0.068          0
    shift fast      5.109     0.050          0

3 Cells
=======

The routed cells of both levels, counted by ``scripts/cell_kinds.py``,
are compared with R22 below.

===============  ======  ======
Kind (top)       R22     R26
===============  ======  ======
logic            16,007  13,677
flops             5,707   4,323
clock gates         391     157
clock tree        2,249   1,923
electrical        5,153   4,144
setup                 2       2
hold                953     787
ties                254     254
antenna             789     983
top              31,505  26,250
eq_core          22,504  22,850
both levels      54,009  49,100
===============  ======  ======

The top's cell area is 527,011 um2 and ``eq_core``'s 313,603 um2.

4 eq_core
=========

``eq_core`` gave SIGNOFF PASS in the first ``make signoff`` call::

    SIGNOFF PASS eq_core: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

with setup +0.60428 ns, hold +0.1028 ns, 0 DRC markers and 17.568 mW.

5 jibe_dem
==========

The chip's third sign-off run, on the database after the clock stage,
passed every check::

    PASS  slack        42 of 42 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 167 s
    PASS  crossings    17 of 17 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  lvs          27 of 27 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 3626 s
    figures: bench_cycles_per_bin=1.9996 synth_cells=20431 die_area_um2=1.1251e+07 core_area_um2=6.9908e+06 cell_area_um2=5.2701e+05 wire_length_um=3.5896e+06 power_mw=36.863 period_ns=11.764 setup_slack_ns=0.10841 hold_slack_ns=0.05024 timed_endpoints=31648 exceptions=17 excepted_endpoints=329 max_delays_ns=11.764
    SIGNOFF PASS jibe_dem: 30 passed; not applicable: frozen, rebuilt, faults, record

The clock stage's own check read setup +0.108 ns and hold +0.050 ns, and
sign-off +0.10841 and +0.05024 ns. Power on the workload is 36.86 mW
(clock 9.73, macros 17.61, pads 4.76 mW), IR drop 0.26%, coverage 99.81%
of lines and 99.88% of branches, mutants 26 of 30 and 19 of 20 (25 of 30
by the chip bench alone, as a release counts them). The DRC decks ran
591 rules and the density deck, with 0 markers. The routed chip is in
``r26_mends/top_final.png``.

The first of the chip's sign-off runs, stopped by hand once slack and
crossings had failed, read::

    FAIL  slack        42 of 43 items passed, 139 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row jibe_dem:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  crossings    16 of 17 items passed, 141 s
            fail reset/rst_n: u_regs.soft_reset: matches no crossing that an earlier entry has not taken

and the second, stopped by hand during the DRC decks once every other
check had passed but one::

    FAIL  clocks       13 of 16 items passed, 142 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.54936 ns (at most 0.5), u_di_arbiter/slot_data[33]$_DFFE_PN0P_/CLK at 3.902, mean 3.353; 1 of 7 port registers over
            fail slew/func/typ_1p20V_25C: 193.07 ps (at most 150), u_bin_capture/even_sample[16]$_DFF_PN0_/CLK; 4 of 4323 pins over

6 Own checks
============

The own checks ran on R26's databases and sign-off's parasitics, one
target at a time in the clone, at commit e7b405e with two scripts taken
from later commits (``scripts/four_state.py`` of 072d27b and
``scripts/flat_timing.tcl`` of 59df8cf, both named in section 7):

=====================  ===============================================================
Check                  Result
=====================  ===============================================================
utilization            51.44% (51.00 to 52.00%)
pad order              PASS, 68 pads
clock skew             PASS at slow and fast; output-bus registers and divider within
                       0.132 ns (limit 0.36)
current density        PASS at both levels
flat timing            PASS in all six sessions
I/O budget             PASS: output bus +0.243 ns setup and +0.634 ns hold at the slow
                       corner over a 45% to 55% duty cycle, +0.460 and +1.779 ns at
                       the fast one; input bus +3.926 and +0.150 ns at the slow corner
scan shift             PASS on every chain
four-state             PASS on the RTL and on the synthesized netlist
=====================  ===============================================================

``make io-budget-undelayed`` timed the same output bus with the two delay
cells of the forwarded clock as wires and failed as it must: slow setup
-0.616 ns at a 45% high time, hold +1.534 ns.

7 Whole own checks and hand-off
===============================

At commit 6da9a24, which holds the renewed I/O budget table, ``make
own-checks`` ran as one target in the clone and passed, with the checkout
unchanged::

    compared the margin of 24 rows (corner, interface, check) with doc/io_budget.rst: 0 differ
    IO BUDGET PASS
    utilization: PASS (51.44 % within 51.00 to 52.00 %)

The separate runs before it had found two faults in the project's own
scripts. The four-state run on the netlist first failed at 50 bits of
``u_out_formatter``'s ``head_buffer``, which ``scripts/four_state.py``
judged as control by its name; commit 072d27b counts it as data. ``make
io-budget-undelayed`` first stopped at a command that OpenSTA lacks;
commit 59df8cf uses ``set_assigned_delay``.

``make handoff RUN=R26`` then failed at the chip's timing view::

    [WARNING STA-1650] build/handoff/jibe_dem/jibe_dem_fast.spef line 1274754, net clonenet_1_u_out_formatter/head_clk not found.
    Error: views.tcl, 44 7 loaded nets have no parasitics in build/handoff/jibe_dem/jibe_dem_fast.spef, first clonenet_1_u_out_formatter/head_clk

Timing repair cloned ``u_out_formatter``'s head clock gate at the top and
named the clone and its net with a plain ``/``
(``clone_1_u_out_formatter/u_head_gate/u_cell``,
``clonenet_1_u_out_formatter/head_clk``), which the view's session reads
as a level of hierarchy, so sign-off's SPEF, whose divider is ``|``,
annotates neither. Sign-off itself reads both. Commit 2eb43ba escapes
the ``/`` of such flat names, whose first level is no module instance, in
the view's session (70 names), and ``make handoff RUN=R26`` at that
commit built every view with the checkout unchanged::

    standalone: PASS (jibe_dem func slow)
    standalone: FAIL (committed), 1 SDC warnings or errors
    handoff_sdc: committed failed as expected

All twelve standalone sessions (two levels, two modes, three corners)
passed, and the three broken files failed as they must.
