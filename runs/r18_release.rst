.. ==========================================================================
.. r18_release.rst : closure rebuild and release run, R18
.. ==========================================================================

=====================================================================
R18 Closure rebuild: DR-18, the 51.5% outline and the release run
=====================================================================

R18 rebuilds both levels with ``make signoff RUN=R18 NUM_CORES=8
JD_THREADS=8 JD_ROUTE_THREADS=14 SIGNOFF_JOBS=8`` from a clean clone into
an empty build folder. It carries the interleaving direction of DR-18 (RTL
of commit 46a0f96), the outline set from the measured cell area
(doc/plan.rst 7.3), eq_core views written at the input edge that the top
guarantees, bank-port registers held FIRM, the shift hold stage on the
tree's wire estimate and no hold repair on the global route's estimate.

The run started at commit d3271a9. It stopped twice in the first ECO
round and three times in the chip's sign-off run, and the seventh round's
layout signs off. Each stop was fixed in
the ECO scripts, and the flow was started again in the same folder at the
new commit. The
content stamps kept every stage whose inputs had not changed (eq_core, and
the top from synthesis to detailed route), so those stages were built
once, from empty, at the pinned thread counts.

First stop, DPL-0033
====================

The ECO's repair upsized five bank-port read registers, which are now FIRM
in their rows, and the round ended after its detailed route::

    [WARNING DPL-0005] Overlap check failed (5).
     u_di_bank_port0/rdata\[2\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) overlaps u_di_bank_port0/rdata\[0\]$_DFF_PN0_ (sg13g2_sdfrbpq_2)
    [ERROR DPL-0033] detailed placement checks failed.

Fix (commit 0f1b616): a resized FIRM register is legalized with the new
cells and must stay in its bank's rows, else the round stops.

Second stop, a register out of its rows
=======================================

The new check fired on the next try, after five minutes::

    eco: resized bank-port register u_di_bank_port0/rdata\[0\]$_DFF_PN0_ moved 0.48 um, stays FIRM in its rows
    Error: eco.tcl, 128 eco.tcl: resized bank-port register u_di_bank_port0/rdata\[15\]$_DFF_PN0_ left its rows for 775.68 873.18

Fix (commit 2b26bca): the ECO rounds never upsize a register
(``sg13g2_sdfrbpq_2`` and ``sg13g2_sdfrbp_2`` are dont_use there), so
repair buffers those nets. The run then went through to GDS.

Third stop, clock-pin slew at sign-off
======================================

The sign-off run on that layout failed one check, with every other check
that had finished by then passing (slack 42 of 42, electrical 19 of 19,
antenna, grid, crossings, equivalence, bench)::

    FAIL  clocks       14 of 16 items passed, 179 s
            fail slew/func/typ_1p20V_25C: 234.57 ps (at most 150), u_di_arbiter/track_bypass[0]$_DFF_PN0_/CLK; 2 of 5707 pins over

The tree had hung ``track_bypass[0]`` on the trunk net ``clknet_5_24_0``,
430 um from its ``sg13g2_buf_16`` driver, and the tree stage's buffering
of far sinks, which judges the placement estimate, left it alone. On the
extraction its pin read 0.282 ns at the slow corner, and the second pin
(``u_pilot_path/h0_i[0]``, on a gated branch) 0.235 ns. The run was
stopped before its DRC and LVS decks had started.

Fix (commit fe90b48): a fifth ECO round (``clock_pins.tcl``) buffers every
register clock pin over 0.17 ns at the slow corner on the extraction, an
``sg13g2_buf_4`` beside it. It made 5 buffers for 6 pins, and ``make
signoff`` was started again from that round.

Fourth stop, a slow net made by the last round
==============================================

The next sign-off run passed clocks (16 of 16) and slack, and failed
electrical::

    FAIL  electrical   17 of 19 items passed, 138 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst ANTENNA_453/A 3.914 ns (at most 2.507), fanout12301/A 3.914 ns (at most 2.507)

The fifth round's repair_design had made ``wire14876``, an
``sg13g2_buf_1`` driving ``net14875`` with 0.59 pF of wire from the band
up the centre column to loads 1.4 mm away. A round routes the nets that
its repair makes without seeing their parasitics, and no round followed to
mend it. Fix (commit 15467d3): a sixth, functional round, which on its
extraction found that one pin and made the driver ``sg13g2_buf_4``. The
sign-off run was stopped and the layout rebuilt from that round.

Stages
======

The stage times and results of the run are listed below (the flow's own
sessions; the ECO rounds' figures are on the flow's extraction).

=============  ==========  =====================================================
Stage          Time        Result
=============  ==========  =====================================================
eq_core        12 min      to GDS and views; SIGNOFF PASS with the figures of R08
placement      5 min 25    die 3,360 x 3,480.74 um; 925 bank-port registers in
                           place; chains of 1,426, 1,427, 1,427 and 1,427 flops
tree           2 min 11    1,064 hold cells; setup +0.528 ns, hold +0.034 ns fast
shift hold     15 s        15 hold cells (R16 and R17: 1,802 in this stage)
global route   3 min 03    no overflow; setup +0.216 ns on its estimate; no hold
                           repair (its estimate read fast hold -1.365 ns)
detail route   18 min 55   0 violations
ECO round 1    20 min 39   before: setup +0.248 ns, hold -0.188 ns fast; 173 hold
                           cells, 61 slew pins mended; after: +0.464 / +0.050 ns
ECO round 2    11 min 45   21 hold cells, 11 slew pins; after +0.534 / +0.051 ns
ECO round 3    5 min 12    shift: 5 hold cells, 14 slew pins
ECO round 4    5 min 20    reset branch edit, 8 hold cells; 1 slew pin
ECO round 5    9 min 48    clock-pin edit, 5 buffers for 6 pins; 2 hold cells
ECO round 6    9 min 21    net14875's driver made sg13g2_buf_4; after: setup
                           +0.486 ns, hold +0.052 ns fast (flow's figures)
ECO round 7    4 min 54     sizing only: setup -0.343 ns before (as sign-off
                           read it), 5 cells upsized, +0.033 ns after
final, GDS     about 13    seal ring, merge and fill; density check passes
=============  ==========  =====================================================

The final layout, after the seventh round, is compared with R17 below.

==============================  ==================  ==================
Figure                          R17                 R18
==============================  ==================  ==================
die                             3,360 x 3,537.44    3,360 x 3,480.74
die area (goal 11.80 mm2)       11.886 mm2          11.695 mm2
utilization (51% to 52%)        49.48%              51.53%
top cells without fill          36,873              34,802
delay cells at the top          3,403               1,288
top cell area                   748,600 um2         714,943 um2
ECO rounds                      5                   7
==============================  ==================  ==================

Fifth stop, setup into eq_core
==============================

``eq_core`` signed off unchanged (SIGNOFF PASS, 26 checks, setup +0.41967
ns, hold +0.074236 ns, the lock check not applicable in a clone without
the locked limits beside it). The chip's sign-off run on the layout after
the sixth round passed clocks (16 of 16) and electrical (19 of 19), with
antenna, grid, structure, parasitics, corners, crossings, equivalence,
constraints, bench, coverage, power and gate-level simulation, and failed
slack::

    FAIL  slack        41 of 42 items passed, 129 s
            fail setup/func/slow_1p08V_125C: -0.34257 ns (at least 0), u_bin_capture/car_segment[1]$_DFFE_PN0P_/Q to u_eq_core/car_i[7]; 8 of 13058 endpoints miss, by 1.246 ns in all

Flat timing (``make own-checks`` on the same layout, both levels'
netlists and sign-off's parasitics) read the same paths at -0.325 ns in
slow/func and passed the other five sessions, so the views and flat timing
now agree within 0.02 ns at eq_core's inputs (R16: +0.323 against -0.182
ns). Pad order, utilization (51.53%), current density and clock skew
passed; the I/O budget and the simulations did not run, because make
stopped at flat timing.

The path runs through ``fanout14880`` and ``fanout14881``, two
``sg13g2_buf_1`` that the sixth round's repair_design put on a net of
0.17 pF (1.08 ns of slew), routed without parasitics in that session,
which read setup at +0.486 ns. Fix (commit e91a528): a seventh and last
round (``ECO_MODE last`` with ``last_round.tcl``) that mends slew and
setup by sizing only, with no new net but hold cells. On its extraction it
read the same -0.343 ns and upsized five cells to +0.033 ns.

Sign-off
========

The whole sign-off run on the seventh round's layout (``make
signoff-jibe_dem``, ``--record``) gives::

    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 201 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  lvs          27 of 27 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 3545 s
    SIGNOFF PASS jibe_dem: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its figures: setup +0.087 ns at the slow corner, hold +0.051 ns at the
fast one, 0 DRC markers, LVS 27 of 27, IR drop 0.27% (3.27 mV), power
38.60 mW, die 11.695 mm2 against the goal of 11.80 mm2. The lock check is
not applicable in a clone without the locked limits beside it; the limits
file is the locked copy. runs/signoff.csv holds the run's figures.

Own checks
==========

``make own-checks`` on the same layout passes every check: pad order
(68 pads), utilization 51.53% (51% to 52%), current density at both
levels, clock skew at slow and fast, flat timing in all six sessions
(slow/func setup +0.073 ns into eq_core's registers, where R16 read
-0.182 ns against the views' +0.323 ns), the I/O budget at both corners
(least margin +0.167 ns, input-bus hold at slow), the scan shift
simulation on every chain and the four-state simulations. The fifth ECO
round for eq_core's inputs (R17's ``block_inputs.tcl``) is therefore not
needed: the views now hold those inputs to 0.30 ns, and flat timing and
sign-off agree within 0.02 ns there.

Not run or not judged
=====================

The run was not one uninterrupted ``make signoff``: after the fifth stop
its last steps were run as ``make jibe_dem-gds``, ``make
signoff-jibe_dem`` and ``make own-checks`` in the same folder, and the
hand-off as ``make handoff RUN=R18``. ``eq_core``'s sign-off is the run
made beside the fifth round (commit fe90b48, the same block inputs and
testbench). The DRC and LVS decks ran only on the seventh round's layout.
The full extra DRC deck was not run; its minimum-area rules were
(runs/r18_extra_drc.rst).

.. image:: r18_release/top_final.png
   :width: 480

The routed chip from its GDS (``scripts/chip_picture.py``).
