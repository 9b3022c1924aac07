// ==========================================================================
// pad_tristate.sv : 16 mA tri-state output pad wrapper
// ==========================================================================

module pad_tristate (
  input  logic from_core,
  input  logic enable,
  output wire  pad
);

  // Supply pins are left to the flow's global connect
  (* keep *) sg13g2_IOPadTriOut16mA u_cell (
    .c2p    (from_core),
    .c2p_en (enable),
    .pad    (pad)
  );

endmodule
