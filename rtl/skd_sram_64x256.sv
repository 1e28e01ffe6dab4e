// ============================================================================
// skd_sram_64x256.sv  --  64 x 256 single-port SRAM wrapper
// ============================================================================

module skd_sram_64x256 (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             ce,
  input  logic             we,
  input  logic [5:0]       addr,
  input  logic [255:0]     wd,
  output logic [255:0]     rd
);

  logic macro_clk;

  // ---------------------------------------------------------------- clock
  // The macro is clocked only in a cycle in which it is read or written.
  skd_clock_gate #(
    .DRIVE (5)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // ---------------------------------------------------------------- macro
  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
