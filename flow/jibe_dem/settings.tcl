# ==========================================================================
# settings.tcl : chip floorplan, pad ring and placement settings
# ==========================================================================

# --------------------------------------------------------------------------
# Die and core (um)
# --------------------------------------------------------------------------

# Bus edge: 32 pads at 85 um between 180 um corners, 140 um of bond pad and
# seal ring outside the pad ring, core 35 um inside it.
set pad_pitch      85.0
set pad_width      80.0
set pad_depth      180.0
set corner_size    180.0
set bond_offset    140.0
set bond_size      70.0
set core_margin    35.0
set die_width      3360.0

# Logic band under the macro columns, from the utilization target
set band_depth     425.0
set column_height  2200.1
# Whole rows, and one more for each of a side column's three macros, since
# each sits on the nearest row up
set row_height     3.78
set core_height    [expr {(ceil(($band_depth + $column_height) / $row_height) + 3) * $row_height}]
set ring_depth     [expr {$bond_offset + $pad_depth + $core_margin}]
set die_height     [expr {$core_height + 2 * $ring_depth}]

# Utilization is held to its band as projected to the routed design: each
# plain flop grows by this much as a scan flop (um2), and the tree and
# repair add this share of the area.
set target_utilization 0.52
set utilization_band   {0.47 0.57}
set scan_flop_growth   15.0
set tree_repair_growth 0.175

# --------------------------------------------------------------------------
# Pad ring, in the plan's order
# --------------------------------------------------------------------------

# South, west to east. Supply pads are named by their kind.
set pads_south {
  IOVDD IOVSS
  din_data[0] din_data[1] din_data[2] din_data[3] din_data[4] din_data[5]
  din_data[6] din_clk din_data[7] din_data[8] din_data[9] din_data[10]
  din_data[11] din_valid din_start
  IOVDD IOVSS
  dout_data[0] dout_data[1] dout_data[2] dout_data[3] dout_data[4] dout_clk
  dout_data[5] dout_data[6] dout_data[7] dout_valid dout_start
  IOVDD IOVSS
}

# West and east, south to north; north, west to east. A slot of "-" is
# left to I/O filler.
set pads_west {
  VDD VSS spi_sck spi_csn spi_mosi spi_miso VDD VSS clk rst_n lock irq
  - - - - - - - - VDD VSS
}
set pads_east {
  VDD VSS scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] VDD VSS
  - - - - - - VDD VSS
}
set pads_north {
  - - - - - - - VDD VSS - - - - - - IOVDD IOVSS - - - - - - VDD VSS
}

set pad_masters {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set corner_master sg13g2_Corner
set bond_master   bondpad_70x70
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# --------------------------------------------------------------------------
# Macros: columns west to east, each listed from the band northwards
# --------------------------------------------------------------------------

set macro_halo      40.0
set macro_stack_gap 120.0
set macro_orient    R0
set columns {
  west   {u_dibank0 u_dibank1 u_dibank2}
  centre {u_sbank0 u_sbank1 u_sbank2 u_dibank3}
  east   {u_dibank4 u_dibank5 u_dibank6}
}

# Bank ports and the macro each one serves
set bank_ports {
  u_di_bank_port0 u_dibank0
  u_di_bank_port1 u_dibank1
  u_di_bank_port2 u_dibank2
  u_di_bank_port3 u_dibank3
  u_di_bank_port4 u_dibank4
  u_di_bank_port5 u_dibank5
  u_di_bank_port6 u_dibank6
  u_symbol_bank0  u_sbank0
  u_symbol_bank1  u_sbank1
  u_symbol_bank2  u_sbank2
}
set port_rows_depth 40.0

# eq_core, in the band under the centre column, its south edge this far
# above the core's
set eq_core_instance u_eq_core
set eq_core_margin   10.0
set eq_core_halo     10.0

# --------------------------------------------------------------------------
# Routing and placement
# --------------------------------------------------------------------------

set signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set place_density  0.60
