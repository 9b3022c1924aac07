.. ==========================================================================
.. r05_jibe_dem_place.rst : top placement with the real eq_core views
.. ==========================================================================

============================================
R05 Top placement with eq_core's own views
============================================

The top was placed four times (P1 to P4) with the abstract and per-corner
Liberty of ``eq_core`` from R04, scan flops swapped in at the floorplan, and
timing repair after global placement at the slow and fast corners
(``repair_timing -setup -setup_margin 0.1``). P4 is the same flow on the RTL
of commit d43c266 and is also what CI places. Stage times of P4 at 4
threads: synthesis 54 s, floorplan 9 s, macros 5 s, grid 12 s, global
placement with repair 4 min 22 s, detailed placement 48 s.

.. image:: r05_jibe_dem_place.png
   :width: 400

Lines from the summary of P4 (ideal clocks, 5% derate, 0.35 ns setup
uncertainty)::

    placed:    standard cells         28606
    placed:    of which buffers        4556
    placed:    standard-cell area        563358 um2
    PASS utilization: 42.6% placed (563358 + eq_core 251543 um2 over 1914684 um2), 51.5% projected with scan, tree and repair; band 47% to 57%
    PASS bank_ports: 0 registers outside their bank's rows, 925 in place
    OPEN chains: chains [0, 0, 0, 0] of 5648 flops
    clk        slow  setup     1.182      0.000         0
    dout_clk   slow  setup    -3.863    -37.973        10
    clk        slow  hold     -0.642   -117.022       352
    clk        fast  hold     -0.269    -52.672       381

The runs, and the change that decided each, are listed below (ns, clk paths
unless named).

=====  ==========================================================  =========  =========  ========  ========  ==========  =========
Run    Change                                                      Setup      Setup      Hold      Hold      dout setup  Std cells
                                                                   slow       fast       slow      fast      slow
=====  ==========================================================  =========  =========  ========  ========  ==========  =========
R03    estimated eq_core abstract, no timing repair, no scan       -1.97      n/a        -0.66     -0.28     -3.89       29,966
P1     real eq_core views, scan_replace at the floorplan, scan_en  +0.248     +4.096     -0.540    -0.225    -3.860      29,956
       left free, repair_timing -setup
P2     ddr_out's clock buffer held; test_mode freed for            +0.153     +4.351     -0.540    -0.226    -3.865      30,136
       repair_design (mux selects had 9.4 ns slew)
P3     repair_tie_fanout (SRAM test pins 1.56 ns slew to 1.29)     +0.155     +4.247     -0.540    -0.226    -3.859      32,028
P4     same flow, RTL of d43c266                                   +1.182     +4.300     -0.642    -0.269    -3.863      28,606
=====  ==========================================================  =========  =========  ========  ========  ==========  =========

Diagnosis.

- The clk paths meet the target (no worse than -0.59 ns) with margin. In P1
  to P3 the worst path was the ring-pointer walk of ``time_deint``
  (``a_class`` through a 94-way pointer read, compare, increment and fan-out
  to every entry, 10.9 ns). Giving the walk its own pointer read would take
  ``a_class`` off the entries' D pins; the RTL was not changed for it. In P4
  the worst clk endpoint is the ``lock`` output at +1.18 ns and the worst
  register path the SRAM read into ``u_di_bank_port0`` at +1.57 ns.
- The ten output-bus ports miss by 3.86 ns only because the clocks are ideal:
  the data path carries the pad's 4.18 ns into 8 pF, while the forwarded
  ``dout_clk`` gets none of its divider, buffer and pad delay. With every clock
  propagated before a tree exists, OpenSTA gives clk latencies of 9 to 62 ns
  and meaningless slack. A stock tree built on a copy of the database, timed
  one corner a session, gave +0.98 ns setup at the slow corner and +0.95 ns
  at the fast one, and hold +2.37 and +2.88 ns. With both corners in one
  session the same tree read -3.41 ns, the mixed-corner effect on a
  forwarded clock.
- On that trial tree ``lock`` and ``irq`` miss their 40% budget by 2.05 ns at
  the slow corner: tree latency and the pad exceed it. This is DR-9, and is
  the first item for the clock tree pass.
- Every hold miss is a register writing an SRAM input (for example
  ``u_symbol_bank1/write_word[2]`` into ``u_sbank1``); hold is repaired after
  the tree.
- The output pads' own Liberty limits (1.2 ns slew, 2.2 pF) lie below the
  board's 8 pF; they are listed under ``[[timing.macro_pin]]``.

Not run: clock tree (except the trial copy), routing, scan stitching.
