// ==========================================================================
// pad_in.sv : input pad wrapper
// ==========================================================================

module pad_in (
  output logic to_core,
  input  wire  pad
);

  // Kept when unread (scan_in). Supply pins are left to the flow's global connect.
  (* keep *) sg13g2_IOPadIn u_cell (
    .pad    (pad),
    .p2c    (to_core)
  );

endmodule
