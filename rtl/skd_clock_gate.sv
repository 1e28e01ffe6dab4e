// ============================================================================
// skd_clock_gate.sv  --  integrated clock gate wrapper
// ============================================================================

module skd_clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // DRIVE 5 is for a gate that drives an SRAM clock pin on its own, because
  // the x2 cell gives that pin about 117 ps of slew at TT.
  if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end
  else begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
