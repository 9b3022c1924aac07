.. ==========================================================================
.. r24_band.rst : the 1.1 band and a flat eq_core, to placement
.. ==========================================================================

==============================================
R24: the 1.1 band with a flat eq_core (trial)
==============================================

R24 builds the 1.1 RTL (commit b51429a) with the band that plan 7.3
derives from R23, 425 um, and ``eq_core``'s core held to 355 um at 45%,
through the block's whole flow and the top's placement with its floorplan
check, at 6 threads. It answers whether such a flat block routes and
whether the top fits the band, which R23's 398 um block could not.

``eq_core`` came out at 1,729.3 x 363 um with 22,851 cells (313,617 um2).
Its global route ended with no overflow at 38.4% of its Metal2 to Metal4
resources, and its detailed route with no violation, in 10 min 35 s.
Its flow read setup at -0.768 ns and hold at +0.057 ns after routing, of
the same kind as release 1.0's -0.478 ns at that point, which signed off
at +0.420 ns. Its sign-off command was not run.

The top placed 22,143 cells (433,921 um2) on a die of 3,360 x 3,348.44 um
(11.251 mm2). Its floorplan check passed every item::

    PASS die: die 3360.00 x 3348.44 um, core inset 354.68 to 355.32 um (ring 355.0)
    PASS utilization: 42.0% placed (433921 + eq_core 251963 um2 over 1634250 um2), 53.8% projected ...
    PASS bank_ports: 0 registers outside their bank's rows, 925 in place
    PASS chains: chains [1080, 1081, 1081, 1081] of 4323 flops ...
    floorplan check: 0 failed, 0 open

Setup read -0.416
ns at placement against R22's +0.200 ns, since the block now takes 65% of
the band's width and the top's units sit closer around it.

Not run: the top's tree, routes, ECO, sign-off and own checks. The routed
utilization, timing and cell count of the 1.1 release are therefore still
estimates (plan 7.3), and DR-19 stays open until they are measured.
