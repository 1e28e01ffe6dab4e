// ============================================================================
// skd_reset_sync.sv  --  reset pin synchronizer with port and logic levels
// ============================================================================

module skd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic port_reset,
  output logic logic_reset
);

  logic sync_stage1_reg;
  logic sync_stage2_reg;
  logic logic_reset_reg;

  // The pin is sampled as data, so assertion and release both follow clk
  // and no flop here has an asynchronous reset. The two stages are kept out
  // of the scan chains.
  always_ff @(posedge clk) begin
    sync_stage1_reg <= reset_n;
    sync_stage2_reg <= sync_stage1_reg;
  end

  // ---------------------------------------------------------------- logic stage
  always_ff @(posedge clk) begin
    logic_reset_reg <= ~sync_stage2_reg;
  end

  assign port_reset  = ~sync_stage2_reg;
  assign logic_reset = logic_reset_reg;

endmodule
