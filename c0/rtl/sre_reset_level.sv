// ============================================================================
// sre_reset_level.sv        Reset level synchronizer, clocked both ways
// ============================================================================

module sre_reset_level (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic level_rst_n
);

  logic stage1;
  logic stage2;

  // No clear pin, so the level asserts and releases only at clock edges
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Test mode hands the reset port straight to the flops
  assign level_rst_n = test_mode ? async_rst_n : stage2;

endmodule
