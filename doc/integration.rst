.. ==========================================================================
.. integration.rst : chip integration notes for Jibe-DEM
.. ==========================================================================

============================
Jibe-DEM integration notes
============================

1 Levels
========

Jibe-DEM is built at two levels, whose names are fixed. ``jibe_dem`` is the
chip. It holds the pad ring, every unit outside ``eq_core`` and the ten
SRAM macros, and is timed flat. ``eq_core`` is a hardened partition with
the frequency interpolator and the equalizer and no macros. It has
registered inputs and outputs and one clock (``clk``), and is instantiated
as ``u_eq_core`` with no parameter override, so its tap count is the
default of TAPS (8). The chip's function, pads, clocks and budgets are
specified in "Jibe-DEM demodulator back end", and its ports and registers in
"Jibe-DEM interface".

2 eq_core ports and pin sides
=============================

The ports of ``eq_core`` and their sides are listed below. Inputs come from
the front end to the north, and results leave to the west toward the
deinterleavers. Pins are placed on Metal3 (horizontal edges) and Metal4
(vertical edges), at least 10 um from the corners.

================================  =====  ======  =====  ==============================================
Port                              Dir    Width   Side   Function
================================  =====  ======  =====  ==============================================
est_valid, est_first              in     1       north  time-interpolated estimate and its first flag
est_i, est_q                      in     12      north  estimate
pos_valid, pos_first, pos_last    in     1       north  position tokens of the delayed symbol
car_valid                         in     1       north  carrier to equalize
car_i, car_q                      in     12      north  carrier
car_tag                           in     16      north  carrier tag, passed through
clk                               in     1       east   core clock
rst_n                             in     1       east   datapath reset, released by the top's
                                                        synchronizer
cfg_fir_set                       in     2       east   coefficient set
cfg_last_pilot                    in     9       east   last pilot index P/3 - 1
scan_in                           in     4       east   scan segment inputs
scan_en                           in     1       east   scan shift enable
test_mode                         in     1       east   test mode (reaches no logic in the block)
out_valid                         out    1       west   equalized carrier valid
out_i, out_q                      out    6       west   equalized carrier
out_csi                           out    4       west   channel state
out_tag                           out    16      west   carrier tag
scan_out                          out    4       west   scan segment outputs
================================  =====  ======  =====  ==============================================

Every input enters a register and every output leaves one, and each side of
the boundary gets 40% of the core period in the block's constraints. The
block's height is held to 470 um, so that it fits in the logic band under
the centre column with 40 um of bank-port rows above it. Its supply pins are
TopMetal1 straps (2.2 um wide at a 37.8 um pitch).

3 Clocks
========

The clocks at the chip's pins and their sources are listed below. Their
periods are given in the specification, section 3.1.

============  =========================================  ==================
Clock         Source                                     Mode
============  =========================================  ==================
clk           board clock on the ``clk`` pad             func
din_clk       front end, forwarded with its bus          func
dout_clk      this part, ``clk`` divided by 2            func
spi_sck       host, asynchronous                         func
clk           tester on the ``clk`` pad                  shift
============  =========================================  ==================

``din_clk`` and ``spi_sck`` are asynchronous to ``clk`` and may stop. In
``shift`` the test clock muxes put ``clk`` on the ``din_clk`` and
``spi_sck`` domains, so the tester drives only ``clk``. The ``dout_clk``
output is toggled on falling edges of ``clk`` by a register in
``u_ddr_out`` and leaves through ``u_ddr_out/u_clock_buffer``.

4 Constraints by mode
=====================

Each level has one constraint file a mode, as listed below.

===========  =====  ====================================  ==================================================
Level        Mode   File                                  Content
===========  =====  ====================================  ==================================================
jibe_dem     func   flow/constraints/jibe_dem_func.sdc    clocks of section 3, ``dout_clk`` generated from
                                                          ``clk`` at its port on the falling edges, board
                                                          budgets, 8 pF loads, 5% OCV, crossings
jibe_dem     shift  flow/constraints/jibe_dem_shift.sdc   ``clk`` at 50 ns, ``test_mode`` held at 1,
                                                          ``scan_en`` free, every pin at 40% of the period
eq_core      func   flow/constraints/eq_core_func.sdc     ``clk`` at 11.764 ns, ``scan_en`` held at 0,
                                                          40% of the period on each port
eq_core      shift  flow/constraints/eq_core_shift.sdc    ``clk`` at 50 ns, ``scan_en`` free
===========  =====  ====================================  ==================================================

In ``func`` the crossings from ``din_clk`` and ``spi_sck`` to ``clk`` and
back are bounded to one core period with ``set_max_delay
-ignore_clock_latency``, which keeps the bits of a Gray pointer within one
sampling edge of each other, and their hold checks are false paths because
the clocks are unrelated. ``scan_en`` is left free in ``shift``, because in
capture one ``clk`` edge clocks every domain and the functional paths
between them, such as a Gray pointer into a synchronizer, must be timed
there.

5 Pins in reset and test mode
=============================

The state of the outputs while ``rst_n`` is low, and the effect of
``test_mode``, are listed below.

==================  ==========================  ===================================================
Pin                 While rst_n is low          With test_mode at 1
==================  ==========================  ===================================================
dout_data           0                           driven by its registers, which are on the chains
dout_clk            0                           from its register, clocked by ``clk``
dout_valid,         0                           as dout_data
dout_start
lock, irq           0                           as dout_data
spi_miso            high impedance while        the frame reset comes from ``rst_n``, not from
                    ``spi_csn`` is high, 0      ``spi_csn``
                    while it is low
scan_out            0                           chain outputs
==================  ==========================  ===================================================

With ``test_mode`` at 1, every reset (the datapath, ``din_clk``, FIFO write
side and SPI frame resets and the soft reset) is taken from ``rst_n``
through a reset mux, the SRAM enables are held off, and ``scan_en`` at 1
shifts the four chains at 20 MHz. ``rst_n`` must be high during shift. The
RTL ties ``scan_out`` low. Both flows replace the flops with scan flops
at floorplan and stitch the chains by location after global placement.
Each flow writes its chain order to ``scan_chains.json`` beside its
databases, where the top's entry ``u_eq_core`` stands for the block's chain
of the same number.

6 Power pads and grid feed points
=================================

The supply pads are the only feed points of the grid. Their positions are
listed below.

=======  ========================================  ==============================================
Edge     Core supply pairs (VDD, VSS)              I/O supply pairs (IOVDD, IOVSS)
=======  ========================================  ==============================================
south    none                                      3, at both ends and between the bus groups
west     3, beside the band (2) and further north  none
east     3, beside the band (2) and further north  none
north    2                                         1
=======  ========================================  ==============================================

The pads are ``u_pad_vdd0`` to ``u_pad_vdd7``, ``u_pad_vss0`` to
``u_pad_vss7``, ``u_pad_iovdd0`` to ``u_pad_iovdd3`` and ``u_pad_iovss0``
to ``u_pad_iovss3``. A core ring on TopMetal2 and TopMetal1 (10 um wide,
4 um apart, 4 um from the core) is joined to every core supply pad. Metal1
rails run along the rows, TopMetal1 straps (4 um) run north-south and
TopMetal2 straps (10 um) east-west, both at a 90 um pitch. Each SRAM's
Metal4 supply pins are crossed by Metal5 straps (2 um at a 30 um pitch)
that reach up to TopMetal1. The TopMetal2 straps join the TopMetal1 supply
pins of ``eq_core``. Static IR drop is shared as 2% for ``jibe_dem`` and 1%
for ``eq_core``, 3% per rail in all.

7 Hand-off views
================

The views handed to chip integration, and the ``make`` target that builds
each one today, are listed below. Both flows end at detailed placement, so
no routed view is built yet.

============================================  ===============================================================
View                                          Built today
============================================  ===============================================================
GDS with seal ring and fill                   no, there is no routing stage yet
LEF, eq_core abstract                         ``make eq_core-views`` (slow corner, build/eq_core/views/)
LEF, jibe_dem                                 no
Liberty, eq_core                              ``make eq_core-views`` (fast, typ and slow corners,
                                              build/eq_core/views/)
Liberty, jibe_dem                             no
Netlist, synthesized                          ``make eq_core-synth``, ``make jibe_dem-synth`` (eq_core as a
                                              black box)
Netlist, final                                no, it comes from the routed database
SPEF                                          no, it comes from the routed database
SDC                                           the constraint files of section 4, used as written
Placed database and picture                   ``make jibe_dem-place``, and ``make eq_core-image`` for the
                                              partition's picture
Pad list and bonding diagram                  no
I/O budget table                              no, it comes from flat timing with extracted parasitics
============================================  ===============================================================

``make`` alone builds the ``eq_core`` views. ``make jibe_dem-check`` holds
the placed chip to the floorplan targets, and ``make ci`` runs the CI steps.
