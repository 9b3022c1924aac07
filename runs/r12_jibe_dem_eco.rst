.. ==========================================================================
.. r12_jibe_dem_eco.rst : buffered SRAM clock pins, antenna route kept, ECO
.. ==========================================================================

=====================================================================
R12 Buffered SRAM clock pins, the antenna route kept, and a hold ECO
=====================================================================

R11's placement (same RTL, commit 6ff28bb, and same database up to
``3_2_detail_place``) was taken on from the clock tree with the flow of
commits 62afb3c to c54551b: a buffer beside each SRAM clock pin on the
nearest early trunk net, the antenna repair's own route kept at global
route, the extraction stage and the functional ECO pass. It ran at 6
threads and 12 for the routes, beside R11's sign-off runs. The shift-mode
ECO pass was tried and stopped (below), and the final stage reads the
functional pass.

============  ==========  ====================================================
Stage         Time        Result
============  ==========  ====================================================
tree          3 min 30    983 hold buffers (2,169 in R11); SRAM clock pins at
                          2.54 to 3.15 ns against a target of 2.975 ns
shift hold    1 min 05    1,600 hold buffers
global route  27 min 00   no overflow; setup +0.179 ns, hold -0.175 ns (fast)
                          after repair; antennas 277, then 0 after repair
detail route  53 min 46   0 violations; 46 antenna nets, then 12, then 5 after
                          two rounds of diodes
extraction    18 s        36,961 nets (nominal rules)
ECO           30 min 21   28 buffers for slew, capacitance and fanout, 90 hold
                          buffers; 129 cells and 248 nets changed; 0 router
                          violations, 1 antenna net
final         1 min 14    35,511 cells without fill, 732,856 um2
============  ==========  ====================================================

The ECO's own session, on the nominal extraction, read setup +0.353 ns and
hold -0.013 ns before and +0.331 and +0.053 ns after.

The shift pass of the ECO added one hold buffer (hold -0.002 ns before),
changed 2 nets, and then its detailed route held the same count through
four passes::

    [INFO DRT-0199]   Number of violations = 983.
    Viol/Layer      Metal1 Metal2
    Metal Spacing      496    487

It was stopped and taken out of the chain; the cause was not found.

Sign-off run
============

``signoff run`` with every check but ``drc``, ``lvs``, ``mutants`` and
``coverage``, from a copy of ``signoff/jibe_dem.toml`` whose ``[files]``
name this run's folder (``build/jd_clk``)::

    PASS  lock, design, size, structure, placement, parasitics, corners,
          grid, bench, power, ir, constrained, exceptions, sdc, macros,
          gatesim, levels, goals
    OPEN  routing      top_layer: 44 nets above Metal5: clk on TopMetal2 at
                       105.000 1042.000 um, ...
    OPEN  antenna      1 nets break an antenna rule: pl_q[11] on Metal2 at
                       u_bin_capture/hold15349/A (ratio 337.30, at most 200.00)
    OPEN  electrical   slew/func/slow: 77 pins over; worst
                       u_pilot_path/_1478_/B1 3.682 ns (at most 2.507);
                       capacitance/func/slow: 56 pins over; worst
                       wire15912/X 468.3 fF (at most 300)
    OPEN  slack        setup/func/slow: -1.2774 ns, u_di_arbiter/older02 to
                       u_di_arbiter/g_bank[6].data[13]; 4 of 13072 endpoints
                       miss, by 3.223 ns in all
    OPEN  clocks       port_skew/func/slow/clk: 0.85528 ns (at most 0.5),
                       u_clock_reset/u_datapath_sync/q at 2.75, mean 3.606;
                       port_skew/func/slow/din_clk: 0.97541 ns (at most
                       0.70587), u_din_capture/fall_i[2];
                       slew/func/typ: 349.66 ps (at most 150),
                       u_regs/lock_out$_DFF_PN0_/CLK
    figures: cell_area_um2=7.3629e+05 wire_length_um=3.4049e+06
             power_mw=37.877 setup_slack_ns=-1.2774 hold_slack_ns=0.015932

``crossings`` failed only on its stale pending row, and ``equiv`` and
``rtl`` stopped on an ``[[inserted]]`` entry that named macro pins. With
eq_core's chain inputs held low instead, a run of those two alone passed
both (commit c54551b)::

    FAIL  equiv   6 of 7 items passed (only the stale pending row)
    FAIL  rtl     6 of 7 items passed (only the stale pending row)

Against R11: hold now passes in both modes at every corner (R11: -0.034
ns), the SRAM clock pins are within their slew limits, the antennas fell
from 7 nets to 1, and equivalence, crossings and the netlist-to-RTL proof
pass. Setup is worse: -1.277 ns against -0.510 ns, on four endpoints.

Diagnosis
=========

The ECO session saw the nets that its own repair added without
parasitics, so their buffers' loads counted no wire: the worst capacitance
pins are ECO buffers (``wire15912``, ``fanout15918``). Read with the
sign-off command's own slow and fast SPEF files, the ECO session gives
the command's figures exactly (setup -1.277 ns, TNS -3.223 ns). A second
round on those files was started on this database as a trial; its
figures are given below if it finished before this record.

Not checked on this run: the kit's DRC and LVS decks, the project's own
checks (they read ``build/jibe_dem``, which held R11), and the shift
pass's stall.
