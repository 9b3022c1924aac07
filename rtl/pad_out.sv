// ==========================================================================
// pad_out.sv : 16 mA output pad wrapper
// ==========================================================================

module pad_out (
  input  logic from_core,
  output wire  pad
);

  // Supply pins are left to the flow's global connect
  (* keep *) sg13g2_IOPadOut16mA u_cell (
    .c2p    (from_core),
    .pad    (pad)
  );

endmodule
