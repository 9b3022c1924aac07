.. ==========================================================================
.. interface.rst : ports, registers and SPI frame of Jibe-DEM
.. ==========================================================================

=====================
Jibe-DEM interface
=====================

1 Ports
=======

The chip's signal ports are listed below. Every port passes a pad (the
specification, "Jibe-DEM demodulator back end", section 2), and its clock is
the one against which it is timed in ``func``.

===============  =====  ======  =========  =====================================================
Port             Dir    Width   Clock      Function
===============  =====  ======  =========  =====================================================
din_data         in     12      din_clk    bin I on the first half, Q on the second
din_clk          in     1       (clock)    forwarded input clock, 42.5 MHz
din_valid        in     1       din_clk    bin valid, equal in both halves
din_start        in     1       din_clk    carrier 0 of a symbol, equal in both halves
dout_data        out    8       dout_clk   carrier bits 15:8 on the first half, 7:0 on the
                                           second
dout_clk         out    1       (clock)    forwarded output clock, ``clk`` divided by 2
dout_valid       out    1       dout_clk   carrier valid, equal in both halves
dout_start       out    1       dout_clk   first carrier of an output symbol, equal in both
                                           halves
clk              in     1       (clock)    core clock, 85 MHz, and test clock in ``shift``
rst_n            in     1       clk        reset of every domain, active low
spi_sck          in     1       (clock)    SPI clock, 10 MHz at most, idle low
spi_csn          in     1       spi_sck    SPI frame select, active low
spi_mosi         in     1       spi_sck    SPI data in, sampled on the rising edge
spi_miso         out    1       spi_sck    SPI data out, changed on the falling edge, high
                                           impedance while ``spi_csn`` is high
scan_in          in     4       clk        scan chain inputs
scan_out         out    4       clk        scan chain outputs
scan_en          in     1       clk        scan shift enable
test_mode        in     1       static     test clock and reset muxes, SRAM enables off
lock             out    1       clk        scattered-pilot phase locked
irq              out    1       clk        OR of IRQ_STATUS AND IRQ_MASK
===============  =====  ======  =========  =====================================================

2 SPI frame
===========

The SPI port is a mode 0 slave, MSB first. ``spi_sck`` idles low,
``spi_mosi`` is sampled on the rising edge and ``spi_miso`` changes on the
falling edge. A frame is 24 bits while ``spi_csn`` is low, and its bytes are
listed below.

=======  ==================================  ==========================================
Byte     spi_mosi                            spi_miso
=======  ==================================  ==========================================
0        R/W (1 = read), address[6:0]        0
1        turnaround, ignored                 0
2        write data (ignored for a read)     read data, MSB first (0 for a write)
=======  ==================================  ==========================================

The turnaround byte gives the read time to cross into the ``clk`` domain and
back. The read request leaves at the 8th rising edge, the value is taken in
the ``clk`` domain within four core cycles, and it is loaded into the
output shift register at the falling edge after the 16th rising edge. A
value that has not returned by then reads as 0, which cannot happen with
``clk`` running and ``spi_sck`` at 10 MHz or less. A write request leaves at
the 24th rising edge and takes effect within four ``clk`` cycles. A frame
that ends before its 24th rising edge writes nothing, and bits after the
24th are ignored. Reads have no side effect.

The frame timing is listed below.

=============================================  ==========
Parameter                                      Value
=============================================  ==========
spi_sck period                                 100 ns min
spi_csn falling edge to first spi_sck rise     50 ns min
spi_sck level while spi_csn changes            low
=============================================  ==========

The least time that ``spi_csn`` stays high between frames is the minimum
length of the SPI frame reset (section 5).

3 Registers
===========

Registers are 8 bits. Unused addresses and unused bits read 0 and ignore
writes. The register map is listed below.

=====  ==============  ======  =======  ==========================================================
Addr   Name            Access  Reset    Fields
=====  ==============  ======  =======  ==========================================================
0x00   ID              RO      0x4A     part identifier
0x01   CTRL            WO      0x00     bit 1 SOFT_RESET, writing 1 starts an 8-cycle soft reset,
                                        reads 0
0x02   MODE            RW      0x17     1:0 mode (1 to 3, a write of 0 is stored as 1),
                                        2 G = 3 when set (else 1), 4 time interleaving on
0x03   FIRST_SEG       RW      0x0F     5:0 first segment F, used as min(F, 33 - G)
0x04   FIR_SET         RW      0x00     1:0 frequency-interpolator coefficient set
0x05   STATUS          RO      0x00     0 lock, 1 output enabled
0x06   IRQ_STATUS      RW1C    0x00     0 bin dropped, 1 framing error, 2 restart, 3 lock changed
0x07   IRQ_MASK        RW      0x00     3:0 enables for the IRQ_STATUS bits
0x08   DROP_COUNT      RO      0x00     bins dropped, saturating at 255
0x09   FIFO_PEAK       RO      0x00     3:0 peak FIFO occupancy seen from the read side (0 to 8)
0x0A   FRAMING_COUNT   RO      0x00     framing errors, saturating at 255
0x0B   SYMBOL_COUNT    RO      0x00     ``din_start`` bins taken from the FIFO, modulo 256
=====  ==============  ======  =======  ==========================================================

Three of the read-only registers act on a write. A write of any value to
DROP_COUNT or FRAMING_COUNT clears it, and an event in the same cycle still
counts, so the register then reads 1. A write to FIFO_PEAK loads the
current occupancy. STATUS bit 1 is cleared by the restart event and set
when ``ddr_out`` next takes a carrier, so it shows that output has resumed
since the last restart. An IRQ_STATUS bit is set by its event (bit 2 at
the first group bin of symbol R, as the specification's section 3.4
defines) and cleared by writing 1 to it.
``irq`` and ``lock`` leave through registers in ``regs``, one ``clk`` cycle
after the state they show. MODE, FIRST_SEG and FIR_SET take effect at a
later ``din_start`` (6.5).

4 Buses
=======

4.1 Input bus
-------------

A bin is I on the rising half and Q on the falling half of ``din_clk``. The
front end launches I, ``din_valid`` and ``din_start`` 1.0 to 5.3 ns after a
rising edge, and Q with the same two flags 1.0 to 5.3 ns after the following
falling edge. The part samples I at that falling edge and Q at the next
rising edge. A bin is written to the FIFO when ``din_valid`` is high in
either half, and the start flag of the first half marks it as a start bin.
Carriers arrive in ascending k, from k = 0 on the start bin.

Bins are handled as follows.

- Bins before the first start bin after a reset are discarded. Only a
  mismatched one among them counts, as below.
- A bin whose ``din_valid`` or ``din_start`` differs between its halves is
  discarded and is never a start bin. It does not advance k and counts as
  one framing error.
- Bins with k >= N are discarded, and the first of them in a symbol counts
  as a framing error.
- A start bin that arrives before the group of the current symbol is
  complete, including a group not yet started, is a framing error. A
  started group is then abandoned, and the delayed symbol in progress
  stops after the frame under way, so its remaining positions are never
  processed.
- A bin that arrives at a full FIFO is dropped and counted in DROP_COUNT. It
  does not advance k, so the rest of that symbol is shifted by one
  position.

Every framing error increments FRAMING_COUNT, sets IRQ_STATUS bit 1 and
starts a restart. The rate at which bins leave the FIFO, and the gap that
must separate a group from the next symbol's group, are given in the
specification, sections 4.2 and 1.1.

4.2 Output bus
--------------

Each carrier is two bytes, bits 15:8 before the rising edge of ``dout_clk``
and bits 7:0 before the falling edge, with ``dout_valid`` and
``dout_start`` equal in both halves. Data change on rising edges of ``clk``
and each ``dout_clk`` edge follows a falling edge of ``clk`` through two
delay cells, so the decoder's setup window is the high time of ``clk``
plus that delay and its hold window the low time less it.
Both margins are positive for a ``clk`` high time of 45% to 55% of the
period (I/O budget table). ``dout_clk``
runs continuously from the release of ``rst_n``, and ``dout_data`` is 0
while ``dout_valid`` is low. An output symbol is the head of AC and TMCC
carriers of the previous delayed symbol followed by the data carriers of
its own, both in group position order, with ``dout_start`` on the first
head carrier. The carrier format and the output order are defined in the
specification, section 1.2.

5 Resets
========

The three resets and their effect at the ports are listed below. No port
accepts a transfer while the logic behind it is in reset. Bins are dropped,
SPI frames are ignored and the output bus shows ``dout_valid`` low.

===========  ==========================  ==================================================
Reset        Minimum length              Clears
===========  ==========================  ==================================================
rst_n        4 ``clk`` cycles (47 ns)    every domain, asserted asynchronously, with
             low                         ``din_clk`` and ``spi_sck`` running or stopped
soft reset   8 ``clk`` cycles, fixed     the ``clk`` datapath (lock included) and the FIFO's
                                         contents, not ``regs``, ``spi_slave``,
                                         ``din_capture``, the drop counter, ``ddr_out`` or
                                         the divider
spi_csn      100 ns high                 the SPI frame logic
===========  ==========================  ==================================================

The outcome of a transfer in the first cycle after each reset ends is
listed below.

===========  =================================================================================
Reset        Outcome after it ends
===========  =================================================================================
rst_n        The ``clk`` domain leaves reset at the second ``clk`` rising edge after
             ``rst_n`` rises and the ``din_clk`` domain at the second ``din_clk`` rising
             edge. The first bin written to the FIFO is the one whose Q half is sampled
             at the third ``din_clk`` rising edge after the release, and earlier bins are
             lost without count. An SPI frame whose first ``spi_sck`` rising edge comes
             at least 50 ns after the release is decoded. ``dout_clk`` starts to toggle
             and ``dout_valid`` stays low until the first output symbol (specification,
             section 3.4).
soft reset   The pulse starts within five ``clk`` cycles after the 24th ``spi_sck`` edge of
             the CTRL write, and a second write restarts it. The datapath leaves reset at
             the second ``clk`` rising edge after the pulse ends. The FIFO discards the
             bins that it holds as the pulse starts, without count, and drops and counts
             (DROP_COUNT, IRQ_STATUS bit 0) every bin written after them up to the
             second ``din_clk`` rising edge after the pulse ends. The first bin kept is
             the one whose Q half is sampled at the third ``din_clk`` rising edge after
             the pulse ends, also when ``din_clk`` was stopped during the pulse and
             restarts later. Every drop is counted without a later ``din_clk`` edge. With
             a bin at every ``din_clk`` edge, 6 to 8 bins are dropped: the four edges of
             the pulse, the two before the release, one bin written just before the
             pulse, and one more where the release meets a synchronizer's setup window.
             No stale bin is read. ``ddr_out`` finishes the carrier that it is sending and shows
             ``dout_valid`` low from the next carrier boundary, and ``dout_clk`` keeps
             running. SPI frames are accepted throughout.
spi_csn      The frame that starts is decoded from its first bit, provided that ``rst_n``
             is high at its first ``spi_sck`` rising edge.
===========  =================================================================================

A release that falls within a synchronizer's setup window of a clock edge
may take one edge more than the table gives.

An ignore flag in the SPI slave is set asynchronously while ``rst_n`` is low
and cleared by the first ``spi_sck`` rising edge of a frame. A frame in
which ``rst_n`` is low at, or released after, its first rising edge
therefore commits nothing and returns 0, and the next frame is decoded.
After either reset the registers, STATUS and ``irq`` show their reset
values, except that a soft reset leaves ``regs`` as it was and clears lock,
which sets IRQ_STATUS bit 3 when lock was set.

6 Colliding requests
====================

6.1 Symbol-bank accesses
------------------------

Each symbol bank has one port, and the frame schedule (specification,
section 4.2) gives it at most one access a cycle. The four accesses of a
frame come in fixed order, f0 to f3. The pilot-history word of a position is
read at f0 and rewritten at f3 of the same frame, and the write takes the
newest stored observation from the bank's own capture register, so no other
access can fall between them. The input write at f2 and the delayed read at
f1 address different slots. No arbitration takes place.

6.2 Deinterleaver read and write
--------------------------------

Each carrier reads its deinterleaver word and quarter and writes itself to
the same word and quarter in the next cycle, with the other three quarters
masked. The read returns the value before the write, which is the carrier
that left the same class I x (95 - m) symbols earlier, or an erasure while
the class fills. Two carriers of one class and symbol share a word in
different quarters, and the second reads the word after the first has
written it.

6.3 Deinterleavers on one bank
------------------------------

Banks 2 and 4 hold words of two segments, and the carriers of one segment
address every bank of its region. ``di_arbiter`` keeps one request register for
each segment with age bits and issues one request a cycle. The outcomes are
listed below.

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
requests from two segments pending              the oldest issues first
requests loaded in the same cycle               the lower segment issues first
read for a bank that writes in this cycle       waits one cycle, and every younger request
                                                waits behind it
read and write of one carrier                   never split, the write follows the read in
                                                the next cycle
==============================================  ==============================================

Carriers are returned to ``out_formatter`` in the order of their requests,
so the output order does not depend on arbitration. Under the frame schedule
carriers leave ``eq_core`` at least two cycles apart and no request waits.

6.4 Registers
-------------

A status event and an SPI write to the same register in the same cycle
resolve as listed below.

================================================  =======================================
Case                                              Outcome
================================================  =======================================
IRQ_STATUS write of 1 and an event on that bit    the bit stays set
DROP_COUNT or FRAMING_COUNT write and an event    the register reads 1
FIFO_PEAK write and a new occupancy               the register holds the occupancy
                                                  of that cycle
CTRL SOFT_RESET write during a soft reset         the 8-cycle pulse starts again
read of a register that changes in that cycle     the value before or after, order free
================================================  =======================================

6.5 SPI write during a symbol
-----------------------------

A write to MODE, FIRST_SEG or FIR_SET never changes the symbol in progress.
It applies to the first symbol whose start bin is taken from the FIFO after
the write has taken effect. A write that takes effect before the previous
symbol's last bin is launched therefore always applies to the next symbol.
For a write that takes effect while the FIFO still holds the next start bin,
the order is free. FIR_SET reaches the output with delayed symbol d of that
input symbol n = d + 3. A change of mode, G, F or interleaving starts a
restart.

6.6 Reset during traffic
------------------------

A reset may fall in any cycle of a bin, carrier or SPI frame. Bins in the
FIFO and carriers in the pipeline are lost, and the symbol banks and
deinterleaver banks keep stale words that the restart never reads as valid.
A carrier on the output bus during ``rst_n`` is cut and ``dout_valid`` falls
at once. A carrier on the output bus during a soft reset is finished. An
SPI frame cut by ``spi_csn`` commits nothing, and one cut by ``rst_n`` is
handled by the ignore flag of section 5.

6.7 Bin FIFO
------------

The write and read sides of the bin FIFO never use one entry at once,
because full and empty come from Gray-coded pointers passed through
two-flop synchronizers. A bin written in one cycle reaches the read side
two or three ``clk`` edges later, and an entry freed by the read side is
seen by the write side two or three ``din_clk`` edges later. Full and empty
are therefore pessimistic, and no bin is read twice or overwritten.

6.8 Head buffer
---------------

The AC and TMCC buffer is written while delayed symbol d is processed and
read as d's head after its last data carrier. The head of at most 36
carriers is sent before the first AC or TMCC carrier of delayed symbol d+1
arrives, which the gap between groups (specification, section 1.1)
guarantees. An assertion
checks that no entry is written while the head is sent.
