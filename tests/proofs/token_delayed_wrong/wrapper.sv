// ==========================================================================
// wrapper.sv : freq_interp with its held-product invariant
// ==========================================================================

module wrapper (
  input logic clk, rst_n,
  input logic [1:0] fir_set, input logic [8:0] last_pilot,
  input logic est_valid, est_first, input logic [11:0] est_i, est_q,
  input logic pos_valid, pos_first, pos_last,
  output logic signed [11:0] h
);
  logic scan_en;
  assign scan_en = 1'b0;
  freq_interp #(.TAPS(8)) a (.*);
endmodule
