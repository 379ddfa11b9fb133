// ============================================================================
// kit_cells.sv        Behavioral kit cells for own bench builds
// ============================================================================

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule

module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule
