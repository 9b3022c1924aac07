.. ==========================================================================
.. r04_eq_core_place_t8.rst : eq_core placed at 8 taps
.. ==========================================================================

=====================================
R04 eq_core placement, TAPS = 8
=====================================

The partition was rebuilt from synthesis with TAPS = 8 (R01), in a
1,069 x 478 um footprint that fits the logic band under the centre column.
Scan flops were swapped in before the power grid; the chains are not stitched.

Lines from the run's summary::

    synthesis, with ABC buffers       21329
    synthesis, without buffers        20062  (1267 buffers)
    flip-flops                         1578
    Total cells:                      21438
    Design area 284574 um^2 58% utilization.
    slow  setup wns    1.164 tns      0.000
    slow  hold  wns    0.292 tns      0.000
    fast  setup wns    5.201 tns      0.000
    fast  hold  wns    0.090 tns      0.000

The worst setup path runs from ``position_valid`` to a FIR tap product
register (``u_freq_interp.g_tap[3].tap_product[19]``), 9.84 ns of 11.41 ns.
The block meets the placement target (WNS no worse than -0.59 ns) at both
corners with 1.16 ns to spare.

============================  ===========  ===========
Figure                        R02 (12)     R04 (8)
============================  ===========  ===========
Logic cells, synthesis        22,141       20,062
Placed standard cells         23,657       21,438
Setup WNS slow                +0.900 ns    +1.164 ns
Hold WNS fast                 +0.090 ns    +0.090 ns
============================  ===========  ===========

Not run: clock tree, routing, stitching of the scan chains.
