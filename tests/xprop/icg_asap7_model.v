// ============================================================================
// icg_asap7_model.v  --  behavioral ASAP7 integrated clock gate
// ============================================================================

// The latch is transparent while CLK is low, as in the library cell.
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx5_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
