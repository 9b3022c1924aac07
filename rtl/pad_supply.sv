// ==========================================================================
// pad_supply.sv : core or I/O supply pad wrapper
// ==========================================================================

module pad_supply #(
  parameter string KIND = "VDD"
);

  // Supply pins are left to the flow's global connect
  if (KIND == "VDD") begin : g_cell
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : g_cell
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_cell
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_cell
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
