// ============================================================================
// sre_pulse_toggle.sv        Event pulse to paced toggle for axil_clk
// ============================================================================

module sre_pulse_toggle (
  input  logic clk,
  input  logic clear,
  input  logic pulse,
  output logic toggle
);

  logic pending;
  logic recent;
  logic event_due;

  assign event_due = pulse | pending;

  // The toggle flips at most every other cycle so that axil_clk sees each
  // flip, and an event in the blocked cycle waits in pending
  always_ff @(posedge clk) begin
    if (clear) begin
      toggle  <= 1'b0;
      pending <= 1'b0;
      recent  <= 1'b0;
    end else begin
      toggle  <= toggle ^ (event_due & !recent);
      pending <= event_due & recent;
      recent  <= event_due & !recent;
    end
  end

endmodule
