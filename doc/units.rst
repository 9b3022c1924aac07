.. ==========================================================================
.. units.rst : unit boundaries and handshakes inside jibe_dem
.. ==========================================================================

======================
Unit interfaces
======================

These are the signals between units owned by different files, so that units
can be written and tested apart. Section numbers refer to the specification,
"Jibe-DEM demodulator back end". All signals are active high unless named
``*_n``. Every ``clk`` domain unit takes ``rst_n`` from the synchronized
datapath reset (``rst_n`` or soft reset) unless stated otherwise.

1 Hierarchy
===========

The chip top ``jibe_dem`` instantiates the units below with these instance
names.

=====================================  ============================================
Instance                               Module
=====================================  ============================================
u_pad_<port><bit>                      pad_in, pad_out, pad_tristate (cell u_cell)
u_pad_vdd0..7, u_pad_vss0..7,          pad_supply
u_pad_iovdd0..3, u_pad_iovss0..3
u_clock_reset                          clock_reset
u_din_capture                          din_capture
u_bin_fifo                             bin_fifo
u_bin_capture                          bin_capture
u_pilot_path                           pilot_path
u_symbol_bank0 .. 2                    symbol_bank
u_sbank0 .. 2                          sram_1024x64 (macro inside as u_macro)
u_eq_core                              eq_core (no parameter override)
u_time_deint0 .. 2                     time_deint
u_di_pointers                          di_pointers
u_di_arbiter                           di_arbiter
u_di_bank_port0 .. 6                   di_bank_port
u_dibank0 .. 6                         sram_2048x64 (macro inside as u_macro)
u_out_formatter                        out_formatter
u_ddr_out                              ddr_out
u_spi_slave                            spi_slave
u_regs                                 regs
u_budget_check                         carrier_budget_check (assertions only)
=====================================  ============================================

The wrappers are ``clock_gate`` (sg13g2_slgcp_1), ``sync_cell`` (two flops,
one instance a bit), ``clock_mux`` (sg13g2_mux2_1 on a clock),
``reset_mux``, ``sram_1024x64``, ``sram_2048x64`` and ``pad_*``. A signal
pad's name is ``u_pad_`` followed by its port name and bit number
(``u_pad_din_data0``, ``u_pad_spi_miso``). The pad wrappers have separate
core and pad ports, with no inout, and leave the supply pins to the flow's
global connect. ``ddr_out`` holds one kit buffer, ``u_clock_buffer``
(sg13g2_buf_4), between its falling-edge register and the ``dout_clk`` pad.

2 Configuration and status
==========================

The configuration signals from ``regs`` are listed below.

==================  =====  =====================================================
Signal              Width  Meaning
==================  =====  =====================================================
cfg_mode            2      1, 2 or 3 (a write of 0 is stored as 1)
cfg_three           1      G = 3 when 1, G = 1 when 0
cfg_first_seg       6      F as written, bin_capture uses min(F, 33 - G)
cfg_interleave      1      time interleaving on (I = 4, 2, 1 by mode)
cfg_fir_set         2      coefficient set
soft_reset          1      8-cycle pulse, to clock_reset only
==================  =====  =====================================================

``bin_capture`` stages them every cycle and copies them at ``din_start``
(3.4). The delayed side's copy goes to ``eq_core`` (cfg_fir_set,
cfg_last_pilot), to the deinterleavers (mode, interleaving), to
``di_pointers`` (mode) and to ``out_formatter`` (mode, and G as
``dly_three``).

The status signals into ``regs`` are listed below.

==================  =====  ======================  ==================================
Signal              Width  From                    Meaning
==================  =====  ======================  ==================================
lock                1      pilot_path              level
carrier_sent        1      ddr_out (of_take)       a carrier taken for the output bus
evt_drop            1      bin_fifo (rd_drop)      one pulse a dropped bin
evt_framing         1      bin_capture             one pulse a framing error
evt_restart         1      bin_capture             pulse at the first group bin of R
evt_symbol          1      bin_capture             one pulse a start bin taken
fifo_level          4      bin_fifo (rd_level)     read-side occupancy
==================  =====  ======================  ==================================

The drop pulse comes from the FIFO, whose read side and drop counter run
on ``rst_n`` alone, because ``bin_capture`` is held in reset for the whole
soft reset.
``regs`` drives the ``lock`` and ``irq`` pads from its own registers.

3 Input side
============

``din_capture`` passes ``bin_write`` and ``bin_word[25:0]`` = {start,
mismatch, I[11:0], Q[11:0]} to ``bin_fifo`` in the ``din_clk`` domain. Start
is the first half's flag, mismatch is 1 when ``din_valid`` or ``din_start``
differ between the two halves, and ``bin_write`` is high when either half
is valid. The first half comes from the falling-edge register and the
second straight from the pins, so the FIFO takes each bin at the rising
edge that samples its Q half. The FIFO read side in the ``clk`` domain has
``rd_en``, ``rd_data[25:0]``, ``rd_empty``, ``rd_level[3:0]``, ``rd_drop``
and the soft reset from ``regs``. The write side counts the bins that
arrive at a full FIFO in a Gray-coded drop counter that crosses to ``clk``
through synchronizers. The read side counts the bins that a soft reset
drops, and shows ``rd_empty`` while it discards them.

4 Frame sequencer and symbol banks
==================================

Frame timing is counted from G0, the cycle in which a frame starts, which is
the cycle after the pair's second bin is registered. The events of one
frame are listed below.

============  =====================================================
Cycle         Event
============  =====================================================
G0+4 to G0+7  the macro sees accesses f0 to f3
G0+5, G0+7    position tokens (pos_valid) of the two delayed positions
G0+7, G0+9    carriers (car_valid), two cycles after each token
end of G0+5   E0, the delayed read sampled by the macro
G0+9          estimate (est_valid) of the frame's pilot position
============  =====================================================

The pilot-history write at f3 stores {obs, h1}, with h1 taken from the
bank's own capture register, which holds the f0 read. ``bin_capture``
drives one access a cycle (``acc_read``, ``acc_write``, ``acc_history``,
``acc_segment``, ``acc_addr``, ``acc_data``) one cycle ahead of the pin
registers in ``symbol_bank``, and each ``symbol_bank`` takes the accesses
whose segment is its own. Read data moves from the bank's capture register
straight into the ``eq_core`` input registers.

5 Front end to eq_core
======================

The signals into ``eq_core`` are listed below.

==================  =====  ===========================================================
Signal              Width  Meaning
==================  =====  ===========================================================
est_valid           1      one time-interpolated estimate, pilot index order
est_first           1      with est_valid, pilot index 0 of a delayed symbol
est_i, est_q        12     Htilde
pos_valid           1      one token for every position of the delayed symbol, in order
pos_first           1      with pos_valid, position 0
pos_last            1      with pos_valid, position P-1
car_valid           1      a carrier to equalize (data, AC or TMCC), exactly two cycles
                           after its position's token
car_i, car_q        12     Y
car_tag             16     passed through unchanged (section 6)
cfg_fir_set         2      delayed side's copy, stable while the symbol is processed
cfg_last_pilot      9      P/3 - 1, delayed side's copy
==================  =====  ===========================================================

``eq_core`` registers its inputs. ``out_valid``, ``out_i[5:0]``,
``out_q[5:0]``, ``out_csi[3:0]`` and ``out_tag[15:0]`` appear exactly 9
clock edges after the edge that sampled ``car_valid`` (E2 to E11 in 4.3),
so ``eq_core`` has one input register, eight stages and one output
register. The estimates that a token needs (pilot index up to b + T/2,
clamped) have always arrived before the token. ``freq_interp`` holds up to
16 of them, asserts that it never underflows or overflows, and copies
cfg_fir_set and cfg_last_pilot at ``pos_first``.

6 Carrier tag
=============

The fields of ``car_tag`` are listed below.

==========  =====================================================================
Bits        Meaning
==========  =====================================================================
15          last, the last carrier of the delayed symbol
14          head, with last, send the AC/TMCC buffer as the next output symbol's
            head (delayed symbol R+3 or later)
13          emit, data carrier to be deinterleaved and output (delayed symbol
            R+4 or later)
12          kind, 0 data, 1 AC or TMCC
11:10       data, group segment of origin g_o
9           data, 0
8:0         data, index i before frequency interleaving
5:0         AC/TMCC, head index in group position order (0 to 12 G - 1 in mode 3)
==========  =====================================================================

7 Deinterleavers and output
===========================

Each ``time_deint`` (parameter SEGMENT) takes the ``eq_core`` outputs whose
kind is data, emit is 1 and origin equals SEGMENT, and requests the bank
word of 4.9 through ``di_arbiter``. The request is registered at E12, the
ring pointer of its class is read from ``di_pointers`` at E13 and the word
address is held in the arbiter's request slot at E14. The arbiter's bank
registers (E15) drive address, data and a one-hot quarter mask (4 bits,
decoded before the register) to each ``di_bank_port``, which is pure fan-out
to the macro's 64 data and 64 mask pins. The macro samples at E16, the port
captures the read word at its pin edge at E17 and selects the quarter at
E18, and the arbiter merges the carrier into ``out_formatter`` at E19, 8
cycles after the ``eq_core`` output. A read and its masked write of the same
word and quarter are issued in consecutive cycles and never split. Carriers
that bypass the banks, and erasures, take the same latency, so the
deinterleaved stream reaches ``out_formatter`` in order.

The ring pointers and the emitted-symbol count c are the same for every
segment, so one ``di_pointers`` holds them for the three deinterleavers.
It watches the ``eq_core`` outputs itself and counts a delayed symbol in
which a data carrier of any segment was emitted. Each ``time_deint`` has
its own read port, and its address stage uses c for the quarter and the
erasure test. The signals of ``di_pointers`` are listed below.

==================  =====  =========  =============================================
Signal              Width  Direction  Meaning
==================  =====  =========  =============================================
in_valid, in_tag    1, 16  in         ``eq_core`` output, for symbol ends and
                                      emission
cfg_mode            2      in         delayed side's copy, sets the walk's step
read_class          3 x 7  in         class of each deinterleaver's request (E12)
read_pointer        3 x 7  out        pointer of that class, combinational, taken
                                      at E13
count               9      out        c, to the three deinterleavers
request             3      in         the deinterleavers' request registers (E12),
                                      for the walk assertion only
scan_en             1      in         test enable of the entries' clock gates
==================  =====  =========  =============================================

The pointers step one class a cycle in a walk of 96 cycles after the last
carrier of a delayed symbol that moves the rings to their next word (every
emitted symbol in mode 3, every second in mode 2 and every fourth in mode
1). Each class's pointer is read in one cycle and its stepped value written
in the next, so that the 96-way read multiplexer and the write fan-out to
the 94 entries are timed as separate register-to-register paths. The walk
reads through port 0, and while it runs every port returns the walk's
class. An assertion in ``di_pointers`` checks that no request of any
segment and no symbol end falls in the walk. The count c and every pointer
are cleared at the end of a delayed symbol that emitted nothing, and c
saturates at 384 in its upper bits while its two low bits keep counting.
Classes 94 and 95 hold no pointer, and each other class's entry is
ceil(log2(95 - m)) bits wide on its own gated clock.

``out_formatter`` holds the AC/TMCC head buffer and a 4-entry output
queue. The head buffer is a 36-entry shift register on one gated clock.
Every AC or TMCC carrier enters at entry 0 and moves the others up by one,
so after the L = 3 x 2^(mode-1) x G writes of a delayed symbol entry L-1
holds head index 0. The head carriers must therefore arrive in index order
from 0, and the last write before the symbol's marker must be index L-1.
Two assertions in ``out_formatter`` check this order. Writes of an aborted
symbol, and of a symbol that sends no head, are pushed beyond entry L-1 by
the next symbol's writes and never sent.

A marker holding L is delayed 12 cycles after the last carrier's tag, so
that it enters the queue behind the symbol's last data carrier, and is
pushed in the first cycle without a data carrier. When the marker reaches
the front, the head is sent from entry L-1 through a 6-way select while the
buffer shifts at each take, so the entries leave in index order. The queue
holds at most three entries (two data carriers and a marker, derived in
4.10), one fewer than its depth, and an assertion checks that bound in
every cycle. ``out_formatter`` hands carriers to ``ddr_out`` on the signals
below.

==================  =====  =====================================================
Signal              Width  Meaning
==================  =====  =====================================================
of_valid            1      a carrier is ready
of_data             16     carrier in the format of 1.2
of_start            1      first carrier of an output symbol (first head carrier)
of_take             1      from ddr_out, the carrier is taken this cycle
==================  =====  =====================================================

``ddr_out`` takes a carrier only at a carrier boundary (every second core
cycle), launches the high byte and then the low byte on core rising edges,
and toggles ``dout_clk`` from a falling-edge register, so each ``dout_clk``
edge comes half a core period after the data change. ``ddr_out`` and the
divider are reset by ``rst_n`` alone.

8 Carrier budget check
======================

``carrier_budget_check`` holds assertions only. Its inputs are listed
below.

==================  ========  ===================================================
Signal              From      Meaning
==================  ========  ===================================================
dr3_read_first      front     high in the cycle before E0 when the read holds, in
                              its first position, a data carrier with emit
dr3_read_second     front     the same for the second position
dr3_request         deint     OR of the deinterleavers' request registers (E12),
                              seen at the edge after E12
==================  ========  ===================================================

It checks that each read is followed by its request after exactly 12
(first) or 14 (second) edges, both within 16, and that no request comes
without a read.
