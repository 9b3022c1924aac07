.. ==========================================================================
.. plan.rst : Jibe-DEM specification, floorplan and clocking
.. ==========================================================================

=================================
Jibe-DEM demodulator back end
=================================

1 Description
=============

Jibe-DEM is the back end of a three-segment ISDB-Tmm connected-transmission
demodulator in IHP SG13G2, packaged in the previous part's 80-pin LQFP. It
receives every carrier of each 33-segment OFDM symbol from a tuner/FFT front
end on a 12-bit DDR bus, keeps one connected group of one or three segments,
estimates the channel from the scattered pilots, equalizes the data, AC and
TMCC carriers, time-deinterleaves the data carriers and sends the result to
a channel decoder on an 8-bit DDR bus. The core runs at 85 MHz (11.764 ns)
and accepts one bin every two core cycles inside the group, sustained over
whole symbols, with no backpressure.

The ports, registers, SPI frame, resets and every case of colliding requests
are specified in the companion document "Jibe-DEM interface". The signals
between units are fixed in "Unit interfaces", and the chip-level hand-off in
"Jibe-DEM integration notes".

1.1 Symbol and group
--------------------

A symbol arrives as carriers k = 0 to N-1 in ascending frequency, with
``din_start`` on carrier 0. The sizes by mode are listed below.

======  =====  =====  ======  =============  ============
Mode    Ns     Nd     N       SP a segment   AC+TMCC
======  =====  =====  ======  =============  ============
1       108    96     3,565   9              3
2       216    192    7,129   18             6
3       432    384    14,257  36             12
======  =====  =====  ======  =============  ============

Segments are numbered by position in frequency, s = 0 to 32. Carrier k lies
in segment k div Ns at local index k mod Ns, and carrier N-1 is the
band-edge continual pilot, which belongs to no segment. The group starts at
segment F and holds G = 1 or 3 segments. Group position p = k - F x Ns runs
from 0 to P-1 with P = G x Ns (1,296 in mode 3 with G = 3). Group segment
g = p div Ns is the relative segment (0 to G-1), and F + g is its absolute
number.

Only coherent segments are supported. In input symbol n, local index k is a
scattered pilot (SP) when k mod 12 = 3 x phi(n), where phi(n) is the
symbol's pilot phase from the phase search (4.5). TMCC and AC carriers sit
at the standard's fixed local positions for the segment and mode, and never
on a position with k mod 3 = 0. Every other position is a data carrier in
that symbol, so positions with k mod 3 = 0 are SP in one symbol of four and
data in the other three. The pilot positions are those with p mod 3 = 0 (P/3
of them, 432 in mode 3 with G = 3). Ns is a multiple of 12, so the rule
holds for k and p alike. The input side therefore classifies only pilot
positions, while the delayed side classifies every position. Position P-1
is never an SP, so the last position of a delayed symbol always carries a
carrier and its tag.

A symbol may end early. The next ``din_start`` may come at any bin after the
group's last bin, provided that at least 128 bins lie between the group's
last bin and the next symbol's first group bin. Short symbols serve the
deep-interleaver tests. The bins that are framing errors are defined in
"Jibe-DEM interface", section 4.1.

1.2 Output
----------

An output carrier is 16 bits, sent one per ``dout_clk`` cycle with the most
significant byte on the rising edge. Its fields are listed below.

=========  ======  ==============================
Bits       Field   Meaning
=========  ======  ==============================
15:10      I       equalized in-phase, signed
9:4        Q       equalized quadrature, signed
3:0        CSI     channel state, 0 is an erasure
=========  ======  ==============================

Output symbol d (delayed symbol d, 4.2) consists of a head of the group's AC
and TMCC carriers of delayed symbol d-1 in group position order (3 x
2^(mode-1) x G carriers, 36 in mode 3 with G = 3), followed by the data
carriers of delayed symbol d in group position order after time
deinterleaving. ``dout_start`` marks the first head carrier. The head is sent
as soon as the last data carrier of delayed symbol d-1 has been queued, so a
gap with ``dout_valid`` low usually separates it from the data that follow.
The AC and TMCC carriers therefore reach the decoder one symbol late, and
only they do. The output stays in received order, and the decoder's
frequency deinterleaver applies to it unchanged, because a fixed permutation
commutes with per-carrier delays.

1.3 Tables of the standard
--------------------------

The standard is ARIB STD-B31, "Transmission System for Digital Terrestrial
Television Broadcasting", chapter 3. The tables used, their section and the
source of their values are listed below.

================================================  =======================  ===========================================
Table                                             Use                      Source of the values
================================================  =======================  ===========================================
Table 3-13, carrier randomization                 carrier mapping (4.8)    three to four transcriptions that agree,
                                                                           each a full permutation
Table 3-15, AC and TMCC arrangement               carrier classes (1.1)    mode 3 from two transcriptions, in modes
(synchronous modulation)                                                   1 and 2 the columns other than segment 0
                                                                           from one only
Table 3-16, initial values of the pilot PRBS      pilot path (4.5)         a transcription, confirmed by the
                                                                           consistency check below
Section on frequency interleaving                 carrier mapping (4.8)    direction from a receiver's code and one
                                                                           outside reading of the figures
================================================  =======================  ===========================================

None of the values was checked against the standard's own text. Only the
opening pages of a copy were available, so the values were typed from public
secondary transcriptions, and later compared with further independent
transcriptions (1.3.1 lists each comparison). Tables 3-13, 3-15 and
3-16 and the time-interleaving rule agree with all of them. The PRBS table
passes an internal consistency check, in which each segment's initial value
equals the generator state after the previous segment in frequency order,
starting from all ones. The tables are generated into the RTL by
``model/gen_rtl_tables.py`` from ``model/isdbt_tables.py``.

The direction of inter-segment interleaving and of the intra-segment
rotation (4.8) was not taken from the standard's figures on them, which
were not read. It follows the frequency deinterleaver of gr-isdbt, an
open-source ISDB-T receiver that decodes broadcast signals, whose code was
read for its derandomize, derotate and inter-segment steps. One other
outside reading of the figures gives the same direction, although its
author marks the rotation as ambiguous. Both read the randomization table
as this part does. That receiver rotates a segment by its position in its
own 13-segment frame, and the use of S = F + g for a connected group is
this part's own rule. The direction matters only with time interleaving on, because it
sets the delay class of each carrier.

The standard's tables have 13 segment columns. Segment s (0 to 32) uses the
column for segment number s mod 13 for its AC and TMCC positions and its
PRBS initial value. This rule belongs to this part, not to the standard.
The intra-segment rotation uses the absolute segment number S = F + g, not
reduced.

1.3.1 Comparison with outside transcriptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables of ARIB STD-B31, "Transmission System for Digital Terrestrial
Television Broadcasting", chapter 3, were typed from public transcriptions.
None was checked against the standard's own text. The copies of the English
translation (version 1.6-E2) that could be reached give only their opening
pages, and no table text of ABNT NBR 15601 or ITU-R BT.1306 was found. The
values were compared with independent public transcriptions instead, as
listed below.

====================================================  ==========================================  ================  ===========
Table                                                 Compared with                               Values            Result
====================================================  ==========================================  ================  ===========
Table 3-13, carrier randomization                     three full transcriptions, and 19 entries   672 each, and 19  agree
                                                      that another project reads from version
                                                      2.2
Table 3-15, AC and TMCC arrangement (synchronous      one full transcription, one of mode 3 and   273, 177 and 16   agree
modulation)                                           one of segment 0, and 16 entries read from
                                                      version 2.2
Table 3-16, initial values of the pilot PRBS          two full transcriptions, and 2 entries      39 each, and 2    agree
                                                      read from version 2.2
Section 3.11.1, time interleaving (m_i, I, Figs.      one project's reading of the standard       the rule and 8    agree
3-24 and 3-28)                                                                                    values
Table 3-12, delay adjustment                          not used by this part                       none              not checked
Section 3.12.2, scattered-pilot positions             two readings of Fig. 3-30                   the rule          agree
Sections 3.11.2.1 and 3.11.2.2, inter-segment         one project's reading of Figs. 3-26 and     the rule          agree
interleaving and carrier rotation                     3-27, and gr-isdbt's frequency
                                                      deinterleaver (code read)
====================================================  ==========================================  ================  ===========

Up to RTL 6ff28bb the model and the RTL interleaved and rotated in the
direction opposite to both outside sources, which with time interleaving
on gave 1,141 of the 1,152 data carriers of a mode-3 group of three
segments a wrong delay class (DR-18). They now follow both sources (4.8).
The outside reading of the rotation is marked ambiguous by its author, and
the standard's own figures were not read.

The PRBS table also passes an internal consistency check (each segment's
initial value is the generator state after the previous segment in
frequency order, from all ones), and the RTL tables generated from the
model equal the model's. Segments above 12 use the standard's column for
segment number s mod 13, and the rotation uses S = F + g. Both rules belong
to this part and neither was checked against the standard.

2 Pins and pads
===============

2.1 Pad list
------------

The chip has 68 pads, listed below by interface.

=====================  ================================================  ====  ========================
Interface              Ports                                             Pads  Pad cell
=====================  ================================================  ====  ========================
Input bus              din_data[11:0], din_clk, din_valid, din_start     15    sg13g2_IOPadIn
Output bus             dout_data[7:0], dout_clk, dout_valid, dout_start  11    sg13g2_IOPadOut16mA
Core clock and reset   clk, rst_n                                        2     sg13g2_IOPadIn
SPI                    spi_sck, spi_csn, spi_mosi                        3     sg13g2_IOPadIn
SPI                    spi_miso                                          1     sg13g2_IOPadTriOut16mA
Scan inputs            scan_in[3:0], scan_en, test_mode                  6     sg13g2_IOPadIn
Scan outputs           scan_out[3:0]                                     4     sg13g2_IOPadOut16mA
Status                 lock, irq                                         2     sg13g2_IOPadOut16mA
Core supply            8 x VDD, 8 x VSS                                  16    sg13g2_IOPadVdd, Vss
I/O supply             4 x IOVDD, 4 x IOVSS                              8     sg13g2_IOPadIOVdd, IOVss
=====================  ================================================  ====  ========================

Every pad is instantiated through a wrapper (``pad_in``, ``pad_out``,
``pad_tristate``, ``pad_supply``) with a keep attribute. The output pads
take about 3.9 ns into 8 pF at the slow corner. The bonding diagram maps the
68 pads to the package's 80 pins.

2.2 Pad order
-------------

The bus edge is the south edge. From its south-west (SPI-side) corner it
holds IOVDD, IOVSS, din_data[0] to din_data[6], din_clk, din_data[7] to
din_data[11], din_valid, din_start, IOVDD, IOVSS, dout_data[0] to
dout_data[4], dout_clk, dout_data[5] to dout_data[7], dout_valid,
dout_start, IOVDD and IOVSS, in the previous part's order.

The west edge holds, from the south-west corner northwards, VDD, VSS,
spi_sck, spi_csn, spi_mosi, spi_miso, VDD, VSS, clk, rst_n, lock and irq,
then VDD and VSS further north. The east edge holds, from the south-east
corner northwards, VDD, VSS, scan_en, test_mode, scan_in[0] to scan_in[3],
scan_out[0] to scan_out[3], VDD and VSS, then VDD and VSS further north.
The north edge holds two core supply pairs and the fourth I/O pair. Four
core supply pairs therefore sit beside the logic band, and ``lock`` and
``irq`` sit next to ``clk``.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below with their names in the constraints.

============  ========================  ============  ==========================================
Clock         Source                    Period        Drives
============  ========================  ============  ==========================================
clk           pad                       11.764 ns     everything not listed below
din_clk       pad, asynchronous         23.529 ns     DDR capture, FIFO write side
dout_clk      clk divided by 2          23.529 ns     the decoder, from the ``dout_clk`` pad
spi_sck       pad, asynchronous         100 ns min    SPI shift register and frame counter
clk (shift)   pad                       50 ns         every flop, through the test clock muxes
============  ========================  ============  ==========================================

``dout_clk`` is toggled by a register on the falling edge of ``clk`` in
``ddr_out`` and leaves through a kit buffer (``u_ddr_out/u_clock_buffer``,
sg13g2_buf_4) to its pad. The constraints define it as a clock generated
from ``clk`` at the ``dout_clk`` port, with its edges on the falling edges
of ``clk``.

3.2 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
and the test clock muxes (``clock_mux`` wrapper) put ``clk`` on the
``din_clk`` and ``spi_sck`` domains, so the four chains need no lockup
latches. Clock gates are ``sg13g2_slgcp_1`` through the ``clock_gate``
wrapper with the test enable on ``scan_en``. SRAM enables are held off
while ``test_mode`` is 1. Scan flops and chains are inserted by the flow,
and the RTL declares the scan ports and ties ``scan_out`` low.

3.3 Resets
----------

``rst_n`` resets every domain. It is asserted asynchronously and released
through a two-flop synchronizer (``sync_cell`` wrapper) in the ``clk`` and
``din_clk`` domains. The SPI side takes ``rst_n`` directly. Its ignore
flag, set while ``rst_n`` is low, holds its reset value through the release
and blocks every request, so the other registers on ``rst_n`` see inputs
equal to their reset values, and the SPI side needs no synchronizer.

The soft reset (CTRL bit 1) is a pulse of 8 ``clk`` cycles generated in
``regs``. It is joined to ``rst_n`` for the ``clk`` datapath, asserted
asynchronously and released through that domain's synchronizer. It resets
nothing in the ``din_clk`` domain. The FIFO's read side empties the FIFO
instead: it discards without count the words it holds as the pulse starts,
and drops and counts every later bin until the write side changes phase.
The read side asks for that change at the edge at which the pulse ends.
The phase is a two-bit Gray count, which reaches the write side through
synchronizers two ``din_clk`` edges later and returns through others, and
each word carries the phase in which it was written. A pulse while
``din_clk`` is stopped therefore takes effect at its first two edges, also
when an earlier change has not yet arrived. The SPI frame logic is reset
while ``spi_csn`` is high. While ``test_mode`` is 1, every domain's reset,
the soft reset and the SPI frame reset are taken from ``rst_n`` through
``reset_mux`` wrappers, so shifting through the synchronizers and the
soft-reset bit never resets a chain.

The reset nets and what each one clears are listed below.

===================  =====================  ==================================================
Net                  Source                 Clears
===================  =====================  ==================================================
clk_rst_n            rst_n, synchronized    ``regs``, ``ddr_out`` and the ``dout_clk``
                                            divider, the FIFO's read side
datapath_rst_n       rst_n or soft reset,   ``bin_capture``, ``pilot_path`` (with lock),
                     synchronized           ``symbol_bank``, ``eq_core``, ``time_deint``,
                                            ``di_pointers`` (symbol count, walk and
                                            every ring pointer to 0),
                                            ``di_arbiter``, ``di_bank_port``,
                                            ``out_formatter``
din_rst_n            rst_n, synchronized    ``din_capture``, the FIFO's write side and
                                            its drop counter
spi_rst_n            rst_n                  SPI request toggles and the ignore flag
frame reset          spi_csn high           SPI bit counter, command and read shift register
===================  =====================  ==================================================

Each reset's minimum length and the outcome of a transfer in the first cycle
after it ends are given in "Jibe-DEM interface", section 5.

3.4 Configuration and restart
-----------------------------

The configuration registers (MODE, FIRST_SEG, FIR_SET) are copied into a
staging register every core cycle, and from there into the input symbol's
own copy when its ``din_start`` bin is taken from the FIFO. F is clamped to
33 - G at that copy. The delayed side takes its own copy of mode, G, F,
interleaving, FIR set, bank slot and pilot phase from input symbol n at the
frame of the group's input pair 16, where delayed symbol d = n - 3 starts.
Delayed symbol d therefore uses the configuration of input symbol d + 3.

A restart clears the history of the channel estimate and the fill of the
deinterleavers. Its causes are listed below. Each sets a pending flag, which
takes effect at the first group bin (p = 0) taken at or after the bin that
notes it, that of symbol R. A cause noted before a symbol's group, such as
a mismatched bin at k < F x Ns, therefore restarts that symbol. At that bin
the restart event is raised and IRQ_STATUS bit 2 is set.

=========================================  ==========================================
Cause                                      Noted at
=========================================  ==========================================
first symbol after a reset                 the reset
framing error (interface, section 4.1)     the bin in error
change of mode, G, F (after clamping)      the ``din_start`` bin of the changed symbol
or interleaving
gain of lock                               the end of the group that completes lock
=========================================  ==========================================

A change of FIR_SET is not a restart. A bin dropped at a full FIFO is not a
restart either, and shifts the rest of that symbol by one position.

Delayed symbols from R+3 on send their AC and TMCC carriers as a head, and
delayed symbols from R+4 on emit their data carriers. Output symbol R+4 is
therefore the first one sent. Delayed symbols processed after the restart
event and before R+3 send neither head nor data, so the last output symbol
before R+4 is the head of the last delayed symbol completed with its head
enabled, without data carriers. After an abandoned group (interface,
section 4.1) it is followed by the data carriers that the stopped delayed
symbol processed before it stopped, with no head after them. The head of
output symbol R+4 leaves after the group of input symbol R+6, and its data
follow with the group of input symbol R+7.
Output does not wait for lock. The deinterleaver's fill count starts at
delayed symbol R+4 (4.9).

4 Units and pipeline
====================

4.1 Units
---------

The units are listed below with their level and their first cell
estimates, which total about 32,000.

=================================  ========  ===================================================  =======
Unit                               Level     Function                                             Cells
=================================  ========  ===================================================  =======
``din_capture``, ``bin_fifo``      top       DDR capture on both ``din_clk`` edges, 8-entry       700
                                             asynchronous FIFO of 26-bit bins
``bin_capture``                    top       bin counter, group select, carrier classes, frame    4,000
                                             sequencer, carrier mapping
``pilot_path``                     top       PRBS strip, phase search (sets ``lock``), time       2,500
                                             interpolation
``symbol_bank`` x3                 top       pin registers and read capture of one 1024x64 bank   2,400
``freq_interp``                    eq_core   three-phase FIR, T taps a phase                      6,500
``equalizer``                      eq_core   Y conj(H) / abs(H)^2, 6/6/4-bit quantizer            4,500
``time_deint`` x3,                 top       96 delay classes a segment as rings of packed words  4,500
``di_pointers``                              and one ring-pointer array shared by the segments
``di_arbiter``, ``di_bank_port``   top       one access a bank a cycle, bank-local capture and    3,000
x7                                           quarter select
``out_formatter``, ``ddr_out``     top       head buffer, output queue, DDR output registers,     1,200
                                             forwarded-clock divider
``spi_slave``, ``regs``            top       SPI mode 0 slave, register file, interrupt           1,500
``clock_reset``                    top       reset synchronizers, test clock and reset muxes      300
=================================  ========  ===================================================  =======

The tap count T is the sizing parameter of ``eq_core`` (parameter TAPS,
even, 8 to 16), and throughput does not depend on it. The plan set 12. The
first synthesis at full size counted far more cells than the estimates
above, so TAPS defaults to 8, the accepted value nearest the planned
32,000 cells, and the design still stays above that estimate. The cell
counts of both levels, by unit and by tap count, are recorded in run R01
(First synthesis and choice of TAPS) in runs/.

4.1.1 Measured cells and area recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 places 57,298 cells: 34,802 at the top from a synthesized
24,594, and 22,496 in ``eq_core`` from 21,411 (runs/r21_area.rst, which
counts them by unit and kind). The top's physical implementation thus adds
about 10,200 cells, and its largest units are the three deinterleavers
(10,705 placed), ``bin_capture`` (5,650) and ``out_formatter`` (3,681).
Release 1.1 recovers area in the order of the saving that each change was
measured or estimated to give, as listed below. Function, ports,
registers, latencies, output stream and throughput stay as they are.

==  ===========================================  ===========  ==========  ==============================
#   Change                                       Saving       Risk        Basis
==  ===========================================  ===========  ==========  ==============================
1   ring pointers, walk and symbol count         3,800        low         placement trial of the RTL,
    shared by the three deinterleavers (4.9)                              copies proven equal
2   tie cells shared by up to eight pins         1,650        low         flow trial (R21)
3   head buffer as a shift register (4.10)       1,300        medium      estimate from synthesis
4   synthesis port buffers at SRAM pins removed  1,200        low         flow trial (R21), offset by
                                                                          about 100 SRAM hold cells
5   output queue of 4 entries, not 16 (4.10)     770          low         estimate from synthesis
6   gated nets of up to eight registers driven   600          medium      flow trial (R21): 991 tree
    by their gates                                                        cells less, 395 far-sink
                                                                          buffers more
7   ``carrier_position_rom`` by segment mod 13   450          none        estimate, tables proven equal
8   scan chains in clock order after the tree    250 to 550   medium      flow trial (R21): hold cells
                                                                          817 against 1,064, more
                                                                          antenna and repair cells
==  ===========================================  ===========  ==========  ==============================

Savings are placed cells. The flow changes (2, 4, 6, 8) were measured
together at the top's shift hold stage, 30,087 cells against R20's 33,668,
which is less than the sum of their separate figures, since the far-sink
buffers and the hold cells at SRAM pins offset part of them. The risk of 6
and 8 lies in clock skew: a gate that drives its registers
directly clocks them up to about 0.5 ns earlier than the tree's buffers
did, and the far bank's data paths read setup at -0.945 ns at global
route in the trial, for the ECO to repair. Three candidates were judged
and left out. One multiplier shared in ``equalizer`` saves about 1,350
cells but cuts the slack of a path that signs off at +0.42 ns by 1.8 ns at
the tree's estimate. Repeater sizes and layers on the nets to the far
banks are set by repair, whose buffers there are mostly fanout repair of
the scan enable and reset (1,958 of 4,741). The clock tree's own buffers
are the builder's choice of ``sg13g2_buf_16`` throughout (106,369 um2);
smaller buffers change no count.

4.2 Data flow and lag
---------------------

``bin_capture`` takes bins from the FIFO at one a core cycle while they lie
outside the group, because such bins only advance the counter, and at one
every second cycle at most inside it. A front end 200 ppm fast of half the
core clock therefore gains under 0.3 bin over a three-segment group, and
the FIFO empties before every group.

Inside the group, bins are collected in pairs (positions 2j and 2j+1). Each
completed input pair j starts a frame of four core cycles, f0 to f3. Frames
never overlap, and a new one starts at the earliest in the cycle after f3.
The frame of input pair j also processes delayed pair j - LP of delayed
symbol d = n - 3, with LP = 16 pairs (lag L = 32 positions). The lag covers
the FIR's look-ahead of 3T/2 positions (24 for T = 16) and the pipeline.
After the group's last input pair, 16 tail frames run every 4 cycles to
finish the delayed symbol, and group bins of the next symbol wait in the
FIFO meanwhile, while bins outside the group keep flowing. The delayed side
is therefore never ahead of its input and never stalls between the two
positions of a pair.

Each frame makes the four symbol-bank accesses listed below. Each access
targets the bank of the group segment of its position, so no bank sees two
accesses in one cycle.

=====  ===============================================================
Cycle  Access
=====  ===============================================================
f0     pilot-history read for the pilot position of input pair j,
       when the pair holds one
f1     delayed data read of pair j - LP of symbol d
f2     input data write of pair j of symbol n
f3     pilot-history write for the pilot position of input pair j,
       when it is an SP in symbol n, idle otherwise
=====  ===============================================================

Two of every three pairs hold one pilot position, and no pair holds two.
The positions of pilots, AC and TMCC carriers are idle slots in the data
pipeline.

4.3 Carrier budget
------------------

A carrier must take at most 16 core cycles from its symbol-bank read to its
deinterleaver write request, because the bypass delay of the AC and TMCC
carriers is sized to it. The pipeline of the first position of a delayed
pair is listed below by clock edge. E0 is the edge at which the SRAM
samples the read address, at the end of f1. The second position is read in
the same word and enters ``eq_core`` two cycles later.

=====  ============================================================
Edge   Step
=====  ============================================================
E0     symbol-bank read address sampled by the macro
E1     read data captured at the bank's pin edge (access 7.3 ns)
E2     data registered at the ``eq_core`` input
E3     Y conj(H) and abs(H)^2, H_i terms on three shared multipliers
E4     the same for the H_q terms
E5     normalize and seed
E6     Newton-Raphson t and u
E7     reciprocal r1
E8     Z times r1 as two byte products (I, then Q a cycle later)
E9     byte products summed
E10    I shifted by e, rounded and saturated
E11    ``eq_core`` output register, with Q quantized into it
E12    deinterleaver write request registered
E13    ring pointer read
E14    word address in the arbiter's request slot
E15    arbiter bank registers
E16    deinterleaver bank samples read address
E17    read word captured at the bank's pin edge
E18    quarter select
E19    carrier merged into ``out_formatter``
=====  ============================================================

The first carrier requests at 12 cycles and the second at 14, against the
limit of 16. An assertion in the RTL checks every carrier.

4.4 Symbol bank word map
------------------------

Each group segment g has one 1024x64 bank (``u_sbank<g>``). Input symbol n
is written to slot n mod 4, counted in ``din_start`` bins since reset, so
the slots hold the current symbol and the three delayed ones. Pair j_local =
(p mod Ns) div 2 of a segment is word slot x 216 + j_local. Bits 47:24 hold
position 2j and bits 23:0 position 2j+1, each as I[11:0] then Q[11:0], as
received (pilot positions included), and bits 63:48 are zero. The pilot
history of pilot position p is word 864 + (p mod Ns) div 3, with bits 47:24
the newest observation and bits 23:0 the one before.

The words in use in each mode are listed below for slot s = 0 to 3. Words
above the last history word are unused.

======  ==============  ======================  ======================  ===========
Mode    Pairs a slot    Data words              History words           Words used
======  ==============  ======================  ======================  ===========
1       54              216 s to 216 s + 53     864 to 899              252
2       108             216 s to 216 s + 107    864 to 935              504
3       216             216 s to 216 s + 215    864 to 1007             1,008
======  ==============  ======================  ======================  ===========

4.5 Pilot path
--------------

PRBS. Each segment's pilot PRBS is w(k), k = 0 to Ns-1, from an 11-bit
generator x^11 + x^9 + 1 loaded with the standard's initial value for the
segment and mode at local index 0 and stepped once a carrier. The output
bit is the last stage, and the feedback, the last stage XOR the ninth, is
shifted into the first.

Observation. At an SP of input symbol n, obs = Y if w(k) = 0 and -Y
otherwise. Both I and Q are negated, and -2048 saturates to 2047.

Time interpolation. At every pilot position of input symbol n, the estimate
for delayed symbol d = n - 3 is formed from the history word (newest h1,
older h0) and, where the position is an SP in symbol n, the new
observation. With delta = (phi(n) - (k mod 12) / 3) mod 4, the number of
symbols since the position last carried an SP, the estimate and history
update are listed below.

=====  =======================================  ==================
delta  Estimate, before rounding                History write
=====  =======================================  ==================
0      (3 x h1 + 1 x obs) / 4                   {obs, h1}
1      (2 x h0 + 2 x h1) / 4                    none
2      (1 x h0 + 3 x h1) / 4                    none
3      h1                                       none
=====  =======================================  ==================

Each component is floor((a x u + b x v + 2) / 4), which always fits 12 bits,
so only the negation of an observation saturates. The history write keeps
the newest stored observation as read by the same bank at f0. The estimates
of the P/3 pilot positions go to ``eq_core`` in position order.

Phase search and lock. For each input symbol whose group is complete, E(c)
is the sum of abs(I) + abs(Q) over the group's positions with k mod 12 = 3c,
c = 0 to 3. Each E(c) sums P/12 positions in a 20-bit accumulator, which
cannot overflow because 108 x 4,096 < 2^20. The candidate phase is the c of
the largest E, the lowest c on a tie. Incomplete groups leave the search
unchanged. The phase is phi(n) = (n + offset) mod 4, where n is the number
of start bins taken since the last reset, this symbol's included, as for the
slot of 4.4, and offset is 0 from either reset until the first lock. Lock is
set when four consecutive candidates read c, c + 1, c + 2 and c + 3 (mod 4),
and the offset is then set so that phi(n) continues that sequence. Once
locked, four consecutive symbols whose candidate differs from phi(n) clear
lock. Lock survives restarts and is cleared by either reset. ``lock``
drives its pad from a register in ``regs`` beside it.

4.6 Frequency interpolation
---------------------------

``freq_interp`` is a three-phase FIR with T taps a phase. For position p,
let b = p div 3 and r = p mod 3. Tap t = 0 to T-1 reads the estimate of
pilot index b - T/2 + 1 + t, clamped to 0 and P/3 - 1. Then

    H(p) = sat12(floor((sum over t of C[set][r][t] x Htilde(index_t) + 512) / 1024))

for I and Q alike. T multipliers, each sized to its tap's coefficient
width, are shared between I and Q over the two cycles of a slot, so H_i is
registered two edges after the position's token and H_q three. The
estimates in flight are held in a 16-entry FIFO. The FIR set and the last
pilot index are copied at the delayed symbol's first position.

The coefficients are stored as 12-bit signed words and every one fits 11
bits. They come in four sets chosen by FIR_SET and are produced by
``model/coefficients.py`` for each T. The
prototypes are listed below.

=====  =============================================================
Set    Prototype
=====  =============================================================
0      sinc(x) with a Hann window of half-width T/2
1      0.75 sinc(0.75 x) with the same window
2      0.5 sinc(0.5 x) with the same window
3      linear interpolation, max(0, 1 - abs(x))
=====  =============================================================

Here x = r/3 + T/2 - 1 - t is the distance in pilot spacings from the tap to
the position, sinc(x) = sin(pi x) / (pi x), the window is
0.5 (1 + cos(2 pi x / T)) for abs(x) < T/2, and set 3 has no window. Each
phase's taps are normalized to a sum of 0.75, which removes the SP boost of
4/3, and quantized as floor(1024 x c + 0.5).

4.7 Equalizer
-------------

For a carrier Y = (yi, yq) and H = (hi, hq), the equalizer computes the
following.

1. P = hi^2 + hq^2 (24 bits unsigned). If P = 0, the result is I = Q = 0 and
   CSI = 0.
2. e = index of the most significant one of P, and Pn = P << (23 - e).
3. Seed: idx = Pn[22:17], r0 = floor(65536 / (1 + (idx + 0.5) / 64) + 0.5),
   from a 64-entry table.
4. Newton-Raphson: m16 = Pn[23:8], t = (m16 x r0) >> 15,
   u = 131072 - t, r1 = (r0 x u) >> 16.
5. Z = Y conj(H): zi = yi hi + yq hq, zq = yq hi - yi hq.
6. I = sat6(floor((zi x r1 + 2^(11+e)) / 2^(12+e))), and Q alike from zq.
7. CSI = clamp(e - 6, 0, 15).

The result is 16 x Y / H, so unit-power constellation points map to about
plus or minus 11 (QPSK) and 17 (64QAM outer points).

4.8 Carrier mapping
-------------------

The transmitter interleaves the G x Nd data carriers of the group in three
steps. The group index of a carrier is its segment of origin x Nd plus its
index before frequency interleaving.

1. Inter-segment interleaving. Afterwards carrier i of group segment k
   carries group index i x G + k.
2. Intra-segment rotation. Afterwards carrier i of the segment numbered S
   carries carrier (i + S) mod Nd, with S = F + g.
3. Carrier randomization by the mode's table.

For each data carrier of the delayed symbol, ``bin_capture`` gives its group
segment of origin g_o and its index i before frequency interleaving, by
inverting these steps.

1. r = index of the carrier among the segment's data carriers in this
   symbol, counted from local index 0.
2. u = the carrier-randomization inverse table of the mode at r.
3. v = (u + S) mod Nd, undoing the rotation.
4. t = v x G + g, the group index, so g_o = t div Nd and i = t mod Nd.

S is at most 32 and therefore below Nd, which lets ``carrier_mapper`` wrap
step 3 with one conditional subtraction. It finds g_o in step 4 by
comparing t with Nd and 2 x Nd. The delay class is m = (5 x i) mod 96 and
the sub-index is q = i div 96.

4.9 Time deinterleaving
-----------------------

Interleaving length I is 4, 2 or 1 in modes 1, 2 and 3 when MODE bit 4 is
set, and 0 otherwise. Class m is delayed I x (95 - m) symbols. Class 95, and
every class when I = 0, bypasses the banks with the same latency. Class m of
segment g_o is a ring of 95 - m words starting at word 4560 x g_o + 95 m -
m (m - 1) / 2 of a 14,336-word space, in which bank = word[13:11] and row =
word[10:0]. Each word holds four 16-bit carriers, quarter 0 in bits 15:0.

The three segment regions fall on the banks as listed below. The same map
serves every mode.

========  ===============  ======================================================
Segment   Words            Banks (rows)
========  ===============  ======================================================
0         0 to 4559        0, 1, 2 (0 to 463)
1         4560 to 9119     2 (464 to 2047), 3, 4 (0 to 927)
2         9120 to 13679    4 (928 to 2047), 5, 6 (0 to 1391)
unused    13680 to 14335   6 (1392 to 2047)
========  ===============  ======================================================

Let c be the number of emitted delayed symbols since the last delayed symbol
that emitted nothing. c saturates at 384 in its upper bits, beyond every
fill span, while its two low bits keep counting. In modes 1 and 2 a word
holds several symbols of one class, as listed below.

======  =================  ===========================  =====================
Mode    Carriers a class   Quarter                      Word in ring
======  =================  ===========================  =====================
1       1                  c mod 4                      (c div 4) mod (95-m)
2       2                  2 (c mod 2) + q              (c div 2) mod (95-m)
3       4                  q                            c mod (95-m)
======  =================  ===========================  =====================

Each carrier reads its word and quarter, then writes itself there in the next
cycle, and the carrier read out is output in its place. While c < I x (95 -
m), the carrier read out is replaced by zero, an erasure. The ring pointers
step one class a cycle in a walk of 96 cycles after a delayed symbol's last
carrier (95 reads, each write one cycle behind its read), so at least 97
cycles must separate a delayed symbol's last carrier from the next one's
first. The 128-bin gap of 1.1 gives about 240 cycles.

The count c and the ring pointers depend on no segment, so one copy in
``di_pointers`` serves the three deinterleavers. c counts delayed symbols
in which a data carrier of any segment was emitted, and a step of the walk
advances every class's ring by one word in all three segment regions at
once. The three ``time_deint`` copies of release 1.0 therefore held the
same c, walk and pointers in every cycle from reset. Each ``time_deint``
keeps its own request and address stages, its class arithmetic and its
ring bases, and reads its class's pointer from its own read port of the
shared array at E13 as before, so the latencies of 4.3 and the output
stream do not change. The walk reads through segment 0's port. While it
runs, every port takes the walk's class, as each copy's own port did. The
shared unit holds the registers listed below.

=================================================  =====  ==========================================
Registers                                          Bits   Use
=================================================  =====  ==========================================
``symbol_emitted``, ``end_seen``, ``end_emitted``  3      symbol boundary and emission
``count``                                          9      c, sent to the three deinterleavers
``walk_busy``, ``walk_class``, ``walk_limit``      15     walk read stage
``walk_write``, ``write_class``, ``write_limit``   15     walk write stage
``walk_pointer``                                   7      pointer read by the walk
pointers of classes 0 to 93                        538    ceil(log2(95 - m)) bits each, one gated
                                                          clock each
=================================================  =====  ==========================================

An assertion in ``di_pointers`` checks that no carrier request of any
segment and no symbol end falls in the walk.

4.10 Output formatting
----------------------

AC and TMCC carriers are equalized at their own positions and written to a
36-entry head buffer in group position order. The buffer is a shift
register on one gated clock. Each write enters entry 0 and moves the
others up by one, so after the L = 3 x 2^(mode-1) x G writes of a delayed
symbol entry L-1 holds head index 0. After the last data carrier of a
delayed symbol from R+3 on, a marker holding L enters the 4-entry output
queue. When the marker reaches the front, the head is sent from entry L-1
while the buffer shifts at each take, so the entries leave in index order.
The writes of an aborted symbol, and of delayed symbols before R+3, which
send no marker, are pushed beyond entry L-1 by the next symbol's writes and
never sent. ``ddr_out`` takes a carrier only at a carrier boundary, every
second core cycle.

The shift register relies on the writes of a symbol arriving in index
order from 0, as ``carrier_mapper`` counts the head index up from 0 at the
symbol's first position, and on the last write before a marker being index
L-1. Two assertions in ``out_formatter`` check this. A write's index must
be 0 or one more than the previous write's, and when a marker reaches the
front of the queue the last write must have been index L-1. The unit
testbench tests/units/out_formatter_tb.sv sends heads of every length, with
partial heads between them, and compares the output stream. With
+order_fault it writes one head's entries 0 and 1 swapped, and the first
assertion stops it.

The queue holds at most three entries (two data carriers and a marker) in
every mode, and has one entry of margin. An assertion in ``out_formatter``
checks the bound of three in every cycle. The bound follows from the
carrier spacing, which does not depend on the mode, and from the gap between
delayed symbols.

1. Data carriers leave ``eq_core`` at least two cycles apart, because the
   two positions of a delayed pair enter it two cycles apart and frames are
   four cycles long (4.2). Let r be the cycle in which a carrier would reach
   the queue without waiting, 8 cycles after its ``eq_core`` output (E19).
   The r of successive carriers are at least two cycles apart.
2. The arbiter issues its oldest request, one a cycle. A read waits only
   in a cycle in which its bank is written, and that write belongs to the
   carrier that issued in the cycle before. If every earlier carrier
   issued by its r + 1, a carrier finds no older request in its own r
   cycle and waits at most once, so every carrier reaches the queue in
   cycle r or r + 1.
3. Outside a head, the queue sends its front data carrier at every
   boundary. A carrier is sent at the first boundary after it arrives,
   unless the carrier before it leaves at the same boundary, and then two
   cycles later. By induction every carrier leaves by cycle r + 3, since the
   one before it left by its own r + 3, at most r + 1. In any cycle t the
   queued data carriers therefore have r between t - 3 and t - 1, and at
   most two carriers fall in three cycles.
4. The marker is pushed at the earliest 13 cycles after the symbol's last
   carrier leaves ``eq_core`` (the 12-cycle marker delay and one cycle to
   push), and that carrier's r is 8 cycles after it, so every data carrier
   of the symbol has left by then. The marker enters an empty queue and
   leaves in the next cycle.
5. The head takes at most 2 x 36 = 72 cycles, so the queue sends again at
   most 87 cycles after the last carrier. The first carrier of the next
   delayed symbol leaves ``eq_core`` at least 97 cycles after it (4.9, and
   about 240 cycles with the 128-bin gap of 1.1). No data carrier
   therefore arrives while a head is sent.

Data carriers thus occupy at most two entries, and the marker enters a
queue that holds none, within the three entries of the bound.

5 Memories
==========

The ten SRAM macros are single-port kit macros behind wrappers
(``sram_1024x64``, ``sram_2048x64``) with BIST inputs tied inactive and
``A_DLY`` tied to 1. They are listed below.

==========================  ===================================  ==================  ===================
Instance                    Macro                                Size (um)           Use
==========================  ===================================  ==================  ===================
u_sbank0 to u_sbank2        RM_IHPSG13_1P_1024x64_c2_bm_bist     784.48 x 336.46     symbol banks (4.4)
u_dibank0 to u_dibank6      RM_IHPSG13_1P_2048x64_c2_bm_bist     784.48 x 626.70     deinterleaver banks
                                                                                     (4.9)
==========================  ===================================  ==================  ===================

In mode 3, class m of a segment needs 95 - m words, 4,560 a segment and
13,680 of the 14,336 in all. Modes 2 and 1 pack two or four symbols into a
word and need the same. The kit figures at the slow corner bind the design:
read access 9.0 ns (2048x64) and 7.3 ns (1024x64), hold on address, data and
mask up to 1.05 ns, and 0.064 pF on each output. Read data is therefore
captured by flops at each bank's pin edge and moved on in the next cycle.
A deinterleaver bank port fans one 16-bit data bus and a one-hot quarter
mask out to the macro's 64 data and 64 mask pins, which leaves about 55
long nets a bank.

6 Timing budgets
================

6.1 Board interfaces
--------------------

Figures are for the slow corner (1.08 V, 125 C) with 5% OCV, a setup
uncertainty of 0.35 ns and a hold uncertainty of 50 ps. The board budgets
and the margins that they leave are listed below.

===============  ==============================================  ==================================================
Interface        Budget                                          Margin before pad, skew and OCV
===============  ==============================================  ==================================================
Input bus        data valid 5.3 ns max and 1.0 ns min after      setup window 11.76 - 5.3 = 6.46 ns to the
                 each ``din_clk`` edge                           opposite edge, hold 1.0 ns
Output bus       decoder setup 4.7 ns and hold 1.5 ns about      setup 5.29 - 4.7 = 0.59 ns, hold 5.29 - 1.5 =
                 each ``dout_clk`` edge, 8 pF                    3.79 ns, over a 45% to 55% ``clk`` duty cycle
SPI              40% of the ``spi_sck`` period in and out        40 ns of 100 ns
Status, reset    40% of the core period                          4.71 ns of 11.76 ns
===============  ==============================================  ==================================================

The input bus is captured on the edge opposite the launching one through a
small local tree, and hold is repaired with delay on the data inputs. The
output bus launches data from registers beside the pads on rising edges of
``clk``. ``dout_clk`` comes from the falling-edge register beside its pad,
so its edges sit half a core period (5.88 ns) after each data change. Data
and clock leave through the same pad cell (about 3.9 ns into 8 pF), so the
pad delay cancels to first order, and the skew between the divider and the
output registers eats directly into the 0.59 ns. Two delay cells on the
forwarded clock (about 0.9 ns at the slow corner) move its edges later, and
the I/O budget table gives both margins over the duty-cycle range.
SPI is mode 0 with ``spi_miso`` launched on the falling edge. The status
registers sit beside their pads next to the ``clk`` pad on an early branch
of the clock tree, and the path from the ``clk`` pad through the tree,
register and output pad is a row of the I/O budget table.

In ``shift`` the tester drives and samples every pin on the 50 ns test
clock, with 40% of the cycle for inputs to arrive and for outputs to be
valid. ``scan_in`` may change from the test clock's rising edge at the pin
on, and ``scan_en`` and ``rst_n`` within its first tenth, since the
falling-edge flops at the chains' heads take them half a cycle later. The
functional inputs, which only capture cycles sample, change from 20% of the
cycle on: in test mode the ``din_clk`` and ``spi_sck`` domains take ``clk``
behind their clock muxes, about 2.5 ns after the pin at the fast corner,
and an input that changed at the edge itself would need that much delay
ahead of registers whose functional budgets cannot spare it.

6.2 Internal budgets
--------------------

A deinterleaver grant reaches address and data at any bank's pins in one
cycle, over up to about 2.8 mm of Manhattan distance from the arbiter to
the top banks of the side columns. SRAM inputs need up to 1.05 ns of hold
at the slow corner, so hold is repaired at both corners. Each SRAM's clock
pin has a buffer of its own beside it, fed from the nearest trunk net of
the ``clk`` tree whose arrival, with the wire out to the buffer, falls
within the 0.6 ns before a target 0.5 ns ahead of the mean register
arrival, which both the macro's input hold and its read path favour.
``eq_core``'s clock pin hangs on the trunk net at which its own insertion
delay ends nearest to the mean register arrival. The asynchronous
crossings (FIFO pointers, drop count, SPI requests and read data, reset
releases) pass two-flop synchronizers and are bounded to one core period
in the constraints.

7 Floorplan
===========

7.1 Die width
-------------

The bus edge's pad sites set the die width. Its 32 pads sit at an 85 um
pitch (80 um cell and a 5 um I/O filler), between 180 um corners, with
140 um of bond pad and seal ring outside the pad ring on each side.

    die width  = 32 x 85 + 2 x 180 + 2 x 140 = 3,360 um

The core lies 35 um inside the 180 um deep pad ring.

    core width = 3,360 - 2 x (140 + 180 + 35) = 2,650 um

7.2 Macro columns
-----------------

The macros stand in three columns of 784.48 um, with their pin edges to the
south (orientation R0) and 40 um halos. The west column holds
``u_dibank0`` to ``u_dibank2``, the centre column ``u_sbank0`` to
``u_sbank2`` with ``u_dibank3`` above them, and the east column
``u_dibank4`` to ``u_dibank6``, each listed from the south. The outer
columns sit one halo inside the core and the centre column midway.

    gap between columns = (2,650 - 2 x 40 - 3 x 784.48) / 2 = 108.28 um

This leaves 28.28 um of rows between the halos of neighbouring columns.
Stacked macros are 120 um apart (two halos and 40 um of rows), so every bank
has rows for its bank port at its pin edge.

    side column   = 3 x 626.70 + 2 x 120 + 2 x 40 = 2,200.1 um
    centre column = 3 x 336.46 + 626.70 + 3 x 120 + 2 x 40 = 2,076.1 um

7.3 Logic band and depth
------------------------

The logic band runs along the south edge under the columns. It holds input
capture and ``bin_capture`` at the west end beside the input pads, the
symbol-bank schedulers and ``pilot_path`` beside ``eq_core`` under the
centre column, the deinterleavers and arbiter between the west and centre
columns, and ``out_formatter`` and ``ddr_out`` at the east end beside the
output pads. Bank ports sit in the rows at each bank's pin edge.

Utilization U is the standard-cell area of both levels over the core area
less the SRAMs and their halos. The halos block

    A_block = 7 x 864.48 x 706.70 + 3 x 864.48 x 416.46 = 5.357 mm2

and the core height H for a cell area A_cells at the 52% target is

    H = (A_cells / 0.52 + A_block) / 2,650 um

and at least the side column plus the band. The first estimate took a band
of about 550 um under the 2,200 um columns, for a core of 2,650 x 2,750 um
and a die of 3,360 x 3,460 um. That core leaves 1.931 mm2 to the cells,
room for 1.004 mm2 at 52%.

Utilization is held between 51% and 52% on the routed design, and the die
to at most 11.80 mm2. The depth is therefore set from the cell area
measured after global route, the last stage with large growth, plus the
growth from there to the routed design. Release 1.1's RTL and flow were
placed to global route in a trial (runs/r23_rtl_trial.rst) and held the
areas below.

==========================================  ============
Item                                        Area (um2)
==========================================  ============
``eq_core``, routed (R24 outline)           313,617
top cells after global route (R23)          524,572
growth from global route to routed (R20)    6,560
both levels, routed (estimate)              844,749
==========================================  ============

A core row is 3.78 x 2,649.6 um (10,015.5 um2). At 51.5% the cells need
1.640 mm2 of free core, which with the halos' 5.357 mm2 is 698 rows
(1.634 mm2, 51.7%). The flow rounds the core height up to whole rows plus
three, one for each macro of a side column, which sits on the nearest row
up, so the band is 425 um deep, the core 698 rows (2,638.44 um) high and
the die 3,360 x 3,348.44 um (11.251 mm2).

``eq_core`` must then fit in the band with its 10 um margin, its 10 um
halo and the 40 um of port rows above it, so its outline is at most 365
um high. Its core is held to 355 um, which makes it 1,729.3 x 363 um. At
55% such a flat block overflows its Metal3, since it routes its signals
on Metal2 to Metal4 only (a 390 um core failed with 38 overflows in
R23), so the block is filled to 45% and routes without overflow or
violation (R24). Release 1.0 had a 558 um band, 733 rows, a die of 11.695
mm2 at 51.53% and a block of 1,071.75 x 478 um. The measured utilization
of the routed design is given in runs/ and the README.

8 Power
=======

Core supply is 1.2 V typical and I/O supply 3.3 V. The supply pads are the
only feed points. A core ring on TopMetal2 and TopMetal1 runs in the margin
between core and pad ring and is joined to every core supply pad. Metal1
rails follow the rows. TopMetal1 straps run north-south and TopMetal2 straps
east-west, both at a 90 um pitch, so the TopMetal2 straps carry current from
the side pads across the band. Metal5 straps cross each SRAM's Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reach up to TopMetal1.
``eq_core`` brings its supply pins out as TopMetal1 straps, which the top's
TopMetal2 straps join. Signals use Metal1 to Metal5 only, and the SRAMs
block Metal1 to Metal3 and most of Metal4. ``eq_core`` routes its own signals
on Metal2 to Metal4, so the top's east-west buses in the band cross the block
on Metal5 between its supply vias.

Static IR drop is held within 3% per rail, shared as 2% for ``jibe_dem``
(pads to the partition's pins and the top's cells) and 1% for ``eq_core``.
Fill cells carry no decap. Current density on each strap and via is held to
the technology LEF's DC limits.

9 Test
======

Every flop is a scan flop. Four chains of about equal length are stitched
by location after global placement, each running from its ``scan_in`` pad
through half of its share of the top's flops, through ``eq_core``'s chain of
the same number, and through the other half to its ``scan_out`` pad. Each
chain holds a quarter of the top's flops, split as evenly as the count
allows, and a quarter of ``eq_core``'s (394 or 395); the lengths of a
netlist are read from its chain file. The top's flops are ordered by domain
(``spi_sck``, ``din_clk``, then ``clk``) and by location, and the 23
falling-edge flops head chain 0, so that each of them still holds one bit a
cycle. After the clock tree is built, the chains are stitched again in
runs of 32 flops of one clock, each run from the latest clock arrival to
the earliest. The reorder stays inside a run, so the domain order and the
falling-edge flops at the head of chain 0 are kept, and no chain ends on a
synchronizer's first stage. Shift runs at 20 MHz with ``test_mode`` and
``scan_en`` at 1. SRAM enables are held off while ``test_mode`` is 1, and
the clock and reset muxes of 3.2 and 3.3 make every flop a ``clk`` flop
with its reset on ``rst_n``.

10 Verification
===============

The reference model ``model/jibe_model.py`` is bit-exact to this
specification, and ``model/gen_cases.py`` uses it to write the testbench
vectors in ``tests/cases/``. The
self-checking top-level testbench compares every output carrier with the
model. Its workload run streams whole mode-3 symbols back to back with every
bin valid and ``din_clk`` 200 ppm fast of half the core clock, and prints
``FIGURE cycles_per_bin`` (core cycles over bins accepted in the last
symbol, at most 2.0) and the FIFO's peak occupancy. It fails on a dropped
bin or on any output that differs from the model.

The groups of the testbench vectors that send output start at segments
0, 30 and 32, where a bin's segment within its group, the two low bits of
S minus F, equals S plus F. A second chip testbench
(``tests/unit/case_tb.sv``) therefore streams model cases whose three- and
one-segment groups start at 1 and 3 modulo 4 in every mode, one of them
interleaved, and checks every carrier, the lock pin and the status
registers.

10.1 RTL freeze
---------------

The RTL was first frozen at commit 6ff28bb, which split the deinterleavers'
ring pointer walk into a read and a write stage after the first top-level
routes (runs R09 and R10) found the walk the worst path. The misses of
R11, the top's first routed sign-off run, lie in the layout, the clock
trees and the configuration's listings; the one register that its
netlist-to-RTL proof left undecided beside the chains' entry into
``eq_core`` is proved on R12 once those entries are held low. Coverage of 90% of lines and branches runs in CI.
A later RTL change needs a reason from a report, a review or a failing
test, and names it in its commit.

The first such change is design-review finding DR-18. Stages 3 to 5 of
``carrier_mapper`` were changed to the frequency-interleaving direction of
4.8, with the same six-cycle latency and no change to the generated
tables, and the testbench vectors were regenerated from the model. The RTL
is now frozen at commit 46a0f96. The layouts of runs R16 and R17 were
built from 6ff28bb and do not contain the change.
