.. ==========================================================================
.. r06_eq_core_gds.rst : eq_core from placement to GDS and its first sign-off
.. ==========================================================================

=====================================================
R06 eq_core to GDS and its first whole sign-off run
=====================================================

``eq_core`` was taken from R04's placement through scan stitching, the clock
tree, routing, fill and GDS with the flow of commit c659fe5, at 7 threads,
and then through ``signoff run signoff/eq_core.toml`` (all checks, 4 jobs).
Its abstract and per-corner Liberty were written from the routed database
with its extracted parasitics, one corner a session.

.. image:: r06_eq_core_gds/eq_core_final.png
   :width: 500

Stages and their times:

==================  =========  ============================================================
Stage               Time       Result
==================  =========  ============================================================
detail place, scan  43 s       four chains of 394 to 395 flops, scan_in[i] to scan_out[i]
clock tree          1 min 33   setup +0.971 ns slow, hold +0.107 ns fast (estimated wires)
route               24 min 8   171 hold buffers at global route, 10 diodes, 4 jumpers, 0 DRC
final               43 s       extracted: setup +4.109 slow, hold +0.070 fast (flow's RC)
GDS                 under 1    all LEF cells matched in the GDS, no orphan cell
==================  =========  ============================================================

Global route read hold at -0.955 ns (slow) against +0.331 after the tree,
because the tree's nets were first estimated on Metal5 and then on their
routed layers. Hold repair at global route took it to +0.067 with 171
buffers. The router converged to no violation in its fourth iteration, and
after one antenna round the last check found none.

Lines from the sign-off report::

    PASS  lock  design  size  exceptions  constrained  sdc
    figures: setup_slack_ns=1.094903 hold_slack_ns=0.091733 clock_skew_ns=0.209
             port_skew_ns=0.136 clock_slew_ps=76.4 ir_drop_pct=0.033 drc_violations=0
             router_violations=0 power_mw=7.218 placed_cells=22392 utilisation_pct=62.3
    fail run/test=stream,case=pilots_mode1,abort_mode1: freq_interp.sv:304:
         Assertion failed in ...u_freq_interp.fifo_overflow
    fail synth/test=stream,case=edges_mode1: fails from seed2, seed3, ones:
         time_deint.sv:305: Assertion failed in ...u_time_deint1.walk_clear
    fail unread_input: 3 unread inputs not listed under [[allow]]: est_first,
         pos_last, test_mode

Every layout, timing, deck and power check of the block passed: placement,
macros, grid, routing, antenna, power, IR drop, DRC (the run noted that
density was not checked at this level), LVS, corners, parasitics, slack in both modes at the three
corners, clocks and electrical. The remaining rows were pending rows that
no longer fail, and are dropped from signoff/pending.

Still failing, with their causes:

- bench, coverage and mutants: a new bench run (an aborted mode-1 group,
  ``abort_mode1``) overflows the estimate FIFO of ``freq_interp``. The run
  stays in the bench as a listed miss.
- gatesim: with random initial state (seeds 2, 3 and all ones) the
  ``walk_clear`` assertion of ``time_deint`` fires at the first clock edge in
  reset, since it has no ``disable iff`` on the reset, and the bench reads
  ``dout_valid`` before the first clock edge. Neither is a fault of the
  netlist, but the check fails until both are mended.
- structure: three inputs are read only by assertions or by no logic of this
  level, now listed under [[allow]] with that reason.
- record: runs/signoff.csv has no row yet.

Not checked here: metal and active density, which this level's limits do
not ask for, and the block's own scan shift, which is simulated only
through the chip's four chains.
