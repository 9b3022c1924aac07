.. ==========================================================================
.. r03_top_place_estimate.rst : first top placement, estimated eq_core
.. ==========================================================================

=================================================
R03 First top placement with an estimated eq_core
=================================================

The top was synthesized with ``eq_core`` as a black box, then floorplanned
(pad ring in the plan's order, die 3,360 x 3,454.28 um, core 2,649.6 x
2,744.28 um), the ten SRAMs placed in three columns with pins south, the grid
built from the supply pads, and placed globally and in detail at the slow and
fast corners (6 threads: synthesis 54 s, floorplan, macros and grid 26 s,
global placement 6 min 10 s, detailed placement 27 s). ``eq_core`` stood in as
a 1,060 x 440 um abstract with its real ports and its real Liberty, because
its own abstract (751 um square) did not fit the logic band. No timing repair
ran, only electrical repair.

Lines from the report after detailed placement::

    u_time_deint2/g_pointer[36].g_entry.entry[5]$_DFF_PN0_/D   11.21   13.18   -1.97 (VIOLATED)
    dout_valid (output)                                          0.83    4.72   -3.89 (VIOLATED)
    u_time_deint2/g_pointer[8].g_entry.u_entry_gate/u_cell/SCE   2.51   17.36  -14.85 (VIOLATED)

Diagnosis.

- The clk paths miss by 1.97 ns in ``time_deint``, where weak cells (a
  nand3_1 at 2.13 ns slew) drive long nets across the band; no timing repair
  had run.
- ``dout_*`` miss by 3.9 ns because the clocks are ideal: the forwarded
  ``dout_clk`` gets no latency from its divider, buffer and pad, while the
  data path carries the pad's 3.9 ns.
- ``scan_en`` drives every clock gate's test enable unbuffered (17 ns slew);
  repair skipped it because the functional constraints hold it constant.

Fixes taken into the next run: timing repair after global placement at both
corners, buffering of ``scan_en``, the real ``eq_core`` abstract at a height
that fits the band, and TAPS = 8 (R01).

============================  ==========================
Figure                        This run
============================  ==========================
Standard cells (buffers)      29,966 (5,030)
Standard-cell area            495,975 um2
Setup WNS clk, slow           -1.97 ns
Setup TNS clk, slow           -352.6 ns (539 endpoints)
Hold WNS slow / fast          -0.66 / -0.28 ns
============================  ==========================

Not checked: routing, clock tree, scan chains (the top's flops were not yet
scan flops, which the floorplan check reported as a failure).
