// ============================================================================
// skd_clock_divider.sv  --  AXI4-Lite clock from the core clock
// ============================================================================

module skd_clock_divider (
  input  logic clk,
  input  logic axil_phase,
  input  logic axil_reset_active,
  input  logic scan_en,
  output logic axil_clk,
  output logic axil_edge
);

  logic toggle_reg;
  logic gate_enable;

  // The toggle flop is loaded from the tile's phase every cycle, so it needs
  // no reset and keeps the phase through every reset and scan shift.
  always_ff @(posedge clk) begin
    toggle_reg <= ~axil_phase;
  end

  // ---------------------------------------------------------------- gate
  // Every core edge is passed while the AXI4-Lite reset is active, so that
  // the synchronous resets behind the gate take effect.
  assign gate_enable = toggle_reg | axil_reset_active;

  skd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

  assign axil_edge = toggle_reg;

endmodule
