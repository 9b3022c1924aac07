.. ==========================================================================
.. r02_eq_core_place_t12.rst : eq_core placed at 12 taps
.. ==========================================================================

=======================================
R02 eq_core placement, TAPS = 12
=======================================

The partition went through the project's floorplan, power grid, scan
replacement, global placement, repair and detailed placement (4 threads,
2 min 27 s after a 75 s synthesis), with CORNERS slow and fast, 5% derates
and 0.35 ns setup uncertainty, clocks ideal.

The tool's summary after detailed placement::

    slow  setup wns    1.065 tns      0.000
    slow  hold  wns    0.292 tns      0.000
    fast  setup wns    4.827 tns      0.000
    fast  hold  wns    0.090 tns      0.000

The worst setup path ran from ``position_valid`` into a FIR tap product
register through a carry chain. A later run of the same netlist, after the
footprint was changed, gave +0.900 ns. At 55% utilization the block was a
751 um square, which left no rows under the centre column of the top
(macro stage: ``eq_core leaves -232.3 um of rows``). Its core height was then
capped at 470 um (1,182 x 478 um).

Nothing was routed, and no clock tree was built.
