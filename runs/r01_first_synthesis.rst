.. ==========================================================================
.. r01_first_synthesis.rst : first full-size synthesis and the tap count
.. ==========================================================================

==========================================
R01 First synthesis and choice of TAPS
==========================================

Both levels were synthesized at full size with ORFS on the ihp-sg13g2
platform (slow-corner Liberty, ``ABC_AREA``, ``REMOVE_ABC_BUFFERS``), with
``eq_core`` at the planned TAPS = 12 and as a black box at the top. The cell
counts below leave out the buffers that ABC inserts.

============================  ===========  ===========  ===============
Level                         Logic cells  With ABC     Area (um2)
                                           buffers
============================  ===========  ===========  ===============
eq_core, TAPS = 12            22,141       27,766       330,137
jibe_dem without eq_core      24,931       27,680       454,391
============================  ===========  ===========  ===============

The top's units, with hierarchy kept, were counted as follows.

====================  =========  ======  ==========  =====
Unit                  Instances  Cells   Area (um2)  Flops
====================  =========  ======  ==========  =====
time_deint            3          7,514   149,040     1,898
bin_capture           1          6,120   80,931      719
out_formatter         1          2,513   60,082      893
pilot_path            1          2,623   35,703      307
di_bank_port          7          1,708   39,154      595
di_arbiter            1          1,028   27,930      452
symbol_bank           3          1,478   26,112      330
bin_fifo              1          1,089   20,274      259
the rest              9          888     15,165      194
====================  =========  ======  ==========  =====

Placed, the two levels held 23,657 and 29,966 standard cells (R02, R03),
53,623 in all, against the plan's estimate of about 32,000. The equalizer
alone is about 9,700 cells, because its three 12 x 12 multipliers, the
Newton-Raphson products and the two 25-bit scale products are needed at one
carrier every two cycles. Each step of two taps changes ``eq_core`` by about
980 cells (8, 12 and 16 taps: 17,832, 19,884 and 21,797 cells in a plain
Yosys mapping).

Decision. TAPS is set to 8, the accepted value nearest 32,000. The design
stays above the plan's estimate with the sizing parameter at its floor: no
function is cut and nothing is added. The estimate of the plan is not met
and is listed as such in the README.
