.. ==========================================================================
.. r23_rtl_trial.rst : the 1.1 RTL to global route, band limits
.. ==========================================================================

=========================================
R23: the 1.1 RTL to global route (trial)
=========================================

R23 placed the RTL of release 1.1 (shared ring pointers, 4-entry output
queue, head buffer as a shift register, position ROM by segment mod 13,
commit b51429a, with the tests of 52c6dea) through global route with the
flow of R22, to measure its cells and to derive the logic band again
(DR-19). It ran at 4 threads in a scratch checkout with two trial
settings that are not committed: ``eq_core``'s core held to 390 um and a
470 um band.

1 eq_core at 390 um
===================

``eq_core`` at its usual 55% and a 390 um core failed its global route
with 38 overflows, 36 of them on Metal3, since the block routes its
signals on Metal2 to Metal4 only. At 50% the same height routed without
overflow, for a block of 1,418.14 x 398 um (1,071.75 x 478 um in
release 1.0) with 22,657 cells of 309,892 um2 (22,496 and 307,764 um2
in release 1.0). The block's flow read setup at +3.046 ns and hold at +0.104 ns on
its final estimate. Its sign-off command was not run.

2 The top
=========

The table compares the top's cells with R22, which runs the same flow on
release 1.0's RTL, stage by stage.

================  ======  ======  =========================================
Stage             R22     R23     note
================  ======  ======  =========================================
shift hold        30,197  25,057  flops 4,323 (5,707), gates 156 (391)
global route      30,898  25,893  tree 1,861, electrical 4,091, hold 903
================  ======  ======  =========================================

``di_pointers`` takes 5,471 cells at global route and the three
``time_deint`` 549 to 586 each, against about 3,570 each before.
``out_formatter`` takes 1,555 (3,681 routed in R20). Setup read +0.149
ns after the tree and -0.024 ns after the global-route repair, with no
overflow. The tree step drove 93 gated nets from their gates and removed
342 tree cells, and the far clock sink step put 329 buffers on 521
clock pins, so the small gated nets save little more with this RTL.

3 The band
==========

With R20's growth from global route to the routed top (6,560 um2), the
routed cells of both levels come to about 841,000 um2: 531,100 at the top
and 309,892 in ``eq_core``. At 51.5% that needs 1.634 mm2 of free core,
which is 698 rows and a band of 425 um. ``eq_core`` then has to fit in
425 um with its 10 um margin, its 10 um halo and the 40 um of port rows
above it, so its outline may be at most 365 um high. At 398 um the band
must be at least 458 um deep, 707 rows, which leaves the routed
utilization near 48.8%, below 51%.

Reaching 51% with this RTL therefore needs ``eq_core`` at about 355 um
of core or lower, about 1,600 um wide, whose Metal3 is already full at
390 um and 55%. The options for the next run are a lower utilization
inside the block with Metal5 opened to its signals, which takes the
top's east-west crossing off the block, or a different place for the
block. Neither was tried.

4 Not run
=========

Detailed route, the ECO, sign-off and the own checks were not run on
this trial, and the mutant, bench and coverage checks of the RTL ran
only as recorded with each commit.
