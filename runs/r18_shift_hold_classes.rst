.. ==========================================================================
.. r18_shift_hold_classes.rst : shift-mode hold endpoints by clock branch
.. ==========================================================================

=====================================================================
R18 Shift-mode hold endpoints by clock branch, shift hold on tree RC
=====================================================================

R16's shift hold stage (``4_2_shift``) inserted 1,802 delay cells, about
half of the top's 3,403. Every endpoint under the stage's 0.1 ns hold margin
on R16's ``4_1_cts.odb`` was classified with ``scripts/shift_hold_classes.tcl``
in the stage's own session (shift constraints, both corners). An endpoint is
classed by its path kind and by the clock branch of its launch and capture
registers, which is the clk pad or a test-clock mux, with or without a clock
gate, or eq_core. Each delay cell in ``4_2_shift.odb`` was traced forward to
the endpoints it delays.

Diagnosis
=========

The largest classes at the fast corner, as R16's shift session saw them,
are listed below. A cell that also delays endpoints of other classes is
counted as shared.

==================================================  =========  ========  =========  ======  ======
Class (fast corner)                                 Endpoints  Worst     TNS (ns)   Cells   Shared
==================================================  =========  ========  =========  ======  ======
reset: rst_n to registers                           2,290      -1.858    -1,246.6   0       38
scan_en to SCE                                      920        -0.657    -95.7      0       6
functional paths between registers                  1,255      -0.503    -109.0     901     303
scan hop between registers                          619        -0.531    -61.4      606     222
scan hop from scan_in pads and status registers     5          -1.471    -4.7       21      2
==================================================  =========  ========  =========  ======  ======

The gated paths failed in this session alone. The tree stage had repaired
hold on the same paths at both corners. It estimates wires with
``set_wire_rc -clock -layer Metal5`` and ``-signal -layer Metal3``, but
``shift_hold.tcl`` kept the platform's default wire RC, whose clock wire
has 3.6 times Metal5's resistance. The long leaf nets to the clock gates
were then read slow. As an example, ``clkbuf_leaf_95_clk_core`` read
0.660 ns, which put ``u_di_arbiter/g_bank[0].data[10]`` 0.503 ns short of
hold. The register clock arrivals at the fast corner were compared with
R16's routed extraction (``5_3_extract.fast.spef`` on ``5_2_route.odb``)
over 6,105 register and gate clock pins. The table below gives the error of
each estimate.

===========================  ==========  ==========  =========
Estimate (fast corner)       Mean error  Std. dev.   Worst
===========================  ==========  ==========  =========
platform default wire RC     +0.686 ns   0.169 ns    +1.057 ns
Metal5 clock, Metal3 signal  +0.065 ns   0.042 ns    +0.214 ns
===========================  ==========  ==========  =========

The pin-to-pin scatter of the default estimate is larger than the hold
margin, so the default RC created skew that the tree does not have.

Fix
===

``shift_hold.tcl`` now sets the same wire RC as the placement and tree
stages before it estimates parasitics. Chain order, lockup latches and the
tree were left as they are, because on the tree's own estimate no class of
scan hop between branches remains.

The top was run again from R16's ``3_1_global_place.odb`` (its
synthesis, floorplan and global placement copied, ``make`` at
``JD_THREADS=4`` with those files given as old, so that no earlier stage
ran) through ``3_2_detail_place``, ``4_1_cts`` and ``4_2_shift`` in 3 min
29 s. Placement, chains (``scan_chains.json``) and the tree came out
identical to R16's, and ``4_cts_slack.txt`` matches to the last digit.
The shift stage reported::

    [INFO RSZ-0046] Found 988 endpoints with hold violations.
        final |       0 |      26 |            0 |    +0.0% |   0.100 |   0.000 | u_di_bank_port2/read_word[30]$_DFF_PN0_/SCD
    [INFO RSZ-0032] Inserted 26 hold buffers.

The shift-mode figures before and after are given below.

=================================  ====================  ====================
Shift mode, 4_2_shift stage        R16                   R18
=================================  ====================  ====================
hold before repair, slow           -3.580 ns (-1,011.6)  -2.954 ns (-368.1)
hold before repair, fast           -1.858 ns (-1,517.4)  -1.389 ns (-290.3)
endpoints under 0.1 ns, fast       5,089                 988
delay cells inserted               1,802                 26
hold after repair, slow / fast     +0.325 / +0.069 ns    +0.182 / +0.066 ns
setup after repair, slow / fast    +5.775 / +5.461 ns    +5.201 / +5.014 ns
=================================  ====================  ====================

The 26 cells serve the classes that remain. rst_n's removal into every
domain takes 7 cells on its trunk, shared by all four reset classes, and
the scan_in pads into their first registers take 7. The status register
``lock_out`` into its scan successor takes 3. The other 9 cells serve
single paths, 7 of them to and from the din_clk and spi_sck domains. The
rst_n, scan_in and status paths need this delay in any case, because their
launch is a port or an early branch of the tree. The stage reports
no functional timing, and the functional figures of ``4_1_cts`` are
unchanged (setup +0.325 ns slow, hold -0.624 ns slow and -0.531 ns fast,
as in R16).

Checks and what was not run
===========================

``check_floorplan.py`` on the new ``3_2_detail_place.odb``, called as by
``make jibe_dem-check``, passes 10 of 10 items, with chains of 1,428,
1,429, 1,428 and 1,429 flops ending at the four scan_out pads. On
``4_2_shift.odb`` its chain walk stops at the scan_in pads of chains 1 and
2, each followed by six delay cells, because the walk follows at most four
buffers. R16's ``4_2_shift.odb`` fails the same way on three chains.

Global route (``5_1_grt``, functional constraints) was started on the new
``4_2_shift.odb``. Its estimate from the global route, before repair, gives
the figures below.

=========================  ===================  ===================
5_1_grt before repair      R16                  R18
=========================  ===================  ===================
setup, slow                -1.891 ns (-5.028)   -0.833 ns (-0.833)
hold, slow                 -0.454 ns (-18.172)  -0.557 ns (-20.528)
hold, fast                 -0.499 ns (-65.574)  -0.903 ns (-420.740)
hold endpoints to repair   493                  2,328
=========================  ===================  ===================

The 1,776 cells no longer inserted had therefore also covered functional
hold that the global route's parasitics see at the fast corner. The stage's
hold repair was still working on the 2,328 endpoints after about four minutes
(R16's inserted 8 cells) and was stopped, so how many cells it moves to
global route is not known. Neither detailed route nor sign-off was run on
this database.

Global route's estimate of the clock
====================================

The global-route figures above looked like a hold need that the shift
stage had covered by chance. They are an artefact of the global route's
parasitic estimate instead. On the R18 trial database after the shift
stage (band 588 um), the clock arrival at every seventh register clock pin
(816 pins) was read at the fast corner twice, once with the tree's
estimate (``set_wire_rc -clock -layer Metal5``) and once after
``global_route`` with ``estimate_parasitics -global_routing``. The global
route's estimate read the pins 1.125 ns later on average, scattered by
0.378 ns (one standard deviation, 0.032 to 1.711 ns), where the tree's
estimate lies within 0.065 ns of the routed extraction (above). Hold
repair on it added cells for skew that the routed tree does not have: on
that database it found 5,516 endpoints to repair.

``flow/jibe_dem/grt.tcl`` therefore repairs setup and electrical rules
only. Hold is repaired after the tree (functional), in the shift stage,
and in the ECO rounds on the extraction. On the 562 um trial the tree stage
inserted 976 hold cells, the shift stage 22, and global route, without
its hold repair, ran in 4 min 21 s (R16: 23 min), with no overflow and
setup +0.314 ns on its estimate. The routed design's figures are in the
R18 record.

The release layout of R18 confirms it. Its global route, without hold
repair, read hold at -1.365 ns (-799.9 ns total) at the fast corner and
-1.135 ns at the slow one. After detailed routing the same cells read, on
the flow's extraction before the first ECO round, -0.188 ns (-3.564 ns
total) at the fast corner and -0.243 ns (-1.616 ns total) at the slow one.

==============================  ====================  ====================
R18 release, functional hold    fast corner           slow corner
==============================  ====================  ====================
global route's estimate         -1.365 ns (-799.9)    -1.135 ns (-41.8)
routed, extracted               -0.188 ns (-3.564)    -0.243 ns (-1.616)
==============================  ====================  ====================
