// ==========================================================================
// cell_model.sv : clock-gate cell as a latch and an AND gate
// ==========================================================================

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
