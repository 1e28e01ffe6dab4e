// ============================================================================
// harstad_skd_xprop_tb.sv  --  unknown control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module harstad_skd_xprop_tb;

  localparam int PERIOD_PS     = 1176;
  localparam int CORE_RESET    = 4;
  localparam int AXIL_RESET    = 8;
  localparam int CHECK_FROM    = 6;
  localparam int MAX_BEATS     = 4096;
  localparam int STREAM_CYCLES = 1500;
  localparam int REPORT_LIMIT  = 12;

  // ---------------------------------------------------------------- ports
  logic [255:0] s_val_tdata,  s_lvl_tdata,  s_sel_tdata;
  logic         s_val_tvalid, s_lvl_tvalid, s_sel_tvalid;
  logic         s_val_tlast,  s_lvl_tlast,  s_sel_tlast;
  logic         s_val_tready, s_lvl_tready, s_sel_tready;

  logic [255:0] m_out_tdata;
  logic [7:0]   m_out_tuser;
  logic [31:0]  m_out_tkeep;
  logic         m_out_tvalid;
  logic         m_out_tready;
  logic         m_out_tlast;

  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         irq;
  logic         clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic         axil_phase;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  harstad_skd dut (.*);

  // ---------------------------------------------------------------- clock and phase
  int edge_count = 0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_PS / 2) clk = ~clk;
  end

  initial axil_phase = 1'b1;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    axil_phase <= ~axil_phase;
  end

  // ---------------------------------------------------------------- control outputs
  int checks   = 0;
  int failures = 0;

  task automatic judge(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    checks++;
    if ($isunknown(value & mask)) begin
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("XPROP FAIL  %-16s = %0b at edge %0d (%0t ps)", name, value & mask, edge_count, $time);
    end
  endtask

  function automatic int unknown_bits();
    logic [62:0] control;
    int count;
    count = 0;
    control = {s_val_tready, s_lvl_tready, s_sel_tready, m_out_tvalid, m_out_tlast, m_out_tkeep,
               m_out_tuser, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
               s_axil_rvalid, s_axil_bresp, s_axil_rresp, irq, scan_out};
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if ($isunknown(control[bit_index])) count++;
    return count;
  endfunction

  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM) begin
      judge("s_val_tready",   s_val_tready,   1);
      judge("s_lvl_tready",   s_lvl_tready,   1);
      judge("s_sel_tready",   s_sel_tready,   1);
      judge("m_out_tvalid",   m_out_tvalid,   1);
      judge("m_out_tlast",    m_out_tlast,    1);
      judge("m_out_tkeep",    m_out_tkeep,    32);
      judge("m_out_tuser",    m_out_tuser,    8);
      judge("s_axil_awready", s_axil_awready, 1);
      judge("s_axil_wready",  s_axil_wready,  1);
      judge("s_axil_bvalid",  s_axil_bvalid,  1);
      judge("s_axil_bresp",   s_axil_bresp,   2);
      judge("s_axil_arready", s_axil_arready, 1);
      judge("s_axil_rvalid",  s_axil_rvalid,  1);
      judge("s_axil_rresp",   s_axil_rresp,   2);
      judge("irq",            irq,            1);
      judge("scan_out",       scan_out,       8);
    end
  end

  // ---------------------------------------------------------------- AXI4-Lite master
  // The master moves only at phase edges, which end the cycles with
  // axil_phase at 1. Ready and valid are read before the edge updates them.
  task automatic phase_edge();
    do @(posedge clk); while (axil_phase !== 1'b1);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int wait_edges;
    wait_edges = 0;
    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    do begin
      phase_edge();
      wait_edges++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && wait_edges < 32);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    do begin
      phase_edge();
      wait_edges++;
    end while (s_axil_bvalid !== 1'b1 && wait_edges < 64);
    if (wait_edges >= 64) $display("XPROP FAIL  no write response to 0x%02h", address);
  endtask

  task automatic axil_read(input logic [7:0] address);
    int wait_edges;
    wait_edges = 0;
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      phase_edge();
      wait_edges++;
    end while (s_axil_arready !== 1'b1 && wait_edges < 32);
    s_axil_arvalid <= 1'b0;
    do begin
      phase_edge();
      wait_edges++;
    end while (s_axil_rvalid !== 1'b1 && wait_edges < 64);
    if (wait_edges >= 64) $display("XPROP FAIL  no read response from 0x%02h", address);
  endtask

  // ---------------------------------------------------------------- input streams
  logic [256:0] lvl_mem [0:MAX_BEATS-1];
  logic [256:0] val_mem [0:MAX_BEATS-1];
  logic [256:0] sel_mem [0:MAX_BEATS-1];
  logic [159:0] meta_mem [0:0];
  int           lvl_beats, val_beats, sel_beats;
  bit           streaming = 1'b0;

  int output_beats = 0;

  always @(posedge clk) begin
    if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1) output_beats <= output_beats + 1;
  end

  bit ready_free = 1'b0;

  always @(posedge clk) begin
    if (!ready_free)    m_out_tready <= 1'b0;
    else if (streaming) m_out_tready <= ($urandom % 4) != 0;
    else                m_out_tready <= 1'b1;
  end

  task automatic send_level();
    for (int index = 0; index < lvl_beats; index++) begin
      {s_lvl_tlast, s_lvl_tdata} <= lvl_mem[index];
      s_lvl_tvalid <= 1'b1;
      do @(posedge clk); while (s_lvl_tready !== 1'b1 && streaming);
      if (!streaming) break;
    end
    s_lvl_tvalid <= 1'b0;
  endtask

  task automatic send_value();
    for (int index = 0; index < val_beats; index++) begin
      {s_val_tlast, s_val_tdata} <= val_mem[index];
      s_val_tvalid <= 1'b1;
      do @(posedge clk); while (s_val_tready !== 1'b1 && streaming);
      if (!streaming) break;
    end
    s_val_tvalid <= 1'b0;
  endtask

  task automatic send_selection();
    for (int index = 0; index < sel_beats; index++) begin
      {s_sel_tlast, s_sel_tdata} <= sel_mem[index];
      s_sel_tvalid <= 1'b1;
      do @(posedge clk); while (s_sel_tready !== 1'b1 && streaming);
      if (!streaming) break;
    end
    s_sel_tvalid <= 1'b0;
  endtask

  task automatic pulse_resets();
    rst_n      <= 1'b0;
    axil_rst_n <= 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    rst_n <= 1'b1;
    repeat (AXIL_RESET - CORE_RESET) @(posedge clk);
    axil_rst_n <= 1'b1;
  endtask

  // ---------------------------------------------------------------- sequence
  string case_dir;
  int    unknown_at_start;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/smoke";
    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    lvl_beats = int'(meta_mem[0][63:32]);
    val_beats = int'(meta_mem[0][95:64]);
    sel_beats = int'(meta_mem[0][127:96]);
    if ($isunknown(meta_mem[0]) || lvl_beats > MAX_BEATS || val_beats > MAX_BEATS || sel_beats > MAX_BEATS) begin
      $display("XPROP FAIL  case folder %s unreadable", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/lvl.hex"}, lvl_mem, 0, lvl_beats - 1);
    $readmemh({case_dir, "/val.hex"}, val_mem, 0, val_beats - 1);
    $readmemh({case_dir, "/sel.hex"}, sel_mem, 0, sel_beats - 1);

    // both resets held for their minimum lengths from time 0
    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'd0;
    {s_lvl_tvalid, s_lvl_tlast, s_lvl_tdata} = '0;
    {s_val_tvalid, s_val_tlast, s_val_tdata} = '0;
    {s_sel_tvalid, s_sel_tlast, s_sel_tdata} = '0;
    {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid} = '0;
    {s_axil_araddr, s_axil_arvalid} = '0;

    // Every ready input stays low until both resets have ended, so no flop
    // that lacks its reset is cleared by a handshake at an early edge.
    m_out_tready   = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;

    #(PERIOD_PS / 4);
    unknown_at_start = unknown_bits();
    $display("control bits unknown before the first edge: %0d of 63", unknown_at_start);
    if (unknown_at_start == 0) begin
      $display("XPROP FAIL  no control output starts unknown, so the start is not four-state");
      failures++;
    end

    repeat (CORE_RESET) @(posedge clk);
    rst_n <= 1'b1;
    repeat (AXIL_RESET - CORE_RESET) @(posedge clk);
    axil_rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    ready_free    <= 1'b1;

    // register accesses, an unmapped one included
    axil_write(8'h1C, 32'hA5A5_5A5A);
    axil_write(8'h08, 32'h0000_007F);
    axil_read(8'h00);
    axil_read(8'h1C);
    axil_read(8'h40);

    // traffic, then both resets in flight, then traffic again
    streaming = 1'b1;
    fork
      send_level();
      send_value();
      send_selection();
      begin
        repeat (STREAM_CYCLES / 2) @(posedge clk);
        streaming = 1'b0;
      end
    join
    pulse_resets();
    repeat (8) @(posedge clk);
    streaming = 1'b1;
    fork
      send_level();
      send_value();
      send_selection();
      begin
        repeat (STREAM_CYCLES / 2) @(posedge clk);
        streaming = 1'b0;
      end
    join
    axil_read(8'h04);
    repeat (16) @(posedge clk);

    if (failures > REPORT_LIMIT) $display("XPROP FAIL  %0d more not listed", failures - REPORT_LIMIT);
    $display("%0d output checks from edge %0d to edge %0d, %0d output beats", checks, CHECK_FROM, edge_count,
             output_beats);
    if (output_beats == 0) begin
      $display("XPROP FAIL  no output beat, so the traffic part did not run");
      failures++;
    end
    if (failures == 0) $display("XPROP PASS");
    else               $display("XPROP FAIL  %0d unknown control values", failures);
    $finish;
  end

  initial begin
    #(PERIOD_PS * 20000);
    $display("XPROP FAIL  watchdog");
    $finish;
  end

endmodule
