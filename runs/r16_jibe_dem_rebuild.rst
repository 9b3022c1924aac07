.. ==========================================================================
.. r16_jibe_dem_rebuild.rst : both levels rebuilt from the sources
.. ==========================================================================

==============================================================================
R16 Both levels rebuilt from the sources; far clock sinks and electrical mends
==============================================================================

Both levels were built from an empty build folder, from the RTL of commit
6ff28bb (frozen), with ``make eq_core-views eq_core-gds NUM_CORES=8`` and
``make jibe_dem-gds NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=14`` (the
placement stages at ``JD_THREADS=6``). The flow is that of commit 6212e58.
Earlier runs had started the top from an older run's placement; this one
starts from synthesis.

eq_core
=======

The partition's flow has not changed since R08. Rebuilt at 8 threads it
gave the same figures as R08 to the last digit: ``signoff run
signoff/eq_core.toml -j 4 --record`` gives SIGNOFF PASS, 27 checks passed
(setup +0.41967 ns, hold +0.074236 ns, 21,411 synthesized cells, power
16.624 mW). Route 8 min 59 s.

Fixes in this run
=================

- Far clock sinks (``cts.tcl``, commit feadc9f). R14's eight clock pins at
  up to 359 ps of slew at the typical corner were registers that sink
  clustering had left far from their leaf buffer: in this placement the
  estimate read 0.64 ns at ``u_di_arbiter/bank_ren[3]`` and
  ``u_di_bank_port3/read_done`` on ``clknet_5_26_0_clk_core_regs``. Each
  register or gate clock pin over 0.2 ns of estimated slew at the slow
  corner now gets an ``sg13g2_buf_4`` beside it: 9 buffers for 9 pins. The
  worst register clock pin estimate fell to 0.18 ns. The output-bus
  registers (0.18 ns), balanced against the divider, are left below the
  threshold.
- The falling-edge input registers ``fall_valid`` and ``fall_start`` are
  clocked with ``fall_i`` from the two buffers on the din_clk mux output
  (``clock_sinks.tcl``, commit 858d34b, not run before): 14 inverters moved.
- Slew and capacitance on routed wires (``electrical.tcl``, commits
  cd615be and 6212e58). The ECO's repair_design plans on estimated wires
  and left R14's misses. Each ECO round now reads the violators at the
  slow corner with the extracted parasitics and mends each net: a stronger
  cell of the driver's kind where one exists, else an ``sg13g2_buf_8``
  beside the driver that takes over its loads.

Trial R16a, the first pass of the ECO rounds
============================================

With the electrical mend putting its buffer halfway between driver and
loads, and the reset branch edit run inside the shift hold round (a merge
of R15's third and fourth rounds, commit aee9877), a partial sign-off run
(``--only slack,clocks,electrical,antenna,routing``) gave:

- clocks: every item passes (port skew, clock-pin slew), so the pending
  row was removed.
- electrical: 22 slew pins and 1 capacitance pin over at slow, all on
  ``u_pilot_path``'s ``sg13g2_a22oi_1`` drivers (no stronger kind), whose
  halfway buffers still left them about 1.5 mm of wire:
  ``u_pilot_path/_1486_/Y`` 3.915 ns and 305.8 fF.
- slack: recovery func/slow -1.296 ns, rst_n to
  ``u_clock_reset/u_din_sync/first``: run in one round with the edit, the
  shift-mode hold repair put four delay cells (3.4 ns) on the pad's net
  ahead of the split to the new branch, which every reset synchronizer
  shares.

Fixes: the buffer goes beside the driver, the shift rounds mend slew and
capacitance too, and the reset branch edit is again a round of its own
after the shift hold round (R15's order; commit 6212e58). The ECO rounds
were run again from the routed database. The kit's decks (the sign-off
command's drc check alone, ``build/signoff/r16a_drc``) ran on R16a's filled
GDS: 591 rules and the density deck, 0 markers, in 53 minutes.

Stages
======

=============  ==========  ====================================================
Stage          Time        Result (the flow's sessions)
=============  ==========  ====================================================
synthesis      about 3     hierarchy kept, eq_core a black box
placement      3 min 18    floorplan check passes: utilization 38.7% placed,
                           53.0% projected, 925 bank-port registers in place,
                           chains of 1,428 and 1,429 flops
tree           2 min 8     9 far-sink buffers; 112 hold buffers; hold -0.624
                           ns after repair (status registers' SCD paths)
shift hold     0 min 33    1,802 hold buffers
global route   22 min 40   no overflow; setup -1.891 ns before repair, +0.008
                           after; hold -0.179 ns fast; 0 antenna nets
detail route   21 min 38   0 violations
ECO round 1    13 min 55   setup -0.682 ns before, +0.140 after; repair_design
                           28 buffers, 15 resized; electrical.tcl 87 pins, 38
                           drivers resized, 24 buffers
ECO round 2    8 min 38    setup +0.325 ns, hold +0.060 ns; electrical.tcl 14
                           pins, 12 drivers resized, 1 buffer; 0 antenna nets
ECO round 3    7 min 44    shift hold: 3 hold buffers, electrical.tcl 3 pins
                           resized; 0 antenna nets
ECO round 4    7 min 13    reset branch edit, 8 hold buffers; electrical.tcl 0
                           pins; 0 router violations, 0 antenna nets
final          1 min       36,941 cell instances in the netlist without fill
                           (3,403 delay cells)
GDS and fill   about 11    density check of the fill passes (Activ 39.99%,
                           GatPoly 17.12%)
=============  ==========  ====================================================

The flow's own slack after the fourth round, on its corner copies of the
nominal extraction: setup +5.260 ns in the shift constraints (the
functional setup is judged in rounds 1 and 2), hold +0.206 ns slow and
+0.061 ns fast.

Partial sign-off run on the final database
==========================================

``signoff run signoff/jibe_dem.toml --only slack,clocks,electrical -j 4``
(``build/signoff/r16_partial2``)::

    PASS  slack        42 of 42: setup +0.323 ns (func, slow), hold
                       +0.061 ns (fast), recovery +0.557 ns, removal
                       +0.124 ns (shift, fast)
    PASS  clocks       port skew within bounds at every corner (din_clk
                       0.592 of 0.706 ns at fast), clock-pin slew 108.9 ps
                       at typical (at most 150)
    PASS  electrical   no slew, capacitance or fanout pin over

Both items failed only on their pending rows, which were then removed.

Whole sign-off run
==================

``signoff run signoff/jibe_dem.toml -j 10 --record`` on the final
database and filled GDS (``build/signoff/jibe_dem``, 3,891 s, the decks
beside other runs), with no jibe_dem row left in signoff/pending::

    PASS  lock, design, size, placement, antenna, parasitics, electrical,
          grid, structure, slack, corners, crossings, equiv, bench (17 of
          17), clocks, constrained, exceptions, sdc, macros, coverage,
          power (38.19 mW), gatesim, ir (VDD 0.312%, VSS 0.211%), routing,
          rtl, mutants (90% of all, 85% of control), lvs (27 of 27), drc
          (591 rules and the density deck, 0 markers), levels, goals
    N/A   frozen, rebuilt, faults, record (14 figures written to
          runs/signoff.csv)
    figures: setup_slack_ns=0.32322 hold_slack_ns=0.060878
             cell_area_um2=7.4857e+05 synth_cells=24850 power_mw=38.187
             timed_endpoints=42115 exceptions=13 excepted_endpoints=273
    SIGNOFF PASS jibe_dem: 30 passed; not applicable: frozen, rebuilt,
    faults, record

With eq_core's SIGNOFF PASS above, both levels are signed off on R16.

The project's own checks on R16
===============================

- ``make physical``: pad order (68 pads), utilization 49.48% (ceiling
  52%), current density at both levels, clock skew (output-bus registers
  and divider spread 0.219 ns slow and 0.098 ns fast, limit 0.36): pass.
- ``make sim-checks``: SCAN SHIFT PASS through all four chains on the
  final netlist (153 s of simulation); FOUR STATE PASS (214 control bits
  on the RTL, 3,071 on the netlist, no unknown after reset).
- ``make flat-timing FLAT_PARASITICS=signoff``: every net annotated; five
  of six sessions pass. A first run read the cells' Liberty from the kit's
  libs.ref (revision 0.1.4), where the flow and the sign-off command read
  the platform's copy under ``$FLOW_HOME`` (revision 0.1.3): slow/func
  failed on 3 endpoints, two of them inside eq_core (``u_equalizer.valid[3]``
  to ``z_q_e4[23]``, -0.060 and -0.033 ns) along a path that eq_core alone,
  on the platform's views and the same SPEF, passes by 0.444 ns; its
  stages were up to 7% slower on the later revision. ``flat_timing.tcl``
  now reads the sign-off command's views. Run so, slow/func fails setup
  on one endpoint, -0.182 ns from ``u_bin_capture/car_segment[0]`` into
  eq_core's ``carrier_q[8]`` through the pin ``car_q[8]``, whose net
  arrives with 1.53 ns of slew (an ``sg13g2_buf_1`` driving 243 fF): the
  block's first cell, a delay cell, takes 1.05 ns where its view, written
  with no input transition, counts a sharp edge, and the sign-off command,
  timing the block by that view, reads +0.323 ns. The reset release that
  failed in R14 (-0.753 ns) now passes. The script's own cases
  (``make flat-test``) pass after the change.
- ``make io-budget`` (from the second flat run): every interface has a
  positive margin at both corners (IO BUDGET PASS); the reset input
  +0.591 ns at slow.

.. image:: r16_jibe_dem_rebuild/top_final.png
   :width: 400

R17: strong drivers at eq_core's slow inputs
============================================

On R16's routed database after its fourth round (``5_10_eco``), a fifth
ECO round, functional, with the edit ``block_inputs.tcl`` (commit
f979f4c; folder ``build/jd_r17`` at ``JD_THREADS=6 JD_ROUTE_THREADS=8``).
Of eq_core's 88 signal inputs, two had more than 0.4 ns of slew at the
slow corner and less than 1 ns of setup slack by the view: ``car_q[8]``
(1.526 ns, slack +0.323 ns) and ``car_q[2]`` (1.759 ns, +0.980 ns), each
driven by an ``sg13g2_buf_1``, which became ``sg13g2_buf_8``. The round's
own electrical pass found no pin over; the route reached 0 violations and
0 antenna nets (6 min 55 s). The flow's slack after it: setup +0.507 ns
slow, hold +0.061 ns fast. Final stage, GDS and fill as in R16 (the fill's
density check passes).

A partial sign-off run (``--only slack,clocks,electrical,antenna``,
``build/signoff/r17_partial``) passes all four. Flat timing with that
run's parasitics and the sign-off views passes all six sessions; setup
into eq_core's registers +0.42 ns at slow/func (R16: -0.182 ns).

Whole sign-off run on R17
-------------------------

``signoff run signoff/jibe_dem.toml -D build=build/jd_r17 -j 8 --record``
(3,771 s, beside R16's run for most of it; report moved to
``build/signoff/jibe_dem`` with the folder to ``build/jibe_dem``)::

    PASS  every check of R16's list: slack (setup +0.507 ns slow, hold
          +0.061 ns fast), clocks, electrical, lvs, drc (0 markers), ir
          (VDD 0.312%, VSS 0.211%), power (38.19 mW), bench, coverage,
          mutants (90% and 85%) and the rest
    figures: setup_slack_ns=0.50748 hold_slack_ns=0.060878
             cell_area_um2=7.486e+05
    SIGNOFF PASS jibe_dem: 30 passed; not applicable: frozen, rebuilt,
    faults, record

runs/signoff.csv holds R17's figures.

The project's own checks on R17 (``make own-checks``, 10 min): pad order,
utilization (49.48%), current density at both levels, clock skew (spread
0.219 ns slow, 0.098 ns fast), flat timing (six of six sessions pass,
eq_core's registers +0.42 ns setup and +0.301 ns hold at slow/func), the
I/O budget (IO BUDGET PASS; reset input +0.591 ns at slow), the scan shift
simulation on every chain (213 s) and the four-state simulations pass.
R17 is the release layout; R16's folder is kept as ``build/jd_r16``.
