// ---------------------------------------------------------------------------
// pad_out.sv : output pad cell, 16 mA
// ---------------------------------------------------------------------------

module pad_out (
  input  logic core,    // from the core
  output wire  pad      // bond pad
);

  // Supply pins are joined by the pad ring's global connections
  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
