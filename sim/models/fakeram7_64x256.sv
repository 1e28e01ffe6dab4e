// ============================================================================
// fakeram7_64x256.sv  --  overwriting simulation model of the SRAM macro
// ============================================================================

module fakeram7_64x256 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [5:0]       addr_in,
  input  logic [255:0]     wd_in,
  output logic [255:0]     rd_out
);

  logic [255:0] memory [0:63];

  // ---------------------------------------------------------------- access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // ---------------------------------------------------------------- checks
  // An unknown write enable or address with the macro selected fails the
  // run here instead of corrupting words that a later read would return.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert ((^{we_in, addr_in}) !== 1'bx)
        else $error("fakeram7_64x256: unknown we_in or addr_in with ce_in high");
    end
  end

endmodule
