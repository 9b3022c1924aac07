.. ==========================================================================
.. units.rst : unit boundaries and handshakes inside jibe_dem
.. ==========================================================================

======================
Unit interfaces
======================

This note fixes the signals between units owned by different files, so that
units can be written and tested apart. Section numbers refer to plan.rst.
All signals are active high unless named ``*_n``. All ``clk`` domain units
take ``rst_n``, the synchronized datapath reset (rst_n or soft reset), unless
stated otherwise.

1 Hierarchy
===========

The chip top ``jibe_dem`` instantiates, with these instance names:

=====================================  ============================================
Instance                               Module
=====================================  ============================================
u_pad_*                                pad_in, pad_out, pad_tristate, pad_supply
u_clock_reset                          clock_reset
u_din_capture                          din_capture
u_bin_fifo                             bin_fifo
u_bin_capture                          bin_capture
u_pilot_path                           pilot_path
u_symbol_bank0 .. 2                    symbol_bank
u_sbank0 .. 2                          sram_1024x64 (macro inside as u_macro)
u_eq_core                              eq_core (no parameter override)
u_time_deint0 .. 2                     time_deint
u_di_arbiter                           di_arbiter
u_di_bank_port0 .. 6                   di_bank_port
u_dibank0 .. 6                         sram_2048x64 (macro inside as u_macro)
u_out_formatter                        out_formatter
u_ddr_out                              ddr_out
u_spi_slave                            spi_slave
u_regs                                 regs
u_budget_check                         carrier_budget_check (assertions only)
=====================================  ============================================

Wrappers: ``clock_gate`` (sg13g2_slgcp_1), ``sync_cell`` (two flops, one
instance a bit), ``clock_mux`` (sg13g2_mux2_1 on a clock), ``reset_mux``,
``sram_1024x64``, ``sram_2048x64``, ``pad_*``.

2 Configuration (regs to units)
===============================

==================  =====  =====================================================
Signal              Width  Meaning
==================  =====  =====================================================
cfg_mode            2      1, 2 or 3 (a write of 0 is stored as 1)
cfg_three           1      G = 3 when 1, G = 1 when 0
cfg_first_seg       6      F as written; bin_capture uses min(F, 33 - G)
cfg_interleave      1      time interleaving on (I = 4, 2, 1 by mode)
cfg_fir_set         2      coefficient set
soft_reset          1      8-cycle pulse, to clock_reset only
==================  =====  =====================================================

``bin_capture`` copies them at ``din_start``. The delayed side's copy goes to
``eq_core`` (cfg_fir_set, cfg_last_pilot) and to the deinterleavers with the
carrier tags.

Status to regs: ``lock`` (level), ``evt_drop`` (one pulse a dropped bin, clk
domain), ``evt_framing`` (pulse), ``evt_restart`` (pulse), ``fifo_level``
(4 bits, read-side occupancy).

3 Input side
============

din_capture to bin_fifo (din_clk domain): ``bin_write`` and
``bin_word[25:0]`` = {start, mismatch, I[11:0], Q[11:0]}, where mismatch is 1
when din_valid or din_start differ between the two halves of the bin.

bin_fifo read side (clk domain): ``rd_en``, ``rd_data[25:0]``, ``rd_empty``,
``rd_level[3:0]``, ``rd_drop`` (one pulse a dropped bin).

4 Front end to eq_core
======================

==================  =====  ===========================================================
Signal              Width  Meaning
==================  =====  ===========================================================
est_valid           1      one time-interpolated estimate, pilot index order
est_first           1      with est_valid: pilot index 0 of a delayed symbol
est_i, est_q        12     Htilde
pos_valid           1      one token for every position of the delayed symbol, in order
pos_first           1      with pos_valid: position 0
pos_last            1      with pos_valid: position P-1
car_valid           1      a carrier to equalize (data, AC or TMCC), exactly two cycles
                           after its position's token
car_i, car_q        12     Y
car_tag             16     passed through unchanged, see 5
cfg_fir_set         2      delayed side's copy, stable while the symbol is processed
cfg_last_pilot      9      P/3 - 1, delayed side's copy
==================  =====  ===========================================================

``eq_core`` registers its inputs. ``out_valid``, ``out_i[5:0]``,
``out_q[5:0]``, ``out_csi[3:0]`` and ``out_tag[15:0]`` appear exactly 9 clock
edges after the edge that sampled ``car_valid`` (E2 to E11 in plan 4.2), so
``eq_core`` has one input register, eight stages and one output register.
The estimates that a token needs (pilot index up to b + T/2, clamped) have
always arrived before the token; ``freq_interp`` holds up to 16 of them and
asserts that it never underflows or overflows.

5 Carrier tag
=============

==========  =====================================================================
Bits        Meaning
==========  =====================================================================
15          last: the last carrier of the delayed symbol
14          head: with last, send the AC/TMCC buffer as the next output symbol's
            head (delayed symbol >= R+3)
13          emit: data carrier to be deinterleaved and output (delayed symbol >= R+4)
12          kind: 0 data, 1 AC or TMCC
11:10       data: group segment of origin g_o
9           data: 0
8:0         data: index i before frequency interleaving
5:0         AC/TMCC: head index, group position order (0 to 12 G - 1 in mode 3)
==========  =====================================================================

6 Deinterleavers and output
===========================

Each ``time_deint`` (parameter SEGMENT) takes the ``eq_core`` outputs whose
kind is data, emit is 1 and origin equals SEGMENT. It requests the bank word of
plan 4.8 through ``di_arbiter``: a read, then a masked write of one quarter in
the next cycle. ``di_bank_port`` drives the macro's 64 data and mask pins from
one 16-bit bus and a quarter number, captures the read word at the pin edge
and selects the quarter. Carriers that bypass the banks are delayed to the
same latency, so the deinterleaved stream reaches ``out_formatter`` in order.

``out_formatter`` keeps the 36-entry AC/TMCC buffer and a 16-entry output
queue, and hands carriers to ``ddr_out``:

==================  =====  =====================================================
Signal              Width  Meaning
==================  =====  =====================================================
of_valid            1      a carrier is ready
of_data             16     plan 1.2 format
of_start            1      first carrier of an output symbol (first head carrier)
of_take             1      from ddr_out: the carrier is taken this cycle
==================  =====  =====================================================

``ddr_out`` takes a carrier only at a carrier boundary (every second core
cycle), launches the high byte and then the low byte on core rising edges,
and toggles ``dout_clk`` from a falling-edge register, so each ``dout_clk``
edge comes half a core period after the data change. ``ddr_out`` and the
divider are reset by ``rst_n`` alone.

7 Carrier budget check (DR-3)
=============================

``carrier_budget_check`` holds assertions only. Its inputs:

==================  ========  ===================================================
Signal              From      Meaning
==================  ========  ===================================================
dr3_read_first      front     the delayed read sampled at this edge (E0) holds, in
                              its first position, a data carrier with emit
dr3_read_second     front     the same for the second position
dr3_request         deint     a write request (or bank bypass) of an emitted data
                              carrier is registered at this edge
==================  ========  ===================================================

It checks that each read is followed by its request after 12 (first) or 14
(second) edges, both at most 16.
