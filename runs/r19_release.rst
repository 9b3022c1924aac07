.. ==========================================================================
.. r19_release.rst : first release run, R19, and the release bars on R18
.. ==========================================================================

=====================================================
R19 First release run and the release bars on R18
=====================================================

R19 is ``make signoff RUN=R19 NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=14
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean clone of commit
341acf5 into an empty build folder. It started at 09:37:40 UTC and built
both levels to GDS without a stop, through the seven ECO rounds, in 1 h 59
min. The sign-off command then refused the command line at once::

    signoff run signoff/eq_core.toml -j 8 --release --record --out build/signoff/eq_core
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and cannot
record them. Commit 8204d83 makes ``--record`` the default of
``SIGNOFF_FLAGS``, so that a release run gives ``--release`` alone. No
design or flow input changed, and the release run was started again from
a clean clone of that commit (R20).

1 The flow repeats R18 exactly
==============================

Every database of R19 is equal byte for byte to R18's (MD5 of the files):
eq_core's ``6_final.odb``, and the top's ``5_1_grt.odb``,
``5_2_route.odb``, the seven ECO rounds' databases (``5_4_eco.odb`` to
``5_16_eco.odb``) and ``6_final.odb``. R18 reached that layout through
five stops and restarts in one folder, and R19 in one pass, so the
restarts left no trace in the layout.

The GDS files differ as files. ``scripts/gds_same.py``, which compares
the elements of each structure as sets and leaves out the dates, reads
them as equal::

    79742e83...  56 structures  384538 elements  release_r18/build/eq_core/6_final.gds
    79742e83...  56 structures  384538 elements  r19/build/eq_core/6_final.gds
    3f472065...  330 structures  2240690 elements  release_r18/build/jibe_dem/6_final.gds
    3f472065...  330 structures  2240690 elements  r19/build/jibe_dem/6_final.gds

The chip's GDS holds the same elements in another order, which the fill
step writes. The script fails on R18's merged GDS against R19's final one
(8 structures in one only) and on a copy of eq_core's GDS with one point
moved by 10 nm (exit 1 on both).

2 The release bars on R18's layout
==================================

While R19 ran, ``signoff run --release`` was run on R18's build in the
working tree (``-j 3``, at low priority), where the locked limits are
present. Both levels pass every release bar:

========  ==========================================  ========  ========
Level     Verdict                                     Setup     Hold
========  ==========================================  ========  ========
eq_core   SIGNOFF PASS, 28 passed (lock among them)   +0.420    +0.074
jibe_dem  SIGNOFF PASS, 31 passed (lock, record)      +0.087    +0.051
========  ==========================================  ========  ========

The chip's run took 79 min. Its record check passed
16 of 16 against ``runs/signoff.csv``. The bench's runs took 31.2 s in
all there (40.8 s in R18's own sign-off run, at ``-j 8``).

3 Stage times
=============

The stage times of R19 are listed below.

==============  ==================================
Stage           Time
==============  ==================================
eq_core route   9 min 53
top placement   3 min 33
tree, shift     2 min 26
global route    2 min 55
detail route    20 min 05
ECO rounds 1-7  61 min 35, extractions aside
final, fill     7 min 40, seal ring and merge aside
whole flow      1 h 59 min
==============  ==================================

Not run in R19: the sign-off command on its databases, the project's own
checks and ``make handoff``. They come with R20.
