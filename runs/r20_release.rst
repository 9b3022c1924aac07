.. ==========================================================================
.. r20_release.rst : release run of Jibe-DEM 1.0, R20
.. ==========================================================================

=================================
R20 Release run of Jibe-DEM 1.0
=================================

R20 is the release run. It is ``make signoff RUN=R20 NUM_CORES=8
JD_THREADS=8 JD_ROUTE_THREADS=14 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
from a clean clone of commit 8204d83 into an empty build folder. It ran
once, from 12:23:34 to 15:15:23 UTC, without a stop. The sign-off command
ran with its release bars (``--release``: every check, nothing open) on
both levels, and compared the figures with ``runs/signoff.csv`` instead
of recording them. The clone lay beside the locked limits, so the lock
check was judged.

1 Verdicts
==========

Both levels give SIGNOFF PASS with every own check passing:

===============  ===================================================
Step             Result
===============  ===================================================
eq_core          SIGNOFF PASS, 28 passed (N/A: frozen, macros,
                 rebuilt, levels, goals, faults)
jibe_dem         SIGNOFF PASS, 31 passed (N/A: frozen, rebuilt,
                 faults)
own checks       every script passes: pad order, utilization
                 51.53%, current density, clock skew, flat
                 timing in six sessions, I/O budget, scan shift,
                 four-state
hand-off         ``make handoff RUN=R20``, manifest in runs/r20_release
===============  ===================================================

The last lines of the two sign-off runs are::

    SIGNOFF PASS eq_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS jibe_dem: 31 passed; not applicable: frozen, rebuilt, faults

2 Figures against R18
=====================

R20's databases are equal byte for byte to R18's (``6_final.odb`` of
both levels, MD5), and its GDS files hold the same structures and
elements (``scripts/gds_same.py``). Its figures are therefore those of
R18, as the record check confirms. The figures are compared below.

==============================  ==================  ==================
Figure                          R18                 R20
==============================  ==================  ==================
setup, slow (ns)                +0.087              +0.087
hold, fast (ns)                 +0.051              +0.051
eq_core setup / hold (ns)       +0.420 / +0.074     +0.420 / +0.074
DRC markers, LVS                0, 27 of 27         0, 27 of 27
IR drop                         0.27%               0.27%
power                           38.60 mW            38.60 mW
die area                        11.695 mm2          11.695 mm2
utilization                     51.53%              51.53%
I/O budget, least margin        +0.167 ns           +0.167 ns
coverage, lines / branches      95.88% / 93.92%     95.88% / 93.92%
mutants, all / control          27 of 30, 17 of 20  27 of 30, 17 of 20
bench runs in sign-off          40.8 s              29.2 s
sign-off checks passed          26 and 29           28 and 31
==============================  ==================  ==================

The two more checks at each level are lock and record, which R18 could
not judge in a clone without the locked limits and with ``--record``.
The bench's runs took 29.2 s in all in R20's sign-off run (40.8 s in
R18's, 31.2 s in the release-bar run of runs/r19_release.rst). The sum
follows the load on the machine, since the runs share it with the other
checks.

3 Stage times
=============

The stage times of R20 are listed below.

==================  ==================================
Stage               Time
==================  ==================================
eq_core to views    11 min (detail route 8 min 20)
top placement       3 min 59
tree, shift         2 min 43
global route        3 min 27
detail route        17 min 12
ECO rounds 1-7      50 min 45, extractions aside
final, fill         5 min 53, seal ring and merge aside
flow to GDS         1 h 36 min 33
jibe_dem sign-off   67 min (DRC 61 min 30)
own checks          6 min, hand-off 3 min
whole run           2 h 51 min 49
==================  ==================================

R19, which stopped before its sign-off, ran the same flow in 1 h 59 min
while a sign-off run at ``-j 3`` shared the machine.

The hand-off manifest names the commit "with local changes", because
``make own-checks`` rewrites ``doc/io_budget.rst`` from its flat timing
before ``make handoff`` runs. The rewritten table has the same margins as
the committed one, and differs only in the SHA-256 of the SPEF files,
whose headers carry the date. The hand-off's synthesized netlists differ
from R18's only in the source paths of the clone, and its SPEF files only
in their headers.
