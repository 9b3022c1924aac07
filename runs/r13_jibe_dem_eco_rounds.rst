.. ==========================================================================
.. r13_jibe_dem_eco_rounds.rst : the routed top's ECO in two rounds
.. ==========================================================================

=======================================
R13 The routed top's ECO in two rounds
=======================================

R12's routed database (``5_2_route.odb``, RTL of commit 6ff28bb) was taken
through the ECO of commit a3529c8: fill ahead of each ECO route, and two
rounds, each on a fresh extraction of its own input. The run wrote over
R12's ECO and final databases in the same folder (``build/jd_clk``), so
R12's GDS, whose fill finished meanwhile, no longer matches a database and
was not judged by the decks.

Before it, a trial second round on R12's database with the sign-off
command's own slow and fast SPEF files read the command's figures exactly
(setup -1.277 ns) and mended setup to +0.059 ns by sizing five cells, but
its detailed route, like the shift pass before it, held about 990 Metal1
and Metal2 spacing violations (496 and 499 after three passes) on R12's
database, which had been filled after its route. It was stopped.

=============  ==========  ==================================================
Stage          Time        Result (the flow's sessions, nominal extraction)
=============  ==========  ==================================================
ECO round 1    30 min 10   as R12: 28 buffers for slew and capacitance, 90
                           hold buffers, 129 cells and 248 nets; the route
                           reaches no violations with fill ahead of it; 1
                           antenna net after two rounds of diodes
ECO round 2    26 min 18   on the new extraction setup reads -0.762 ns (the
                           first round's own buffers); 6 buffers, 6 cells
                           sized, 7 hold buffers, 22 cells and 33 nets;
                           after it setup +0.079 ns, hold +0.050 ns
final          1 min 23    35,524 cells without fill, 733,025 um2
=============  ==========  ==================================================

The second round's route reached no violations (1,024, 6, then 0), and one
antenna net remains.

The sign-off command was started on this database (the same copy of the
configuration as R12, naming ``build/jd_clk``) with the checks that do not
need the GDS; its lines are given below if it finished before this
record.

Sign-off run (every check but the decks, gatesim, power, ir, bench,
mutants and coverage)::

    PASS  lock, design, size, placement, structure, crossings, parasitics,
          corners, constrained, exceptions, sdc
    OPEN  slack        setup/func/slow: -1.609 ns, u_di_arbiter/older02 to
                       u_di_arbiter/track_data[11]; 5 of 13072 endpoints
                       miss, by 4.246 ns in all
    OPEN  electrical   slew/func/slow: 61 pins over; worst
                       u_pilot_path/_1478_/B1 3.683 ns (at most 2.507);
                       capacitance/func/slow: 56 pins over
    OPEN  antenna, routing (top_layer), clocks, as R12
    FAIL  equiv, rtl   the copy of the configuration predates the entry
                       that holds eq_core's chain inputs low

The second round did not close setup at sign-off: the miss moved from
``g_bank[6].data[13]`` (R12, -1.277 ns) to ``track_data[11]`` (-1.609 ns),
both from ``u_di_arbiter/older02``, while the flow's nominal extraction
read +0.079 ns. The flow's extraction and the command's disagree by more
than 1.6 ns on these paths; the cause was not found. R12 stays the best
routed figure.
