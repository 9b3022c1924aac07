// ==========================================================================
// reset_mux.sv : reset multiplexer on a kit mux cell
// ==========================================================================

module reset_mux (
  input  logic reset0_n,
  input  logic reset1_n,
  input  logic select,
  output logic reset_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (reset0_n),
    .A1 (reset1_n),
    .S  (select),
    .X  (reset_n)
  );

endmodule
