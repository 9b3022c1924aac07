.. ==========================================================================
.. r22_flow.rst : both levels with the 1.1 flow on the 1.0 RTL
.. ==========================================================================

=================================================
R22: the 1.1 flow on release 1.0's RTL, sign-off
=================================================

R22 rebuilt both levels from the sources into an empty build folder with
the area changes of the flow (runs/r21_area.rst), the 520 um band, the
440 um ``eq_core`` and the converging ECO stage, on release 1.0's RTL. It
ran from commit a65efb8 with ``flow/jibe_dem/eco.tcl`` and
``eco_rounds.sh`` as in commit 8691f61 (repair_design in the first ECO
round only), which are the only files that differ, in two make calls::

    make jibe_dem-route NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8
    make signoff RUN=R22 NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8 SIGNOFF_JOBS=8

The first call was started twice before it ran through: the macro step
stopped at the 520 um band with ``eq_core`` at 470 um (20.7 um of port
rows, 40 needed), fixed in commit 113b515, and the first ECO start was
stopped by hand to take the repair_design change.

1 Cells
=======

The table compares R22's routed cells with release 1.0 (R20), counted by
``scripts/cell_kinds.py``.

===============  ======  ======
Kind (top)       R20     R22
===============  ======  ======
logic            17,225  16,007
flops             5,707   5,707
clock gates         391     391
clock tree        2,823   2,249
electrical        4,741   5,153
setup                 0       2
hold              1,288     953
ties              1,904     254
antenna             723     789
top              34,802  31,505
eq_core          22,496  22,504
both levels      57,298  54,009
===============  ======  ======

The top's cell area is 661,672 um2 (714,959 in R20) and ``eq_core``'s
307,866 um2. Over the 723-row core's 1.884 mm2 of free core that is
51.46% (51.4% estimated in plan 7.3 for this band). The die is 3,360 x
3,442.94 um, 11.568 mm2. The 50,000-cell target of 1.1 is not met by the
flow changes alone; the RTL changes are measured in R23 and R24.

2 Stages
========

=============  ========  ===================================================
Stage          Time      Result
=============  ========  ===================================================
placement      2 min 52  27,187 cells; 1,650 ties removed; setup +0.200 ns
tree           2 min 25  279 gated nets driven directly (991 tree cells
                         removed), 463 far-sink buffers, chains restitched,
                         723 hold cells; setup +0.079 ns
global route   5 min 14  no overflow; setup +0.057 ns after its repair
detail route   35 min 53 0 violations (8 threads, a loaded machine)
ECO            74 min 47 converged in 5 rounds, 480 cells new, resized or
                         moved
final, GDS     about 15  fill and merge
=============  ========  ===================================================

The ECO's rounds, each on a fresh extraction, read the slack below at
their start (slow setup and fast hold, both corners in one session).

=====  =====  ========  ========  =======  =======
Round  Mode   Setup     Hold      Changed  Minutes
=====  =====  ========  ========  =======  =======
1      func   -0.421    -0.187    378      23.9
1      shift  +5.113    -0.293    85       15.4
2      func   -1.066    +0.040    14       11.4
2      shift  +5.140    +0.047    1        6.8
3      func   +0.020    +0.048    1        6.4
3      shift  +5.137    +0.054    0        0.5
4      func   -0.052    +0.055    1        6.6
4      shift  +5.137    +0.054    0        0.4
5      func   +0.061    +0.055    0        0.6
=====  =====  ========  ========  =======  =======

Its final check times one corner at a time on the SDC alone, as
sign-off does, and read::

    mode  corner  setup_ns   hold_ns electrical
    func  slow     -0.160     0.079          0
    func  fast      1.199     0.055          0
    shift slow      5.137     0.205          0
    shift fast      4.852     0.054          0

3 Sign-off
==========

``eq_core`` gave SIGNOFF PASS (26 checks, the lock and record not
applicable in a checkout without the locked limits beside it). The chip's
run failed one item::

    FAIL  slack        41 of 42 items passed, 168 s
            fail setup/func/slow_1p08V_125C: -0.16033 ns (at least 0),
            u_din_capture/fall_valid$_DFF_NN0_/Q to u_spi_slave/miso_shift[0]$_DFFE_NN0P_/SCD;
            1 of 13058 endpoints miss, by 0.1603 ns in all

The flow's check and sign-off agree within 0.001 ns. The path is a scan
step from the last falling-edge ``din_clk`` flop to the first ``spi_sck``
flop of chain 0, timed in the functional mode between the two clocks'
edges 2.95 ns apart. The restitch made ``miso_shift[0]``, the latest
``spi_sck`` arrival, the first flop of its run, and shift hold then needs
the delay cell ``hold15556`` (+0.087 ns of shift hold at fast with it,
-0.337 ns without), which costs the functional setup. The ECO stage
converged on timing that mixes both corners (+0.061 ns) and handed on
the database although its own check read the miss; it now stops on such
a miss (commit c4c5aec).

Every other check passed: 28 passed, the lock, frozen, rebuilt, faults
and record checks not applicable in this checkout. The figures were
hold +0.054 ns, 0 DRC markers (the deck took 72 min), LVS 27 of 27, IR
drop 0.27%, 31,505 placed cells, die 11.568 mm2, and 38.56 mW on the
workload (clock 11.92, macros 16.85, pads 4.69 mW) against 1.0's 38.60
mW::

    SIGNOFF FAIL jibe_dem (not signed off): 28 passed; failed: slack;
    not applicable: lock, frozen, rebuilt, faults, record

The routed chip is in ``r22_flow/top_final.png``.

4 Not run
=========

``make signoff`` stopped at the chip's failed sign-off, so the own checks
(flat timing, I/O budget, utilization script, scan shift, four-state) and
the hand-off views were not run on R22. The utilization above is computed
from the cell areas and the free core, not by ``scripts/utilization.py``.
``runs/signoff.csv`` keeps release 1.0's figures, since R22's are not a
release candidate's. ``make liberty-compare`` ran on R22 (integration
notes, section 11).
