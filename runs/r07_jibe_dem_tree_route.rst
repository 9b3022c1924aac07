.. ==========================================================================
.. r07_jibe_dem_tree_route.rst : first clock trees and global route of the top
.. ==========================================================================

==============================================
R07 Top clock trees and a first global route
==============================================

The top was taken from placement through the clock tree, its hold repair in
the functional and shift modes, and into global routing, with the eq_core
views of R06. Four tree runs (T1 to T4) and two global routes (G1, G2)
decided the settings that followed. Figures are from the flow's own
sessions with estimated wires, at the slow corner for setup and the worse
corner for hold.

.. image:: r07_jibe_dem_tree_route/top_4_2_shift.png
   :width: 400

The tree runs:

=====  ============================================================  ========  ========  ==============
Run    Change                                                        Setup     Hold      Hold buffers
=====  ============================================================  ========  ========  ==============
T1     stock tree, eq_core views from its placed database            -3.91     -10.43    stopped
T2     eq_core views from the routed block                           -3.08     -2.03     73, stuck
T3     level balancing, macro clock pins moved to the trunk, flow    +0.052    -0.099    1,862 func,
       false paths on the freed scan_en and the output bus                               1,560 shift
=====  ============================================================  ========  ========  ==============

Diagnosis of the trees.

- T1: the block's view, written from its placed database with an unbuffered
  clock net, gave it 11.03 ns of internal clock latency, and the tree
  builder balanced the whole chip against it. Views are now written from
  the routed block (1.10 ns at the slow corner).
- T2: the tree builder puts the 385 clock gates, the ten SRAMs and eq_core on
  one macro tree. Gated registers arrived at up to 4.7 ns against about
  3.0 ns for free-running ones, and eq_core's pin at 3.17 ns plus its own
  1.10. Setup and hold then pulled against each other across the block's
  edge, and hold repair stopped after 73 buffers.
- T3: ``-balance_levels`` evens the levels behind the clock gates, and each
  macro's clock pin is moved after the tree to the trunk net whose arrival
  is nearest below its target: eq_core's at the mean register arrival less
  its view's insertion delay (2.148 ns for a target of 2.151), each SRAM
  half a nanosecond ahead of the registers (2.62 to 2.66 ns). ``lock`` and
  ``irq`` are clocked from the net ahead of the tree (0.23 ns). The mean clk
  arrival at the 5,625 registers is 3.255 ns.

Two corners in one session mix the forwarded clock's latency (slow data
against a fast strobe): the output bus read -3.18 ns there and +1.40 ns
with the slow corner alone, so the flow excludes it from repair and it is
judged one corner at a time.

The global routes (Metal2 to Metal5):

=====  ==========================================================  ==========  ======================
Run    Change                                                      Overflow    Hot spots
=====  ==========================================================  ==========  ======================
G1     T3 database, layer reductions 0.65, 0.50, 0.15, 0.15         4,193      band over eq_core, the
                                                                               channel west of the
                                                                               centre column
G2     eq_core's Metal5 opened between its supply vias, Metal2     470         over eq_core, where the
       and Metal3 reductions 0.30 (trial on the T3 database)                   block still had Metal5
                                                                               signal wires
=====  ==========================================================  ==========  ======================

G1 did not converge after three rounds of 30 extra iterations and was
stopped. Its congestion report put 3,000 of its 3,537 markers on gcells of
no capacity: wires forced across eq_core, whose abstract blocked Metal1 to
TopMetal1 over its whole 1,069 x 478 um, and across the SRAMs, which block
Metal1 to Metal3 and 92% of Metal4. The band's east-west buses could only
pass in the 89 um between eq_core and the centre column's lowest bank, and
the buses to the upper banks climb the 108 um channels between columns.

Fixes that followed: ``eq_core`` routes its signals on Metal2 to Metal4 only,
and its abstract blocks Metal1 to Metal4 whole but keeps only its real
Metal5 and TopMetal1 shapes (the supply vias and straps), so that the top
crosses it on Metal5. The top keeps more of Metal2 and Metal3 in global
routing (0.30 each). The band was deepened from 540 to 620 um, because the
tree and hold repair took the utilization to 55.3% against the 52% target
(chip cells 750,479 um2 and eq_core 307,517 um2 over 1,914,684 um2).

Two later runs, on eq_core's views from R08 and the 620 um band, reached
global routing with no overflow (G3: 0 on every layer after its first
round of extra iterations; Metal2 18.6% and Metal3 19.6% used). Both then
stopped in hold repair at global route, where its own legalizer could not
place delay cells and flops in ``u_time_deint2``'s pointer array and in the
rows under ``u_sbank2`` (DPL-0036, six and nine cells), with 588 and 762
hold endpoints open. Freeing the held bank-port cells did not help; a
second legalization with a 1,500 um reach placed the cells but left setup
at -5.52 ns (TNS -2,134 ns), and the run was stopped. The next run pads
every cell by one site in global placement, so that the tree's and the
repairs' buffers find room, and places each stacked macro on the next row
up: rounding to the nearest row had left three stack gaps at 117.1 to
118.0 um against the plan's 120.

Not judged here: detailed routing, extracted timing and the shift mode's
setup, where ``spi_miso`` read -6.92 ns against the rising edge (it leaves a
falling-edge register, and the shift constraints now strobe it on the
falling edge).
