// ---------------------------------------------------------------------------
// tie_cell.sv : kit tie cell for a constant bit
// ---------------------------------------------------------------------------

module tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (q)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (q)
    );
  end

endmodule
