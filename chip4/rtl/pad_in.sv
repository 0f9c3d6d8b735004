// ---------------------------------------------------------------------------
// pad_in.sv : input pad cell
// ---------------------------------------------------------------------------

module pad_in (
  input  wire  pad,     // bond pad
  output logic core     // to the core
);

  // The cell's pad pin is an inout, which the simulator refuses on an input
  // port, so the port reaches it through a plain wire.
  wire pad_net;

  assign pad_net = pad;

  // Supply pins are joined by the pad ring's global connections
  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
