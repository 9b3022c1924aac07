.. ==========================================================================
.. r05_jibe_dem_place.rst : top placement with the real eq_core views
.. ==========================================================================

============================================
R05 Top placement with eq_core's own views
============================================

The top was placed with the abstract and per-corner Liberty of ``eq_core``
from R04, timing repair after global placement at the slow and fast corners,
and ``scan_en`` buffered. Stage times at 6 threads: floorplan 8 s, macros
4 s, grid 11 s, global placement with repair 8 min 43 s, detailed placement
1 min 8 s.

.. image:: r05_jibe_dem_place.png
   :width: 400

Lines from the run's summary (ideal clocks, 5% derate, 0.35 ns setup
uncertainty)::

    placed:    standard cells         32028
    placed:    of which buffers        5216
    placed:    standard-cell area        593233 um2
    PASS utilization: 44.1% placed (593233 + eq_core 251543 um2 over 1914684 um2), 53.3% projected
    PASS bank_ports: 0 registers outside their bank's rows, 925 in place
    OPEN chains: chains [0, 0, 0, 0] of 5648 flops
    clk        slow  setup     0.155      0.000         0
    dout_clk   slow  setup    -3.859    -38.042        10
    clk        slow  hold     -0.540    -74.949       329

A second run of the same stages gave clk setup +1.182 ns at the slow corner.

Diagnosis. The clk paths meet the target at both corners. The ten output-bus
ports miss by 3.86 ns only because the clocks are ideal: the data path
carries the pad's 4.18 ns into 8 pF, while the forwarded ``dout_clk`` gets
none of its own divider, buffer and pad delay. Making every clock propagated
before a tree exists gives meaningless figures (-40 ns on clk, unbuffered
clock nets). A stock tree built on a copy of this database, timed one corner
a session, gave::

    dout_clk   slow  setup     1.534      0.000         0
    dout_clk   fast  hold      2.675      0.000         0

so the output bus is judged after the tree (issue of the next pass). Hold
misses (-0.54 ns slow) are repaired after the tree, as planned. The output
pads' Liberty slew and capacitance limits (1.2 ns, 2.2 pF) lie below the
board's 8 pF; they are listed for ``[[timing.macro_pin]]``.

=========================  ==========  ==========
Figure                     R03         R05
=========================  ==========  ==========
Setup WNS clk, slow        -1.97 ns    +0.155 ns
Setup WNS dout_clk, slow   -3.89 ns    -3.86 ns (ideal clocks)
Hold WNS clk, slow         -0.66 ns    -0.54 ns
Placed standard cells      29,966      32,028
=========================  ==========  ==========

Not run: clock tree (except the scratch copy above), routing, scan
stitching at the top.
