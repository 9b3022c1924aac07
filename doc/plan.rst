.. ==========================================================================
.. plan.rst : Jibe-DEM specification, floorplan and clocking
.. ==========================================================================

=================================
Jibe-DEM demodulator back end
=================================

1 Description
=============

Jibe-DEM is the back end of a three-segment ISDB-Tmm connected-transmission
demodulator in IHP SG13G2. It receives every carrier of each 33-segment OFDM
symbol from a tuner/FFT front end on a 12-bit DDR bus, keeps one connected
group of one or three segments, estimates the channel from the scattered
pilots, equalizes the data, AC and TMCC carriers, time-deinterleaves the data
carriers and sends the result to a channel decoder on an 8-bit DDR bus.
The core runs at 85 MHz (11.764 ns) and accepts one bin every two core cycles
with no backpressure.

The standard referred to below is ARIB STD-B31, "Transmission System for
Digital Terrestrial Television Broadcasting", chapter 3 (OFDM frame structure,
pilot signals, time and frequency interleaving).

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

Segments are numbered by position in frequency, s = 0 to 32; carrier k lies in
segment k div Ns, at local index k mod Ns. Carrier N-1 is the band-edge
continual pilot and belongs to no segment. The group starts at segment F and
holds G = 1 or 3 segments. Group position p = k - F x Ns runs from 0 to
P-1, with P = G x Ns (1,296 in mode 3 with G = 3). Group segment g = p div Ns
is the relative segment (0 to G-1); its absolute number is F + g.

Only coherent segments are supported. In input symbol n, local index k is a
scattered pilot (SP) when k mod 12 = 3 x phi(n), where phi(n) = (n + phase
offset) mod 4 is the symbol's pilot phase found by the phase search (4.4).
TMCC and AC carriers sit at the standard's fixed local positions for each
segment number and mode. Every other position is a data carrier in that
symbol, so positions with k mod 3 = 0 are SP in one symbol of four and data in
the other three. Pilot positions are the positions with p mod 3 = 0 (P/3 of
them, 432 in mode 3 with G = 3); Ns is a multiple of 12, so this holds for k
and p alike.

A symbol may end early: the next ``din_start`` may come at any bin after the
group's last bin, provided that at least 128 bins separate the group's last
bin from the next symbol's first group bin. Short symbols serve the
deep-interleaver tests. A ``din_start`` inside the group, or a bin with k >= N,
is a framing error and starts a restart (3.4).

1.2 Output
----------

An output carrier is 16 bits, sent one per ``dout_clk`` cycle, most
significant byte on the rising edge.

=========  ======  ==============================
Bits       Field   Meaning
=========  ======  ==============================
15:10      I       equalized in-phase, signed
9:4        Q       equalized quadrature, signed
3:0        CSI     channel state, 0 is an erasure
=========  ======  ==============================

Output symbol d (the delayed symbol d, see 4.1) consists of a head of the
group's AC and TMCC carriers of delayed symbol d-1, in group position order
(12 x G carriers in mode 3, 3 x 2^(mode-1) x G in general), followed by the
data carriers of delayed symbol d in group position order after time
deinterleaving. ``dout_start`` marks the first head carrier. The head is sent
as soon as delayed symbol d-1 has been equalized, so a gap with ``dout_valid``
low usually separates it from the data that follow. The AC and TMCC carriers
therefore reach the decoder one symbol late, and only they do.

2 Pins and pads
===============

2.1 Pad list
------------

The chip has 68 pads, listed below by interface.

=====================  ============================================  ====  ======================
Interface              Ports                                         Pads  Pad cell
=====================  ============================================  ====  ======================
Input bus              din_data[11:0], din_clk, din_valid, din_start 15    sg13g2_IOPadIn
Output bus             dout_data[7:0], dout_clk, dout_valid,         11    sg13g2_IOPadOut16mA
                       dout_start
Core clock and reset   clk, rst_n                                    2     sg13g2_IOPadIn
SPI                    spi_sck, spi_csn, spi_mosi                    3     sg13g2_IOPadIn
SPI                    spi_miso                                      1     sg13g2_IOPadTriOut16mA
Scan inputs            scan_in[3:0], scan_en, test_mode              6     sg13g2_IOPadIn
Scan outputs           scan_out[3:0]                                 4     sg13g2_IOPadOut16mA
Status                 lock, irq                                     2     sg13g2_IOPadOut16mA
Core supply            8 x VDD, 8 x VSS                              16    sg13g2_IOPadVdd, Vss
I/O supply             4 x IOVDD, 4 x IOVSS                          8     sg13g2_IOPadIOVdd, IOVss
=====================  ============================================  ====  ======================

Every pad is instantiated through a wrapper (``pad_in``, ``pad_out``,
``pad_tristate``, ``pad_supply``). Supply pads carry a keep attribute.

2.2 Pad order
-------------

The bus edge is the south edge. From its south-west (SPI-side) corner it
holds: IOVDD, IOVSS, din_data[0] to din_data[6], din_clk, din_data[7] to
din_data[11], din_valid, din_start, IOVDD, IOVSS, dout_data[0] to dout_data[4],
dout_clk, dout_data[5] to dout_data[7], dout_valid, dout_start, IOVDD, IOVSS.

The west edge, from the south-west corner northwards: VDD, VSS, spi_sck,
spi_csn, spi_mosi, spi_miso, VDD, VSS, clk, rst_n, lock, irq, then VDD, VSS
further north. The east edge, from the south-east corner northwards: VDD, VSS,
scan_en, test_mode, scan_in[0] to scan_in[3], scan_out[0] to scan_out[3], VDD,
VSS, then VDD, VSS further north. The north edge holds two core supply pairs
and the fourth I/O pair.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

============  ===================  ============  ==========================================
Clock         Source               Period        Drives
============  ===================  ============  ==========================================
clk           pad                  11.764 ns     everything not listed below
din_clk       pad, asynchronous    23.529 ns     DDR capture, FIFO write side
dout_clk      clk / 2 (generated)  23.529 ns     the decoder (forwarded on the dout_clk pad)
spi_sck       pad, asynchronous    100 ns min    SPI shift register and frame counter
clk (shift)   pad                  50 ns         every flop, through the test clock muxes
============  ===================  ============  ==========================================

3.2 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and
the test clock muxes (``clock_mux`` wrapper) put ``clk`` on the ``din_clk``
and ``spi_sck`` domains. Clock gates are ``sg13g2_slgcp_1`` through the
``clock_gate`` wrapper, with the test enable on ``scan_en``. SRAM enables are
held off while ``test_mode`` is 1. Scan flops and chains are inserted by the
flow; the RTL declares the scan ports and ties ``scan_out`` low.

3.3 Resets
----------

``rst_n`` resets every domain. It is asserted asynchronously and released
through a two-flop synchronizer (``sync_cell`` wrapper) in the ``clk`` and
``din_clk`` domains. The soft reset (CTRL bit 1) is a pulse of 8 ``clk``
cycles generated in ``regs``. It clears the ``clk`` datapath and the FIFO
write side, asserted asynchronously on both and released through each
domain's synchronizer, so the write side is reset even while ``din_clk`` is
stopped. It does not reset ``regs``, ``spi_slave``, ``ddr_out`` or the
``dout_clk`` divider. The SPI frame logic is reset while ``spi_csn`` is high,
and while an ignore flag is set. The flag is set asynchronously by ``rst_n``
low and cleared only by ``spi_csn`` high after ``rst_n`` is released, so a
frame during which ``rst_n`` was released is ignored. While ``test_mode`` is
1, every domain's reset and the soft reset are taken from ``rst_n`` through a
``reset_mux`` wrapper.

==========  ===============================  ===========================================
Reset       Minimum length                   Outcome of a transfer after it ends
==========  ===============================  ===========================================
rst_n       4 clk cycles (47 ns) low         a bin is accepted from the third din_clk
                                             rising edge after release; an SPI frame
                                             must start with a spi_csn falling edge
                                             after release
soft reset  8 clk cycles, generated inside   bins are dropped and counted until the
                                             din_clk synchronizer releases (two
                                             din_clk rising edges)
spi_csn     100 ns high between frames;      the frame that starts is decoded from
            first spi_sck rise 50 ns after   its first bit
            spi_csn falls
==========  ===============================  ===========================================

While a domain is in reset its port accepts nothing: bins are dropped and
counted, SPI frames are ignored and the output bus shows ``dout_valid`` low.
On a soft reset, ``ddr_out`` finishes the carrier that it is sending and
shows ``dout_valid`` low from the next carrier boundary; ``dout_clk`` keeps
running.

3.4 Configuration
-----------------

Configuration written over SPI (MODE, FIRST_SEG, FIR_SET) is copied at the
next ``din_start``. The delayed side keeps its own copy, taken when it starts
a delayed symbol. A change of mode, G, F or interleaving, a framing error,
the first ``din_start`` after a reset and the gain of lock each start a
restart at that input symbol R. Output then resumes with delayed symbol
R+4 (its head comes from delayed symbol R+3), so nothing is output for input
symbols R to R+6. The deinterleaver's fill count restarts at R+4.

4 Units and pipeline
====================

4.1 Data flow and lag
---------------------

Inside the group, ``bin_capture`` collects input bins in pairs (positions 2j
and 2j+1). Each completed input pair j starts a frame of four core cycles
f0 to f3. Frames never overlap and a new one starts at the earliest in the
cycle after f3. The frame for input pair j also processes delayed pair
j - LP of delayed symbol d = n - 3, with LP = 16 pairs (lag L = 32 positions).
After the group's last input pair, frames run back to back until the
delayed symbol's last pair, so the delayed side is never ahead of its input
and never stalls between the two positions of a pair.

The four accesses of each frame are listed below. Each targets the symbol bank
of the group segment of its position, so no bank sees two accesses in one
cycle.

=====  ===============================================================
Cycle  Access
=====  ===============================================================
f0     pilot-history read for the pilot position of input pair j
f1     delayed data read of pair j - LP of symbol d
f2     input data write of pair j of symbol n
f3     pilot-history write for the pilot position of input pair j,
       when it is an SP in symbol n; idle otherwise
=====  ===============================================================

4.2 Carrier budget (DR-3)
-------------------------

For the first position of a delayed pair, the cycles from the symbol-bank read
are listed below. E0 is the edge at which the SRAM samples the read address
(end of f1). The second position is read in the same word and enters
``eq_core`` two cycles later.

=====  ===========================================================
Edge   Step
=====  ===========================================================
E0     symbol-bank read address sampled by the macro
E1     read data captured at the bank's pin edge (access 7.3 ns)
E2     data registered at the eq_core input (car_*)
E3-10  equalizer stages
E11    eq_core output register (out_*)
E12    deinterleaver write request registered
=====  ===========================================================

The first carrier requests at 12 cycles and the second at 14, against the
limit of 16. An assertion in the RTL checks every carrier.

4.3 Symbol bank word map
------------------------

Each group segment g has one 1024x64 bank (``u_sbank<g>``). Pair j of a
segment (local pair index j_local = (p mod Ns) div 2) is word
slot x 216 + j_local, with slot = n mod 4 for input symbol n. Bits 47:24 hold
position 2j and bits 23:0 position 2j+1, each as I[11:0], Q[11:0]. Bits 63:48
are zero. The pilot history of pilot position p is word 864 + (p mod Ns) div 3
with bits 47:24 the newest observation and 23:0 the one before. Words 1008 to
1023 are unused. Modes 1 and 2 use the same map with fewer words.

4.4 Pilot path
--------------

PRBS. Each segment's pilot PRBS is w(k), k = 0 to Ns-1, from an 11-bit
generator x^11 + x^9 + 1 loaded with the standard's initial value for the
segment number and mode at local index 0 and stepped once per carrier.
The output bit is the last stage; the feedback is the last stage XOR the
ninth, shifted into the first.

Observation. At an SP of input symbol n, obs = Y if w(k) = 0 and -Y
otherwise (both I and Q negated, -2048 saturating to 2047).

Time interpolation. At every pilot position of input symbol n, the estimate
for delayed symbol d = n - 3 is formed from the history word (newest h1,
older h0) and, where the position is an SP in symbol n, the new observation.
Let delta = (phi(n) - (k mod 12) / 3) mod 4 be the number of symbols since
the position last carried an SP.

=====  =======================================  ==================
delta  Estimate, before rounding                History write
=====  =======================================  ==================
0      (3 x h1 + 1 x obs) / 4                   {obs, h1}
1      (2 x h0 + 2 x h1) / 4                    none
2      (1 x h0 + 3 x h1) / 4                    none
3      h1                                       none
=====  =======================================  ==================

Each component is floor((a x u + b x v + 2) / 4), saturated to 12 bits. The
estimates of the P/3 pilot positions go to ``eq_core`` in position order.

Phase search and lock. For each input symbol, E(c) = sum of |I| + |Q| over the
group's positions with k mod 12 = 3c, c = 0 to 3, in 20-bit accumulators. The
candidate phase is the c of the largest E (the lowest c on a tie). Lock is
set after four consecutive symbols whose candidates step by +1 mod 4, and the
phase offset is then fixed so that phi(n) continues that sequence. Once
locked, four consecutive symbols whose candidate differs from phi(n) clear
lock. ``lock`` drives its pad from a register beside it.

4.5 Frequency interpolation
---------------------------

``freq_interp`` is a three-phase FIR with T taps a phase (parameter TAPS,
even, 8 to 16, default 12). For position p, let b = p div 3 and r = p mod 3.
Tap t = 0 to T-1 reads the estimate of pilot index b - T/2 + 1 + t, clamped
to 0 and P/3 - 1. Then

    H(p) = sat12(floor((sum over t of C[set][r][t] x Htilde(index_t) + 512) / 1024))

for I and Q alike. The coefficients are 12-bit signed, in four sets chosen by
FIR_SET, produced by ``model/coefficients.py`` for each T:

=====  =============================================================
Set    Prototype
=====  =============================================================
0      sinc(x) with a Hann window of half-width T/2
1      0.75 sinc(0.75 x) with the same window
2      0.5 sinc(0.5 x) with the same window
3      linear interpolation, max(0, 1 - abs(x))
=====  =============================================================

where x = r/3 + T/2 - 1 - t is the distance in pilot spacings from the tap to
the position. Each phase's taps are normalized to a sum of 0.75, which
removes the SP boost of 4/3, and quantized as floor(1024 x c + 0.5).

4.6 Equalizer
-------------

For a carrier Y = (yi, yq) and H = (hi, hq):

1. P = hi^2 + hq^2 (24 bits unsigned). If P = 0, the result is I = Q = 0 and
   CSI = 0.
2. e = index of the most significant one of P. Pn = P << (23 - e).
3. Seed: idx = Pn[22:17], r0 = floor(65536 / (1 + (idx + 0.5) / 64) + 0.5),
   a 64-entry table.
4. Newton-Raphson: m16 = Pn[23:8], t = (m16 x r0) >> 15,
   u = 131072 - t, r1 = (r0 x u) >> 16.
5. Z = Y conj(H): zi = yi hi + yq hq, zq = yq hi - yi hq.
6. I = sat6(floor((zi x r1 + 2^(11+e)) / 2^(12+e))), and Q alike from zq.
7. CSI = clamp(e - 6, 0, 15).

The result is 16 x Y / H, so unit-power constellation points map to about
plus or minus 11 (QPSK) and 17 (64QAM outer points).

4.7 Carrier mapping
-------------------

For each data carrier of the delayed symbol, ``bin_capture`` gives its group
segment of origin g_o and its index i before frequency interleaving, by the
inverse of the transmitter's steps (the standard's section on frequency
interleaving):

1. r = index of the carrier among the segment's data carriers in this symbol.
2. u = the carrier-randomization inverse table of the mode, at r.
3. v = (u - S) mod Nd, undoing the intra-segment rotation, with S the
   absolute segment number F + g.
4. t = g x Nd + v; g_o = t mod G and i = t div G, undoing inter-segment
   interleaving.

The delay class is m = (5 x i) mod 96 and the sub-index is q = i div 96.

4.8 Time deinterleaving
-----------------------

Interleaving length I is 4, 2 or 1 in modes 1, 2 and 3 when MODE bit 4 is set,
and 0 otherwise. Class m is delayed I x (95 - m) symbols. Class 95, and every
class when I = 0, bypasses the banks. Class m of segment g_o is a ring of
95 - m words starting at word 4560 x g_o + 95 m - m (m - 1) / 2 of a
14,336-word space; bank = word[13:11], row = word[10:0]. Each word holds four
16-bit carriers (quarter 0 in bits 15:0). With c the number of emitted
delayed symbols since the last restart, spw = 4 / (carriers of a class a
symbol) symbols share one word in modes 1 and 2:

======  =================  ===========================  =====================
Mode    Carriers a class   Quarter                      Word in ring
======  =================  ===========================  =====================
1       1                  c mod 4                      (c div 4) mod (95-m)
2       2                  2 (c mod 2) + q              (c div 2) mod (95-m)
3       4                  q                            c mod (95-m)
======  =================  ===========================  =====================

Each carrier reads its word and quarter, then writes itself there in the next
cycle. The carrier read out is output in its place. While c < I x (95 - m),
the carrier read out is replaced by zero (erasure).

5 Memories
==========

The ten SRAM macros are single-port kit macros behind wrappers
(``sram_1024x64``, ``sram_2048x64``) with BIST inputs tied inactive and
``A_DLY`` tied to 1. Read data is captured by flops at each bank's pin edge.

==========================  ===================================  ===================
Instance                    Macro                                Use
==========================  ===================================  ===================
u_sbank0 to u_sbank2        RM_IHPSG13_1P_1024x64_c2_bm_bist     symbol banks
u_dibank0 to u_dibank6      RM_IHPSG13_1P_2048x64_c2_bm_bist     deinterleaver banks
==========================  ===================================  ===================
