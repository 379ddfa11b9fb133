// ============================================================================
// sre_reset_level.sv        Reset level synchronizer, held on axil_clk edges
// ============================================================================

module sre_reset_level (
  input  logic clk,
  input  logic axil_clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic level_rst_n
);

  logic stage1;
  logic stage2;
  logic level;

  // No clear pin, so the level asserts and releases only at clock edges
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Both domains read the level, so it changes only at the clk edges that
  // axil_clk shares, and the register file's paths from it keep a whole
  // axil_clk cycle
  always_ff @(posedge axil_clk) begin
    level <= stage2;
  end

  // Test mode hands the reset port straight to the flops
  assign level_rst_n = test_mode ? async_rst_n : level;

endmodule
