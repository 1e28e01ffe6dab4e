// ============================================================================
// skd_sram_256x64.sv  --  256 x 64 single-port SRAM wrapper
// ============================================================================

module skd_sram_256x64 (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [63:0]     wd,
  output logic [63:0]     rd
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
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
