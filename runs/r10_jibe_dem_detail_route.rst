.. ==========================================================================
.. r10_jibe_dem_detail_route.rst : R09's top into detailed routing
.. ==========================================================================

=========================================
R10 R09's top into detailed routing
=========================================

R09's database after both hold repairs (``4_2_shift.odb``, RTL of commit
86253a1) was routed again with the flow of commit 8c8b732, in which the
incremental global routes after hold and antenna repair keep their local
overflow. The route stage ran at 8 threads and stopped after the first
pass of the detailed router, 35 min 46 s after it started. No database was
saved after global routing, so nothing of it could be reused.

Figures of the flow's session (global-route parasitics, slow corner for
setup):

=================================  =========  =========  =========================
Step                               Setup      Hold       Notes
=================================  =========  =========  =========================
global route (0 overflow)          -7.600     -1.013     TNS -5,555 ns, 1,663
                                                         endpoints
setup repair                       -0.600                130 buffers removed,
                                                         155 cells sized up
hold repair, incremental route     -0.711     -0.023     slow hold +0.066
antenna repair at global route                           251, 60, 26, 6, 5, 0
=================================  =========  =========  =========================

The incremental routes after the repairs finished with congestion and
could not restore nine nets' routes from their guides::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net
        u_di_bank_port0/net10539. The following pins are not covered:
        u_di_bank_port0/_387_/A u_di_bank_port0/_386_/A ...
    [WARNING GRT-0115] Global routing finished with congestion.
    [WARNING EST-0026] Missing route to pin u_sbank0/u_macro_1155/L_LO in
        net net1154.

The detailed router's first pass ended with 13,922 violations in 9 min 57 s,
and it then stopped on four nets of ``u_di_bank_port6``, each with a pin
that its routed shapes do not reach::

    Error: u_di_bank_port6/_087_ 1 pin not visited #guides = 7
    Error: u_di_bank_port6/_088_ 1 pin not visited #guides = 9
    Error: u_di_bank_port6/_115_ 1 pin not visited #guides = 23
    Error: u_di_bank_port6/_116_ 1 pin not visited #guides = 13
    [ERROR DRT-0206] checkConnectivity error.

None of the four nets is among those that GRT-0304 named, so the cause is
not shown; they lie by ``u_dibank6``, where hold repair's delay cells crowd
the rows.

Diagnosis and changes that followed
===================================

- The route stage is split into ``5_1_grt`` and ``5_2_route``, each saving
  its database, so that a detailed route starts again without the
  25 minutes of global routing and repair.
- After hold repair and after antenna repair the whole design is routed
  again (under a minute) instead of incrementally, so that every pin lies
  inside its net's guides.
- The worst setup path, before and after repair, is still the
  deinterleavers' ring-pointer walk. Its read and write are split into two
  stages in the RTL (commit 6ff28bb); with the same flow, setup after the
  tree went from -0.102 ns to +0.323 ns.
- Global routing of the new RTL, before repair, showed input ports behind
  long chains of delay cells: ``rst_n`` behind 15 ``dlygate4sd3`` cells
  (recovery -1.137 ns, crossing bound -3.868 ns), ``din_data[7]`` at
  -2.127 ns and ``spi_mosi`` at -2.166 ns. They were added by the shift-mode
  hold repair, which sees no functional constraint: in test mode the
  ``din_clk`` and ``spi_sck`` domains take ``clk`` behind their clock muxes,
  2.49 ns after the pin at the fast corner, so an input that changes at the
  test clock's edge needs that much delay. The shift constraints now let
  the tester change the functional inputs from 20% of the cycle on (10 ns);
  ``scan_in``, ``scan_en`` and ``rst_n`` keep a minimum of 0.

Not checked: the layout of the four failing nets was not looked at, and
the same router on the next placement may stop the same way.
