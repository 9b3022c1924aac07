// ==========================================================================
// jibe_dem.v : chip ports and pads, one path each way between clocks
// ==========================================================================

module jibe_dem (clk, rst_n, din_clk, din_data, din_valid, din_start, dout_clk, dout_data,
  dout_valid, dout_start, spi_sck, spi_csn, spi_mosi, spi_miso, lock, irq, scan_in, scan_out,
  scan_en, test_mode);
  input clk;
  input rst_n;
  input din_clk;
  input [1:0] din_data;
  input din_valid;
  input din_start;
  output dout_clk;
  output [1:0] dout_data;
  output dout_valid;
  output dout_start;
  input spi_sck;
  input spi_csn;
  input spi_mosi;
  output spi_miso;
  output lock;
  output irq;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input scan_en;
  input test_mode;

  wire clk_core, rst_n_core, din_clk_core, spi_sck_core, spi_csn_core, spi_mosi_core;
  wire din_valid_core, din_start_core, scan_in_core, tie_high;
  wire \din_data_core[0] , \din_data_core[1] , \din_word[0] , \din_word[1] ;
  wire din_valid_q, din_start_q, din_sync, din_sync_q;
  wire dout_clk_core, dout_clk_q, dout_clk_next, dout_clk_buffered, clk_inverted;
  wire \dout_data_core[0] , \dout_data_core[1] ;
  wire dout_valid_core, dout_start_core;
  wire carrier, result, lock_core, irq_core, scan_out_core;
  wire spi_step, din_step, spi_request, clk_request, din_read;
  wire spi_sck_inverted, spi_shift, miso_core, miso_enable, reset_sync, scan_in_delayed, rst_n_delayed;

  // Input pads
  sg13g2_IOPadIn \u_pad_clk/u_cell  (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn \u_pad_rst_n/u_cell  (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn \u_pad_din_clk/u_cell  (.pad(din_clk), .p2c(din_clk_core));
  sg13g2_IOPadIn \u_pad_din_data0/u_cell  (.pad(din_data[0]), .p2c(\din_data_core[0] ));
  sg13g2_IOPadIn \u_pad_din_data1/u_cell  (.pad(din_data[1]), .p2c(\din_data_core[1] ));
  sg13g2_IOPadIn \u_pad_din_valid/u_cell  (.pad(din_valid), .p2c(din_valid_core));
  sg13g2_IOPadIn \u_pad_din_start/u_cell  (.pad(din_start), .p2c(din_start_core));
  sg13g2_IOPadIn \u_pad_spi_sck/u_cell  (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn \u_pad_spi_csn/u_cell  (.pad(spi_csn), .p2c(spi_csn_core));
  sg13g2_IOPadIn \u_pad_spi_mosi/u_cell  (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn \u_pad_scan_in0/u_cell  (.pad(scan_in[0]), .p2c(scan_in_core));
  sg13g2_IOPadIn \u_pad_scan_en/u_cell  (.pad(scan_en), .p2c());
  sg13g2_IOPadIn \u_pad_test_mode/u_cell  (.pad(test_mode), .p2c());

  // Reset synchronizer
  sg13g2_tiehi \u_clock_reset/tie  (.L_HI(tie_high));
  sg13g2_dlygate4sd3_1 \u_clock_reset/hold_delay  (.A(rst_n_core), .X(rst_n_delayed));
  sg13g2_dfrbpq_1 \u_clock_reset/sync$_DFF_PN0_  (.CLK(clk_core), .RESET_B(rst_n_delayed), .D(tie_high), .Q(reset_sync));

  // Input bus capture and crossing
  sg13g2_dfrbpq_1 \u_din_capture/word0$_DFF_PN0_  (.CLK(din_clk_core), .RESET_B(tie_high), .D(\din_data_core[0] ), .Q(\din_word[0] ));
  sg13g2_dfrbpq_1 \u_din_capture/word1$_DFF_PN0_  (.CLK(din_clk_core), .RESET_B(tie_high), .D(\din_data_core[1] ), .Q(\din_word[1] ));
  sg13g2_dfrbpq_1 \u_din_capture/valid$_DFF_PN0_  (.CLK(din_clk_core), .RESET_B(tie_high), .D(din_valid_core), .Q(din_valid_q));
  sg13g2_dfrbpq_1 \u_din_capture/start$_DFF_PN0_  (.CLK(din_clk_core), .RESET_B(tie_high), .D(din_start_core), .Q(din_start_q));
  sg13g2_xor2_1 \u_din_capture/_001_  (.A(\din_word[0] ), .B(\din_word[1] ), .X(din_sync));
  sg13g2_dfrbpq_1 \u_bin_fifo/sync$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(din_sync), .Q(din_sync_q));
  sg13g2_and3_1 \u_bin_fifo/_001_  (.A(din_sync_q), .B(din_valid_q), .C(din_start_q), .X(carrier));

  // Crossings between din_clk and spi_sck, as the scan steps run
  sg13g2_dfrbpq_1 \u_spi_slave/step$_DFF_PN0_  (.CLK(spi_sck_core), .RESET_B(tie_high), .D(din_valid_q), .Q(spi_step));
  sg13g2_dfrbpq_1 \u_din_capture/step$_DFF_PN0_  (.CLK(din_clk_core), .RESET_B(tie_high), .D(spi_shift), .Q(din_step));
  sg13g2_and2_1 \u_regs/_001_  (.A(carrier), .B(spi_step), .X(result));
  sg13g2_dfrbpq_1 \u_spi_slave/request$_DFF_PN0_  (.CLK(spi_sck_core), .RESET_B(tie_high), .D(din_sync_q), .Q(spi_request));
  sg13g2_dfrbpq_1 \u_bin_fifo/request$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(spi_request), .Q(clk_request));
  sg13g2_dfrbpq_1 \u_bin_fifo/read$_DFF_PN0_  (.CLK(din_clk_core), .RESET_B(tie_high), .D(clk_request), .Q(din_read));

  // Output bus, data on rising edges of clk
  sg13g2_dfrbpq_1 \u_ddr_out/data0$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(result), .Q(\dout_data_core[0] ));
  sg13g2_dfrbpq_1 \u_ddr_out/data1$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(din_step), .Q(\dout_data_core[1] ));
  sg13g2_dfrbpq_1 \u_ddr_out/valid$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(carrier), .Q(dout_valid_core));
  sg13g2_dfrbpq_1 \u_ddr_out/start$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(result), .Q(dout_start_core));

  // Forwarded clock, toggled on falling edges of clk
  sg13g2_inv_1 \u_ddr_out/_001_  (.A(clk_core), .Y(clk_inverted));
  sg13g2_inv_1 \u_ddr_out/_002_  (.A(dout_clk_q), .Y(dout_clk_next));
  sg13g2_dfrbpq_1 \u_ddr_out/clock_reg$_DFF_NN0_  (.CLK(clk_inverted), .RESET_B(reset_sync), .D(dout_clk_next), .Q(dout_clk_q));
  sg13g2_buf_4 \u_ddr_out/u_clock_buffer  (.A(dout_clk_q), .X(dout_clk_buffered));

  // Status, SPI and scan registers
  sg13g2_dfrbpq_1 \u_regs/lock$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(result), .Q(lock_core));
  sg13g2_dfrbpq_1 \u_regs/irq$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(din_read), .Q(irq_core));
  sg13g2_dfrbpq_1 \u_spi_slave/shift$_DFF_PN0_  (.CLK(spi_sck_core), .RESET_B(tie_high), .D(spi_mosi_core), .Q(spi_shift));
  sg13g2_inv_1 \u_spi_slave/_001_  (.A(spi_sck_core), .Y(spi_sck_inverted));
  sg13g2_dfrbpq_1 \u_spi_slave/miso$_DFF_NN0_  (.CLK(spi_sck_inverted), .RESET_B(tie_high), .D(spi_shift), .Q(miso_core));
  sg13g2_inv_1 \u_spi_slave/_002_  (.A(spi_csn_core), .Y(miso_enable));
  sg13g2_dlygate4sd3_1 \u_scan/hold_delay  (.A(scan_in_core), .X(scan_in_delayed));
  sg13g2_dfrbpq_1 \u_scan/last$_DFF_PN0_  (.CLK(clk_core), .RESET_B(reset_sync), .D(scan_in_delayed), .Q(scan_out_core));

  // Output pads
  sg13g2_IOPadOut16mA \u_pad_dout_clk/u_cell  (.c2p(dout_clk_buffered), .pad(dout_clk));
  sg13g2_IOPadOut16mA \u_pad_dout_data0/u_cell  (.c2p(\dout_data_core[0] ), .pad(dout_data[0]));
  sg13g2_IOPadOut16mA \u_pad_dout_data1/u_cell  (.c2p(\dout_data_core[1] ), .pad(dout_data[1]));
  sg13g2_IOPadOut16mA \u_pad_dout_valid/u_cell  (.c2p(dout_valid_core), .pad(dout_valid));
  sg13g2_IOPadOut16mA \u_pad_dout_start/u_cell  (.c2p(dout_start_core), .pad(dout_start));
  sg13g2_IOPadOut16mA \u_pad_lock/u_cell  (.c2p(lock_core), .pad(lock));
  sg13g2_IOPadOut16mA \u_pad_irq/u_cell  (.c2p(irq_core), .pad(irq));
  sg13g2_IOPadOut16mA \u_pad_scan_out0/u_cell  (.c2p(scan_out_core), .pad(scan_out[0]));
  sg13g2_IOPadTriOut16mA \u_pad_spi_miso/u_cell  (.c2p(miso_core), .c2p_en(miso_enable), .pad(spi_miso));
endmodule
