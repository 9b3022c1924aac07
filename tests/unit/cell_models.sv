// ==========================================================================
// cell_models.sv : zero-delay models of the kit cells that the RTL names
// ==========================================================================

module sg13g2_buf_4 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule

module sg13g2_dlygate4sd1_1 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule

module sg13g2_dlygate4sd3_1 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

// Latch open while CLK is low, as the kit's model
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

// Pads without supply pins, which the RTL leaves to the flow
module sg13g2_IOPadIn (
  output wire p2c,
  input  wire pad
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
