.. ==========================================================================
.. r21_area.rst : cell count of release 1.0 and the flow trial
.. ==========================================================================

=====================================
R21: where the cells are, flow trial
=====================================

Release 1.0 (run R20) places 57,298 standard cells: 34,802 at the top
and 22,496 in ``eq_core``, against the plan's estimate of about 32,000.
This record counts them by unit and by kind on R20's synthesized netlists
and routed databases, and judges the flow's share with a trial of the
changed top stages on R20's netlist, from floorplan to global route. The
counts come from ``scripts/cell_kinds.py`` (kinds and rules in its
header), which gives R20's totals exactly as the run records counted them.

1 The top, by unit
==================

The top's synthesized netlist (``1_synth.v``, eq_core a black box) holds
24,594 cells, 2,455 of them synthesis buffers inside ``logic``. The table
gives them by unit and kind; the ten SRAM wrappers, the seven bank ports,
the three symbol banks and the three deinterleavers are summed.

=========================  ======  =====  =====  =====
Unit                        logic  flops  gates  total
=========================  ======  =====  =====  =====
time_deint0 to 2            5,957  1,964    282  8,203
bin_capture                 4,113    712     17  4,844
di_bank_port0 to 6          2,156    595      7  2,758
out_formatter               1,768    893     52  2,713
pilot_path                  2,043    307      9  2,360
symbol_bank0 to 2             739    330      9  1,084
di_arbiter                    619    452      7  1,078
bin_fifo                      399    259      8    667
regs                          352     70      0    422
other                         317    125      0    465
all                        18,463  5,707    391 24,594
=========================  ======  =====  =====  =====

The routed top (R20, ``6_final.odb``) holds 34,802 cells. Tree, repair,
tie and antenna cells are given to the unit whose cells they drive.

=========================  ======  =====  =====  =====  ==========  ====  ====  =======  ======
Unit                        logic  flops  gates   tree  electrical  hold  ties  antenna   total
=========================  ======  =====  =====  =====  ==========  ====  ====  =======  ======
time_deint0 to 2            5,384  1,964    282  1,108       1,758   209     0        0  10,705
bin_capture                 3,921    712     17    232         555   210     3        0   5,650
out_formatter               1,590    893     52    297         689   160     0        0   3,681
di_bank_port0 to 6          2,079    595      7    234         369   275     0        0   3,559
pilot_path                  1,963    307      9    123         221    44     1        0   2,668
symbol_bank0 to 2             706    330      9     96         351    49   240        0   1,781
SRAM wrappers (10)             60      0      0      0           9   196 1,447        0   1,712
di_arbiter                    572    452      7    176         432    66     0        0   1,705
top level                       3      0      0    436          24     9     0      723   1,195
bin_fifo                      362    259      8     56         125    10   209        0   1,029
other                         585    195      0     65         208    60     4        0   1,117
all                        17,225  5,707    391  2,823       4,741 1,288 1,904      723  34,802
=========================  ======  =====  =====  =====  ==========  ====  ====  =======  ======

By area, the routed top's 714,959 um2 are 362,433 of flops (279,579 as
plain flops at synthesis), 151,455 of logic, 110,729 of clock tree,
39,494 of electrical repair, 21,032 of hold cells, 13,819 of ties, 12,060
of clock gates and 3,935 of antenna diodes. No cell came from setup repair
as a new buffer, since setup repair sized cells only.

2 eq_core, by kind
==================

``eq_core`` is synthesized flat, so its logic carries no unit name. Its
flops are 767 in ``freq_interp``, 705 in ``equalizer`` and 107 at its own
level.

===============  =========  ======
Kind             synthesis  routed
===============  =========  ======
logic               19,827  18,588
flops                1,579   1,579
clock gates              3       3
clock tree               0     380
electrical               0   1,548
hold                     0     272
port buffers             0     122
ties                     2       1
antenna                  0       3
all                 21,411  22,496
===============  =========  ======

3 Causes at the top
===================

Physical implementation adds 10,208 cells to the top's 24,594. Read by
cause, the largest shares are these.

* Ties, 1,904. The flow gave every tied pin its own tie cell, and the
  SRAMs' test and mask inputs alone took 1,447.
* Synthesis port buffers, 1,216 inside ``logic``. The floorplan removes
  synthesis buffers, but with the macros held it kept every buffer between
  a bank-port register or tie and an SRAM pin (973 in the bank ports, 232
  in the symbol banks).
* Electrical repair, 4,741. The kit's fanout limit of 8 binds every net:
  the scan enable tree took 1,101 buffers and the datapath reset 857,
  about 7 loads a buffer. The rest is spread over about 1,000 nets of the
  deinterleavers, arbiter and formatter.
* Clock tree, 2,823. The tree builder gave each of the 391 gated nets a
  root and two branch buffers of its own, also the 282 gates that clock
  two to seven registers (846 buffers), and added 408 dummy loads.
* Hold, 1,288. Of the endpoints of the 1,139 hold chains, 786 are scan
  inputs (SCD). Placement stitched the chains in a serpentine blind to the
  tree, and at the tree's estimate the clock arrivals of the registers spread over
  1.1 ns at the slow corner (mean 3.65 ns, 828 registers more than 0.3 ns
  late). SRAM data and address inputs take 160, as their hold time asks.
* Antenna diodes, 723: 249 beside eq_core's pins (placed on purpose, since
  its abstract carries no antenna values) and 474 from antenna repair.

4 Flow trial
============

The trial ran the top's changed stages on R20's netlist and eq_core views,
at R20's die, with 6 threads. The changes are these.

* The floorplan holds only the pads while it removes synthesis buffers,
  so the 1,216 port buffers at SRAM pins go too.
* After ``repair_tie_fanout``, one tie cell keeps up to eight loads of one
  SRAM or one module, taken in pin order, and the others are removed. At
  eight pins the tie's net stays short along the SRAM's pin edge, within
  the fanout limit.
* After the tree is built, a gated net of at most eight registers whose
  loads are all registers is driven by its gate directly, and the tree's
  buffers and dummy loads on it are removed, before the balance of gated
  and ungated registers (``clock_sinks.tcl``) is made. The far clock sink
  buffers then take the pins whose estimated slew exceeds 0.2 ns.
* After the tree, the chains are stitched again by clock arrival: in each
  run of 32 flops of one clock, from the latest arrival to the earliest,
  so that a scan path into a later branch can only occur between runs.
  The scan enable tree stays as it was.
* Registers keep their size after placement, since an upsized bank-port
  register overlapped its FIRM neighbour in the first trial of the
  stitch.

The table compares the trial with R20 stage by stage.

================  ======  ======  ====================================
Stage             R20     trial   note
================  ======  ======  ====================================
detail place      29,769  27,032  ties 254, port buffers gone
tree              33,653  30,075  tree 2,165 (2,818), hold 817 (1,064)
shift hold        33,668  30,087  hold 829 (1,079)
global route      34,216  30,893  antenna 606 (463)
================  ======  ======  ====================================

The gated nets driven directly were 279, and 991 tree cells went with
them; the far clock sink step then put 395 buffers on 1,308 clock pins
(21 in R20). The restitch removed 38 buffers that had served only a scan
input. Hold repair after the tree found 1,830 endpoints against R20's
3,330. The cost shows at global route: 143 more antenna diodes, on the
longer scan nets and eq_core's pins, and 300 more electrical buffers.

Timing at global route read setup at -0.945 ns after its repair, against
R20's +0.216 ns. The worst paths run from the arbiter's slot state to
``g_bank[6].data``, the far bank's data registers, through 'place'
buffers of size 1 on long wires (0.418 pF at 2.56 ns), with the capture
register 0.66 ns earlier than the launch. These are the ECO's to repair
on the extraction, as in R20, whose ECO started from +0.248 ns. Fast hold
read -567.9 ns in all before the ECO against R20's -799.9 ns.

5 Not run
=========

The trial stopped at global route. Detailed route, the ECO, sign-off and
the own checks of these changes were left to the full run of both levels
(R22). The count of eq_core was not changed by the trial.
