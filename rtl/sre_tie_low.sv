// ============================================================================
// sre_tie_low.sv        Kept tie-low cell for metal-only changes
// ============================================================================

module sre_tie_low (
  output logic value
);

  // Revision B1 moves this net to a tie-high cell, so the cell must survive synthesis
  (* keep *)
  sg13g2_tielo u_cell (
    .L_LO (value)
  );

endmodule
