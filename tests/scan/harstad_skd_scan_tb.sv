// ============================================================================
// harstad_skd_scan_tb.sv  --  shift test of the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module harstad_skd_scan_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int FLUSH      = 64;
  localparam real PERIOD_NS = 10.0;

  // ---------------------------------------------------------------- ports
  logic         clk = 1'b0;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // Functional inputs are held at 0 and both resets are released. Every
  // clock gate is open through its test enable.
  harstad_skd dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .axil_phase     (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_val_tdata    (256'd0),
    .s_val_tvalid   (1'b0),
    .s_val_tlast    (1'b0),
    .s_lvl_tdata    (256'd0),
    .s_lvl_tvalid   (1'b0),
    .s_lvl_tlast    (1'b0),
    .s_sel_tdata    (256'd0),
    .s_sel_tvalid   (1'b0),
    .s_sel_tlast    (1'b0),
    .m_out_tready   (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_rready  (1'b0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ---------------------------------------------------------------- chain lengths
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1 || given > MAX_LENGTH) begin
        $display("SCAN FAIL  no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (given > longest) longest = given;
    end
  end

  // ---------------------------------------------------------------- shift
  // shifted[c][i] is the bit that enters chain c at edge i, and seen[c][k]
  // is scan_out[c] after edge k.
  logic        shifted [CHAINS][MAX_LENGTH+FLUSH+2];
  logic        seen    [CHAINS][MAX_LENGTH+FLUSH+2];
  logic [15:0] lfsr    [CHAINS];
  int          cycles;

  initial begin
    scan_en = 1'b1;
    scan_in = 8'd0;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    #1;
    cycles = longest + FLUSH;

    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      if (edge_index > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        shifted[chain][edge_index + 1] = lfsr[chain][0];
      end
    end
    judge();
    $finish;
  end

  // ---------------------------------------------------------------- verdict
  // A chain of L flops gives out after edge k the bit that entered at edge
  // k - L + 1. Each SDFH flop drives its successor from QN, so the bit comes
  // out inverted when L is odd.
  task automatic judge();
    int   failures;
    int   first_known;
    int   unknown;
    int   mismatches;
    int   first_bad;
    bit   inverted;
    logic bit_out;
    logic expected;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known = -1;
      unknown     = 0;
      mismatches  = 0;
      first_bad   = -1;
      inverted    = length[chain] % 2;
      for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
        bit_out = seen[chain][edge_index];
        if (first_known < 0 && (bit_out === 1'b0 || bit_out === 1'b1)) first_known = edge_index;
        if (edge_index >= length[chain]) begin
          expected = shifted[chain][edge_index - length[chain] + 1] ^ inverted;
          if (bit_out !== 1'b0 && bit_out !== 1'b1) unknown++;
          else if (bit_out !== expected) begin
            mismatches++;
            if (first_bad < 0) first_bad = edge_index;
          end
        end
      end
      if (first_known == length[chain] && unknown == 0 && mismatches == 0)
        $display("PASS  chain %0d  length %0d  %0d bits out, %0s", chain, length[chain],
                 cycles - length[chain] + 1, inverted ? "inverted" : "true");
      else begin
        failures++;
        $display("FAIL  chain %0d  length %0d  first known output after edge %0d, %0d unknown, %0d wrong (first after edge %0d)",
                 chain, length[chain], first_known, unknown, mismatches, first_bad);
      end
    end
    if (failures == 0) $display("SCAN PASS");
    else               $display("SCAN FAIL  %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
