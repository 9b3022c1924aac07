.. ==========================================================================
.. r27_entry.rst : make signoff with no run name, clean clone
.. ==========================================================================

==================================================
R27: make signoff from a clean clone, no run named
==================================================

Up to commit eb9caf2, ``make signoff`` from a clean checkout stopped in its
first recipe line unless ``RUN`` was given, so no level was built or
signed off. From commit f6c6051 on, ``RUN`` defaults to the commit's name.
R27 started ``make signoff`` in a fresh clone of f6c6051, with an empty
build folder and ``RUN`` unset, at R26's thread counts::

    make signoff NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8 SIGNOFF_JOBS=8

The RTL and flow inputs are those of R26 (commit e7b405e), so every figure
was expected to repeat R26's.

1 Results
=========

The recipe passed its first line and built both levels in order. Each
figure read is compared with R26's below.

===================================  ==============================  ==========
Item                                 R27                             R26
===================================  ==============================  ==========
``eq_core`` sign-off                 SIGNOFF PASS, 27 checks         same
``eq_core`` setup, hold (ns)         +0.604275, +0.102802            same
``eq_core`` cell area, power         313,602.7 um2, 17.568 mW        same
chip placement, setup (slow)         +0.590 ns                       same
chip tree, setup and hold (slow)     +0.307 ns, +0.086 ns            same
chip detail route                    0 violations                    same
ECO rounds (setup, changed cells)    -1.047, 491 / -0.368, 33 /      same
                                     -0.421, 5 / +0.111, 0
ECO rounds, cells changed            4, 644                          same
ECO time                             9,623 s                         3,582 s
clock stage (slow setup, fast hold)  +0.108 ns, +0.050 ns            same
clock stage, chain heads moved       1                               same
chip sign-off, checks finished       22 passed, 2 N/A, none failed   30 passed
===================================  ==============================  ==========

The ECO log read::

    round mode   setup_ns   hold_ns changed   nets extract_s   eco_s
    1     func     -1.047    -0.229     491    850        22    2739
    1     shift     5.501    -0.274     112    180        20    2454
    2     func     -0.368     0.007      33     49        22    1778
    2     shift     5.493    -0.001       3     10        18    1585
    3     func     -0.421     0.051       5      8        24     857
    3     shift     5.495     0.051       0      0        26      40
    4     func      0.111     0.051       0      0         0      38
    eco: converged in 4 rounds, 644 cells new, resized or moved, 9623 s

``eq_core``'s sign-off and the chip's last lines before the stop read::

    SIGNOFF PASS eq_core: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    PASS  slack        42 of 42 items passed, 311 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  power        5 of 5 items passed, 798 s

2 Not reached
=============

The machine ran each stage about 2.7 times as long as in R26 (the ECO
9,623 s against 3,582 s, detail routing about 40 min against 24 min).
The chip's GDS was written 4 h 58 min after the start, and its sign-off
run was stopped 27 minutes in, before it ended. By then lock, design,
size, antenna, placement, structure, grid, bench, parasitics, electrical,
corners, slack (42 of 42 items), crossings, equiv, coverage, exceptions,
clocks, constrained, sdc, macros, gatesim and power had passed, and
routing, ir, drc, lvs, mutants, rtl, levels and record had not finished.
The own checks and the hand-off views, with the run named
``commit-f6c6051``, did not run. R27 therefore signs nothing off, and the
figures of record stay R26's.

The flow's own report of the final stage (``6_final.slack.txt``), written
with every corner loaded in one session, reads -3.082 ns at the slow
corner on ``dout_data[2]`` against ``dout_clk``. It is no check of the
flow or of sign-off, whose slack check passed on the same database, and
its cause was not looked into in R27.

``make signoff-entry`` (in CI) checks the recipe's calls from a copy of
the checkout with no variable given, the hand-off among them with a run
name, and ``make signoff-entry-fault`` shows that check failing on the
empty ``RUN`` of eb9caf2 with its refusing recipe line.

No picture was made of R27's GDS, and its GDS was not compared with
R26's, which this machine does not hold.
