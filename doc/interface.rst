.. ==========================================================================
.. interface.rst : ports, registers and SPI frame of Jibe-DEM
.. ==========================================================================

=====================
Jibe-DEM interface
=====================

1 SPI frame
===========

The SPI port is a mode 0 slave (``spi_sck`` idles low, ``spi_mosi`` is
sampled on the rising edge and ``spi_miso`` changes on the falling edge), MSB
first, with ``spi_sck`` up to 10 MHz. A frame is 24 bits while ``spi_csn`` is
low:

=======  ==================================  ==========================================
Byte     spi_mosi                            spi_miso
=======  ==================================  ==========================================
0        R/W (1 = read), address[6:0]        0
1        turnaround, ignored                 0
2        write data (ignored for a read)     read data, MSB first (0 for a write)
=======  ==================================  ==========================================

The read value is taken in the ``clk`` domain between the 8th and 16th rising
edges. A write takes effect within four ``clk`` cycles after the 24th rising
edge. A frame that ends before its 24th rising edge writes nothing; bits after
the 24th are ignored. ``spi_miso`` is released (high impedance) while
``spi_csn`` is high.

2 Registers
===========

Registers are 8 bits. Unused addresses read 0 and ignore writes.

=====  ==============  ======  =======  ==========================================================
Addr   Name            Access  Reset    Fields
=====  ==============  ======  =======  ==========================================================
0x00   ID              RO      0x4A     part identifier
0x01   CTRL            WO      0x00     bit 1 SOFT_RESET: writing 1 starts an 8-cycle soft reset
0x02   MODE            RW      0x17     1:0 mode (1 to 3, 0 is stored as 1), 2 G = 3 when set
                                         (else 1), 4 time interleaving on
0x03   FIRST_SEG       RW      0x0F     5:0 first segment F; the group uses min(F, 33 - G)
0x04   FIR_SET         RW      0x00     1:0 frequency-interpolator coefficient set
0x05   STATUS          RO      0x00     0 lock, 1 output enabled
0x06   IRQ_STATUS      RW1C    0x00     0 bin dropped, 1 framing error, 2 restart, 3 lock changed
0x07   IRQ_MASK        RW      0x00     same bits; irq = OR of IRQ_STATUS AND IRQ_MASK
0x08   DROP_COUNT      RO      0x00     bins dropped, saturating at 255; any write clears it
0x09   FIFO_PEAK       RO      0x00     peak FIFO occupancy seen from the read side; any write
                                         clears it
0x0A   FRAMING_COUNT   RO      0x00     framing errors, saturating at 255; any write clears it
0x0B   SYMBOL_COUNT    RO      0x00     input symbols (din_start) modulo 256
=====  ==============  ======  =======  ==========================================================

Writes to RO registers 0x08 to 0x0A clear them, as listed. MODE, FIRST_SEG
and FIR_SET take effect at the next ``din_start`` (plan 3.4).

3 Buses
=======

Input bus. A bin is I on the rising half and Q on the falling half of
``din_clk``: the front end launches I, ``din_valid`` and ``din_start`` within
1.0 to 5.3 ns after a rising edge and Q with the same two flags within 1.0 to
5.3 ns after the following falling edge. The part samples I at that falling
edge and Q at the next rising edge. A bin whose flags differ between its
halves is dropped and counted as a framing error.

Output bus. Each carrier is two bytes: bits 15:8 before the rising edge of
``dout_clk`` and bits 7:0 before the falling edge, with ``dout_valid`` and
``dout_start`` equal in both halves. ``dout_clk`` runs continuously from the
release of ``rst_n``.
