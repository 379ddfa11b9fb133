// ============================================================================
// sre_pulse_toggle.sv        Event pulse to paced toggle for axil_clk
// ============================================================================

module sre_pulse_toggle (
  input  logic clk,
  input  logic port_rst_n,
  input  logic clear,
  input  logic pulse,
  output logic toggle
);

  logic taken;
  logic pending;
  logic recent;
  logic event_due;

  assign event_due = taken | pending;

  // The pulse is taken into a flop first, and the toggle flips only while
  // the reset port is high, since rst_n clears the pulse's sources between
  // edges. The toggle flips at most every other cycle so that axil_clk sees
  // each flip, and an event in the blocked cycle waits in pending.
  always_ff @(posedge clk) begin
    if (clear) begin
      taken   <= 1'b0;
      toggle  <= 1'b0;
      pending <= 1'b0;
      recent  <= 1'b0;
    end else begin
      taken   <= pulse;
      toggle  <= toggle ^ (event_due & !recent & port_rst_n);
      pending <= event_due & recent;
      recent  <= event_due & !recent;
    end
  end

endmodule
