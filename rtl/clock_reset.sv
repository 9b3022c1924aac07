// ==========================================================================
// clock_reset.sv : test clock muxes and reset synchronizers
// ==========================================================================

module clock_reset (
  input  logic clk,
  input  logic din_clk_pad,
  input  logic spi_sck_pad,
  input  logic rst_n,
  input  logic soft_reset,
  input  logic test_mode,
  output logic din_clk,
  output logic spi_sck,
  output logic clk_rst_n,
  output logic datapath_rst_n,
  output logic din_rst_n,
  output logic spi_rst_n
);

  logic soft_reset_n;
  logic soft_reset_muxed_n;
  logic datapath_async_n;
  logic clk_sync_n;
  logic datapath_sync_n;
  logic din_sync_n;

  // Test clock muxes
  clock_mux u_din_clk_mux (
    .clk0    (din_clk_pad),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (din_clk)
  );

  clock_mux u_spi_sck_mux (
    .clk0    (spi_sck_pad),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_sck)
  );

  // Soft reset joins rst_n
  // The soft reset is taken from rst_n in test mode, so that a 1 shifted
  // through its register never clears the synchronizers in a chain.
  assign soft_reset_n = ~soft_reset;

  reset_mux u_soft_reset_mux (
    .reset0_n (soft_reset_n),
    .reset1_n (rst_n),
    .select   (test_mode),
    .reset_n  (soft_reset_muxed_n)
  );

  assign datapath_async_n = rst_n & soft_reset_muxed_n;

  // Core clock domain, rst_n only
  sync_cell u_clk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_sync_n)
  );

  reset_mux u_clk_reset_mux (
    .reset0_n (clk_sync_n),
    .reset1_n (rst_n),
    .select   (test_mode),
    .reset_n  (clk_rst_n)
  );

  // Core clock datapath, rst_n or soft reset
  sync_cell u_datapath_sync (
    .clk   (clk),
    .rst_n (datapath_async_n),
    .d     (1'b1),
    .q     (datapath_sync_n)
  );

  reset_mux u_datapath_reset_mux (
    .reset0_n (datapath_sync_n),
    .reset1_n (rst_n),
    .select   (test_mode),
    .reset_n  (datapath_rst_n)
  );

  // Input clock domain, rst_n only
  sync_cell u_din_sync (
    .clk   (din_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (din_sync_n)
  );

  reset_mux u_din_reset_mux (
    .reset0_n (din_sync_n),
    .reset1_n (rst_n),
    .select   (test_mode),
    .reset_n  (din_rst_n)
  );

  // SPI, asynchronous assertion and release
  // The SPI side takes rst_n without a synchronizer. Through the release its
  // ignore flag keeps its reset value and blocks every request, so the other
  // registers on rst_n see inputs equal to their reset values, and the flag
  // is read several spi_sck edges after the one that can clear it. The frame
  // logic has its own reset from spi_csn.
  assign spi_rst_n = rst_n;

endmodule
