// ==========================================================================
// eq_core.v : two-register partition for the flat timing cases
// ==========================================================================

module eq_core (clk, rst_n, carrier, result);
  input clk;
  input rst_n;
  input carrier;
  output result;

  wire carrier_q;
  wire carrier_buffered;

  sg13g2_dfrbpq_1 \carrier_q$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(carrier), .Q(carrier_q));
  sg13g2_buf_2 _001_ (.A(carrier_q), .X(carrier_buffered));
  sg13g2_dfrbpq_1 \result$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(carrier_buffered), .Q(result));
endmodule
