.. ==========================================================================
.. r08_eq_core_signoff.rst : eq_core on Metal2 to Metal4, with the FIFO flush
.. ==========================================================================

=====================================================
R08 eq_core on Metal2 to Metal4 and its sign-off run
=====================================================

``eq_core`` was built again from synthesis on the RTL of commit 86253a1,
which flushes the estimate FIFO on a first estimate (the cut-group fault of
R06's bench), with its signals routed on Metal2 to Metal4 so that the top
crosses it on Metal5 (R07). Its own bench (``tb/eq_core_tb.sv``, two seeds)
replaced the chip bench at this level. The run used the flow of commit
86253a1 at 6 threads.

.. image:: r08_eq_core_signoff/eq_core_final.png
   :width: 500

==================  =========  ============================================================
Stage               Time       Result
==================  =========  ============================================================
synthesis           about 1    21,411 cells (21,329 before the flush; 1,579 flops)
clock tree          57 s       88 hold buffers
route               23 min 45  184 hold buffers at global route, 3 diodes, 0 DRC
final and views     about 2    setup +3.451 slow, hold +0.113 fast (flow's RC, mean-arrival
                               port timing)
==================  =========  ============================================================

The router started from 4,128 violations on three layers (796 on four in
R06) and converged to none. Metal5 now holds only the supply vias: the
abstract keeps 3,472 of its shapes and blocks Metal1 to Metal4 whole.

A first try at a separate hold-repair stage on the routed database stopped
in the router (DRT-1010, a non-orthogonal wire on ``scan_out[2]``), since
``extract_parasitics`` had run in the same session before
``detailed_route``. It also showed that the flow's reports timed the block's
ports from the ideal clock edge: the hold misses it was to repair
(-0.146 ns, all from ``rst_n``) were those of a port whose delay sign-off
counts from the mean clock arrival. The final stage now sets
``clock_tree_built`` before reading the constraints, and the stage was
dropped.

Lines from ``signoff run signoff/eq_core.toml`` (all checks, 4 jobs)::

    SIGNOFF OPEN eq_core (not signed off): 27 passed; open: record;
        not applicable: frozen, macros, rebuilt, levels, goals, faults
    figures: synth_cells=21411 cell_area_um2=3.0776e+05 wire_length_um=7.2193e+05
             power_mw=16.624 setup_slack_ns=0.41967 hold_slack_ns=0.074236

Every check ran and passed but ``record``, which needs a row in
runs/signoff.csv. A whole run with ``--record`` wrote it (its verdict
failed only on the pending row that it made stale), and a third whole run
on the same files, commit 3f2fd7e, gave::

    SIGNOFF PASS eq_core: 28 passed; not applicable: frozen, macros, rebuilt,
        levels, goals, faults
    figures: placed_cells=22496 cell_area_um2=307764 utilisation_pct=62.3
             setup_slack_ns=0.420 hold_slack_ns=0.074 clock_skew_ns=0.235
             clock_latency_ns=1.229 clock_slew_ps=37.8 ir_drop_pct=0.045
             drc_violations=0 router_violations=0 power_mw=16.624 Setup
slack fell from +1.095 ns (R06) to +0.420 ns, the cost of routing without
Metal5. Power rose from 7.2 to 16.6 mW because the block's own bench holds
the estimate FIFO full and drives every carrier slot, where the chip's
workload left it mostly idle. The command does not judge metal and active
density at this level, and its limits do not ask for it.
