// ============================================================================
// harstad_skd.sv  --  selective skip decoder, block top
// ============================================================================

module harstad_skd
  import skd_pkg::*;
(
  input  logic [255:0] s_val_tdata,
  input  logic         s_val_tvalid,
  output logic         s_val_tready,
  input  logic         s_val_tlast,

  input  logic [255:0] s_lvl_tdata,
  input  logic         s_lvl_tvalid,
  output logic         s_lvl_tready,
  input  logic         s_lvl_tlast,

  input  logic [255:0] s_sel_tdata,
  input  logic         s_sel_tvalid,
  output logic         s_sel_tready,
  input  logic         s_sel_tlast,

  output logic [255:0] m_out_tdata,
  output logic [7:0]   m_out_tuser,
  output logic [31:0]  m_out_tkeep,
  output logic         m_out_tvalid,
  input  logic         m_out_tready,
  output logic         m_out_tlast,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic         axil_phase,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_port_reset;
  logic core_logic_reset;
  logic axil_port_reset;
  logic axil_logic_reset;
  logic axil_clk;
  logic axil_edge;

  skd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .port_reset  (core_port_reset),
    .logic_reset (core_logic_reset)
  );

  skd_reset_sync u_axil_reset_sync (
    .clk         (clk),
    .reset_n     (axil_rst_n),
    .port_reset  (axil_port_reset),
    .logic_reset (axil_logic_reset)
  );

  skd_clock_divider u_divider (
    .clk               (clk),
    .axil_phase        (axil_phase),
    .axil_reset_active (axil_port_reset | axil_logic_reset),
    .scan_en           (scan_en),
    .axil_clk          (axil_clk),
    .axil_edge         (axil_edge)
  );

  // ---------------------------------------------------------------- unit clock gates
  // The core logic reset is ORed into every enable, so that the synchronous
  // resets behind a closed gate still take effect.
  logic level_clk;
  logic mapper_clk;
  logic skip_clk;
  logic unpack_clk;
  logic packer_clk;
  logic level_clock_enable;
  logic level_data_enable;
  logic segment_clock_enable;
  logic segment_summary_enable;
  logic mapper_clock_enable;
  logic skip_clock_enable;
  logic skip_queue_enable;
  logic funnel_clock_enable;
  logic unpack_clock_enable;
  logic funnel_held_enable;
  logic packer_clock_enable;
  logic level_port_open;
  logic select_port_open;
  logic packer_gate_open;
  logic packer_slot_valid;

  skd_clock_gate u_cg_level (
    .clk         (clk),
    .enable      (level_clock_enable | level_port_open | core_logic_reset),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  skd_clock_gate u_cg_mapper (
    .clk         (clk),
    .enable      (segment_clock_enable | mapper_clock_enable | select_port_open | core_logic_reset),
    .test_enable (scan_en),
    .gated_clk   (mapper_clk)
  );

  skd_clock_gate u_cg_skip (
    .clk         (clk),
    .enable      (skip_clock_enable | core_logic_reset),
    .test_enable (scan_en),
    .gated_clk   (skip_clk)
  );

  skd_clock_gate u_cg_unpack (
    .clk         (clk),
    .enable      (funnel_clock_enable | unpack_clock_enable | core_logic_reset),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  skd_clock_gate u_cg_packer (
    .clk         (clk),
    .enable      (packer_gate_open | packer_slot_valid | core_logic_reset),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Each wrapper gates its macro's clock with ce from the free-running
  // clock, so that a read or write issued in a unit's last enabled cycle
  // still completes.
  logic                     val_buf0_ce;
  logic                     val_buf0_we;
  logic [7:0]               val_buf0_addr;
  logic [127:0]             val_buf0_wd;
  logic [127:0]             val_buf0_rd;
  logic                     val_buf1_ce;
  logic                     val_buf1_we;
  logic [7:0]               val_buf1_addr;
  logic [127:0]             val_buf1_wd;
  logic [127:0]             val_buf1_rd;
  logic                     val_buf2_ce;
  logic                     val_buf2_we;
  logic [7:0]               val_buf2_addr;
  logic [127:0]             val_buf2_wd;
  logic [127:0]             val_buf2_rd;
  logic                     val_buf3_ce;
  logic                     val_buf3_we;
  logic [7:0]               val_buf3_addr;
  logic [127:0]             val_buf3_wd;
  logic [127:0]             val_buf3_rd;
  logic                     lvl_buf0_ce;
  logic                     lvl_buf0_we;
  logic [7:0]               lvl_buf0_addr;
  logic [127:0]             lvl_buf0_wd;
  logic [127:0]             lvl_buf0_rd;
  logic                     lvl_buf1_ce;
  logic                     lvl_buf1_we;
  logic [7:0]               lvl_buf1_addr;
  logic [127:0]             lvl_buf1_wd;
  logic [127:0]             lvl_buf1_rd;
  logic                     sel_buf0_ce;
  logic                     sel_buf0_we;
  logic [5:0]               sel_buf0_addr;
  logic [255:0]             sel_buf0_wd;
  logic [255:0]             sel_buf0_rd;
  logic                     sel_buf1_ce;
  logic                     sel_buf1_we;
  logic [5:0]               sel_buf1_addr;
  logic [255:0]             sel_buf1_wd;
  logic [255:0]             sel_buf1_rd;
  logic                     val_runs0_ce;
  logic                     val_runs0_we;
  logic [7:0]               val_runs0_addr;
  logic [RUN_WORD_BITS-1:0] val_runs0_wd;
  logic [RUN_WORD_BITS-1:0] val_runs0_rd;
  logic                     val_runs1_ce;
  logic                     val_runs1_we;
  logic [7:0]               val_runs1_addr;
  logic [RUN_WORD_BITS-1:0] val_runs1_wd;
  logic [RUN_WORD_BITS-1:0] val_runs1_rd;

  skd_sram_256x128 u_value_buf0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (val_buf0_ce),
    .we          (val_buf0_we),
    .addr        (val_buf0_addr),
    .wd          (val_buf0_wd),
    .rd          (val_buf0_rd)
  );

  skd_sram_256x128 u_value_buf1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (val_buf1_ce),
    .we          (val_buf1_we),
    .addr        (val_buf1_addr),
    .wd          (val_buf1_wd),
    .rd          (val_buf1_rd)
  );

  skd_sram_256x128 u_value_buf2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (val_buf2_ce),
    .we          (val_buf2_we),
    .addr        (val_buf2_addr),
    .wd          (val_buf2_wd),
    .rd          (val_buf2_rd)
  );

  skd_sram_256x128 u_value_buf3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (val_buf3_ce),
    .we          (val_buf3_we),
    .addr        (val_buf3_addr),
    .wd          (val_buf3_wd),
    .rd          (val_buf3_rd)
  );

  skd_sram_256x128 u_level_buf0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (lvl_buf0_ce),
    .we          (lvl_buf0_we),
    .addr        (lvl_buf0_addr),
    .wd          (lvl_buf0_wd),
    .rd          (lvl_buf0_rd)
  );

  skd_sram_256x128 u_level_buf1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (lvl_buf1_ce),
    .we          (lvl_buf1_we),
    .addr        (lvl_buf1_addr),
    .wd          (lvl_buf1_wd),
    .rd          (lvl_buf1_rd)
  );

  skd_sram_64x256 u_select_buf0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sel_buf0_ce),
    .we          (sel_buf0_we),
    .addr        (sel_buf0_addr),
    .wd          (sel_buf0_wd),
    .rd          (sel_buf0_rd)
  );

  skd_sram_64x256 u_select_buf1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sel_buf1_ce),
    .we          (sel_buf1_we),
    .addr        (sel_buf1_addr),
    .wd          (sel_buf1_wd),
    .rd          (sel_buf1_rd)
  );

  skd_sram_256x64 u_value_runs0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (val_runs0_ce),
    .we          (val_runs0_we),
    .addr        (val_runs0_addr),
    .wd          (val_runs0_wd),
    .rd          (val_runs0_rd)
  );

  skd_sram_256x64 u_value_runs1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (val_runs1_ce),
    .we          (val_runs1_we),
    .addr        (val_runs1_addr),
    .wd          (val_runs1_wd),
    .rd          (val_runs1_rd)
  );

  // ==========================================================================
  // Value side
  // ==========================================================================

  logic [ERROR_BITS-1:0]      value_error_event;
  logic                       value_busy;
  logic                       dec_ready;
  logic                       dec_done;
  logic                       dec_error;
  logic [5:0]                 dec_width;
  logic [12:0]                dec_committed;
  logic                       page_free;
  logic                       desc_rd_req;
  logic [7:0]                 desc_rd_addr;
  logic [RUN_WORD_BITS-1:0]   desc_rd_data;
  logic                       line_rd_req;
  logic [7:0]                 line_rd_addr;
  logic [VALUE_LINE_BITS-1:0] line_rd_data;

  skd_value_indexer u_value_indexer (
    .clk            (clk),
    .port_reset     (core_port_reset),
    .logic_reset    (core_logic_reset),
    .test_enable    (scan_en),
    .s_val_tdata    (s_val_tdata),
    .s_val_tvalid   (s_val_tvalid),
    .s_val_tready   (s_val_tready),
    .s_val_tlast    (s_val_tlast),
    .val_buf0_ce    (val_buf0_ce),
    .val_buf0_we    (val_buf0_we),
    .val_buf0_addr  (val_buf0_addr),
    .val_buf0_wd    (val_buf0_wd),
    .val_buf0_rd    (val_buf0_rd),
    .val_buf1_ce    (val_buf1_ce),
    .val_buf1_we    (val_buf1_we),
    .val_buf1_addr  (val_buf1_addr),
    .val_buf1_wd    (val_buf1_wd),
    .val_buf1_rd    (val_buf1_rd),
    .val_buf2_ce    (val_buf2_ce),
    .val_buf2_we    (val_buf2_we),
    .val_buf2_addr  (val_buf2_addr),
    .val_buf2_wd    (val_buf2_wd),
    .val_buf2_rd    (val_buf2_rd),
    .val_buf3_ce    (val_buf3_ce),
    .val_buf3_we    (val_buf3_we),
    .val_buf3_addr  (val_buf3_addr),
    .val_buf3_wd    (val_buf3_wd),
    .val_buf3_rd    (val_buf3_rd),
    .val_runs0_ce   (val_runs0_ce),
    .val_runs0_we   (val_runs0_we),
    .val_runs0_addr (val_runs0_addr),
    .val_runs0_wd   (val_runs0_wd),
    .val_runs0_rd   (val_runs0_rd),
    .val_runs1_ce   (val_runs1_ce),
    .val_runs1_we   (val_runs1_we),
    .val_runs1_addr (val_runs1_addr),
    .val_runs1_wd   (val_runs1_wd),
    .val_runs1_rd   (val_runs1_rd),
    .dec_ready      (dec_ready),
    .dec_done       (dec_done),
    .dec_error      (dec_error),
    .dec_width      (dec_width),
    .dec_committed  (dec_committed),
    .page_free      (page_free),
    .desc_rd_req    (desc_rd_req),
    .desc_rd_addr   (desc_rd_addr),
    .desc_rd_data   (desc_rd_data),
    .line_rd_req    (line_rd_req),
    .line_rd_addr   (line_rd_addr),
    .line_rd_data   (line_rd_data),
    .error_event    (value_error_event),
    .busy           (value_busy)
  );

  // ==========================================================================
  // Level and selection side
  // ==========================================================================

  logic                  chunk_valid;
  logic                  chunk_ready;
  logic                  chunk_uniform;
  logic [15:0]           chunk_count;
  logic [7:0]            chunk_row_start;
  logic [7:0]            chunk_defined;
  logic [14:0]           chunk_row_base;
  logic [15:0]           chunk_def_base;
  logic                  chunk_last;
  logic                  chunk_error;
  logic                  seg_valid;
  logic                  seg_ready;
  logic                  seg_selected;
  logic [15:0]           seg_count;
  logic                  seg_uniform;
  logic [7:0]            seg_defined;
  logic [15:0]           seg_def_count;
  logic                  seg_last;
  logic                  seg_error;
  logic                  seg_first;
  logic                  first_issued;
  logic [ERROR_BITS-1:0] level_error_event;
  logic                  level_busy;
  logic [ERROR_BITS-1:0] segment_error_event;
  logic                  segment_busy;
  logic                  level_tvalid;
  logic                  level_tready;
  logic                  select_tvalid;
  logic                  select_tready;

  // A stream port is open while its flop is set, and only then is a beat
  // offered to the unit and its ready shown at the pin. The gate behind it
  // is then already open, without a path from the valid pin to its enable.
  assign level_tvalid  = s_lvl_tvalid & level_port_open;
  assign s_lvl_tready  = level_tready & level_port_open;
  assign select_tvalid = s_sel_tvalid & select_port_open;
  assign s_sel_tready  = select_tready & select_port_open;

  skd_level_decoder u_level_decoder (
    .clk             (level_clk),
    .port_reset      (core_port_reset),
    .logic_reset     (core_logic_reset),
    .test_enable     (scan_en),
    .s_lvl_tdata     (s_lvl_tdata),
    .s_lvl_tvalid    (level_tvalid),
    .s_lvl_tready    (level_tready),
    .s_lvl_tlast     (s_lvl_tlast),
    .lvl_buf0_ce     (lvl_buf0_ce),
    .lvl_buf0_we     (lvl_buf0_we),
    .lvl_buf0_addr   (lvl_buf0_addr),
    .lvl_buf0_wd     (lvl_buf0_wd),
    .lvl_buf0_rd     (lvl_buf0_rd),
    .lvl_buf1_ce     (lvl_buf1_ce),
    .lvl_buf1_we     (lvl_buf1_we),
    .lvl_buf1_addr   (lvl_buf1_addr),
    .lvl_buf1_wd     (lvl_buf1_wd),
    .lvl_buf1_rd     (lvl_buf1_rd),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_uniform   (chunk_uniform),
    .chunk_count     (chunk_count),
    .chunk_row_start (chunk_row_start),
    .chunk_defined   (chunk_defined),
    .chunk_row_base  (chunk_row_base),
    .chunk_def_base  (chunk_def_base),
    .chunk_last      (chunk_last),
    .chunk_error     (chunk_error),
    .error_event     (level_error_event),
    .busy            (level_busy),
    .idle            (),
    .data_enable     (level_data_enable),
    .clock_enable    (level_clock_enable)
  );

  skd_segment_finder u_segment_finder (
    .clk             (mapper_clk),
    .port_reset      (core_port_reset),
    .logic_reset     (core_logic_reset),
    .test_enable     (scan_en),
    .s_sel_tdata     (s_sel_tdata),
    .s_sel_tvalid    (select_tvalid),
    .s_sel_tready    (select_tready),
    .s_sel_tlast     (s_sel_tlast),
    .sel_buf0_ce     (sel_buf0_ce),
    .sel_buf0_we     (sel_buf0_we),
    .sel_buf0_addr   (sel_buf0_addr),
    .sel_buf0_wd     (sel_buf0_wd),
    .sel_buf0_rd     (sel_buf0_rd),
    .sel_buf1_ce     (sel_buf1_ce),
    .sel_buf1_we     (sel_buf1_we),
    .sel_buf1_addr   (sel_buf1_addr),
    .sel_buf1_wd     (sel_buf1_wd),
    .sel_buf1_rd     (sel_buf1_rd),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_uniform   (chunk_uniform),
    .chunk_count     (chunk_count),
    .chunk_row_start (chunk_row_start),
    .chunk_defined   (chunk_defined),
    .chunk_row_base  (chunk_row_base),
    .chunk_def_base  (chunk_def_base),
    .chunk_last      (chunk_last),
    .chunk_error     (chunk_error),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_selected    (seg_selected),
    .seg_count       (seg_count),
    .seg_uniform     (seg_uniform),
    .seg_defined     (seg_defined),
    .seg_def_count   (seg_def_count),
    .seg_last        (seg_last),
    .seg_error       (seg_error),
    .seg_first       (seg_first),
    .first_issued    (first_issued),
    .error_event     (segment_error_event),
    .busy            (segment_busy),
    .idle            (),
    .summary_enable  (segment_summary_enable),
    .clock_enable    (segment_clock_enable)
  );

  // ==========================================================================
  // Mapper and skip engine
  // ==========================================================================

  logic                  run_valid;
  logic                  run_ready;
  logic [COUNT_BITS-1:0] run_count;
  logic                  run_end;
  logic                  run_error;
  logic                  op_valid;
  logic                  op_ready;
  logic                  op_take;
  logic [COUNT_BITS-1:0] op_values;
  logic [LANE_BITS-1:0]  op_slots;
  logic [LANES-1:0]      op_null;
  logic                  op_run_end;
  logic                  op_last;
  logic                  op_error;
  logic                  op_first;
  logic                  first_taken;
  logic                  take_valid;
  logic                  take_read;
  logic                  take_emit;
  logic [8:0]            take_offset;
  logic [5:0]            take_width;
  logic [LANE_BITS-1:0]  take_count;
  logic [LANES-1:0]      take_null;
  logic                  take_rle;
  logic                  take_last;
  logic                  take_error;
  logic [ERROR_BITS-1:0] mapper_error_event;
  logic                  mapper_busy;
  logic                  mapper_idle;
  logic                  skip_busy;
  logic                  skip_idle;
  logic                  slot_credit;

  skd_row_mapper u_row_mapper (
    .clk           (mapper_clk),
    .port_reset    (core_port_reset),
    .logic_reset   (core_logic_reset),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_selected  (seg_selected),
    .seg_count     (seg_count),
    .seg_uniform   (seg_uniform),
    .seg_defined   (seg_defined),
    .seg_def_count (seg_def_count),
    .seg_last      (seg_last),
    .seg_error     (seg_error),
    .seg_first     (seg_first),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_count     (run_count),
    .run_end       (run_end),
    .run_error     (run_error),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_take       (op_take),
    .op_values     (op_values),
    .op_slots      (op_slots),
    .op_null       (op_null),
    .op_run_end    (op_run_end),
    .op_last       (op_last),
    .op_error      (op_error),
    .op_first      (op_first),
    .first_taken   (first_taken),
    .first_issued  (first_issued),
    .error_event   (mapper_error_event),
    .busy          (mapper_busy),
    .idle          (mapper_idle),
    .clock_enable  (mapper_clock_enable)
  );

  skd_skip_engine u_skip_engine (
    .clk           (skip_clk),
    .port_reset    (core_port_reset),
    .logic_reset   (core_logic_reset),
    .test_enable   (scan_en),
    .dec_ready     (dec_ready),
    .dec_done      (dec_done),
    .dec_error     (dec_error),
    .dec_width     (dec_width),
    .dec_committed (dec_committed),
    .page_free     (page_free),
    .desc_rd_req   (desc_rd_req),
    .desc_rd_addr  (desc_rd_addr),
    .desc_rd_data  (desc_rd_data),
    .line_rd_req   (line_rd_req),
    .line_rd_addr  (line_rd_addr),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_count     (run_count),
    .run_end       (run_end),
    .run_error     (run_error),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_take       (op_take),
    .op_values     (op_values),
    .op_slots      (op_slots),
    .op_null       (op_null),
    .op_run_end    (op_run_end),
    .op_last       (op_last),
    .op_error      (op_error),
    .op_first      (op_first),
    .first_taken   (first_taken),
    .slot_credit   (slot_credit),
    .take_valid    (take_valid),
    .take_read     (take_read),
    .take_emit     (take_emit),
    .take_offset   (take_offset),
    .take_width    (take_width),
    .take_count    (take_count),
    .take_null     (take_null),
    .take_rle      (take_rle),
    .take_last     (take_last),
    .take_error    (take_error),
    .idle          (skip_idle),
    .busy          (skip_busy),
    .queue_enable  (skip_queue_enable),
    .clock_enable  (skip_clock_enable)
  );

  // ==========================================================================
  // Unpack pipeline
  // ==========================================================================

  logic                        aligned_valid;
  logic [VALUE_BITS*LANES-1:0] aligned_data;
  logic [5:0]                  aligned_width;
  logic [LANE_BITS-1:0]        aligned_count;
  logic [LANES-1:0]            aligned_null;
  logic                        aligned_rle;
  logic                        aligned_last;
  logic                        aligned_error;
  logic                        slot_valid;
  logic [LANE_BITS-1:0]        slot_count;
  logic [VALUE_BITS*LANES-1:0] slot_data;
  logic [LANES-1:0]            slot_null;
  logic                        slot_last;
  logic                        slot_error;

  skd_funnel_shifter u_funnel_shifter (
    .clk           (unpack_clk),
    .port_reset    (core_port_reset),
    .logic_reset   (core_logic_reset),
    .test_enable   (scan_en),
    .take_valid    (take_valid),
    .take_read     (take_read),
    .take_emit     (take_emit),
    .take_offset   (take_offset),
    .take_width    (take_width),
    .take_count    (take_count),
    .take_null     (take_null),
    .take_rle      (take_rle),
    .take_last     (take_last),
    .take_error    (take_error),
    .line_data     (line_rd_data),
    .aligned_valid (aligned_valid),
    .aligned_data  (aligned_data),
    .aligned_width (aligned_width),
    .aligned_count (aligned_count),
    .aligned_null  (aligned_null),
    .aligned_rle   (aligned_rle),
    .aligned_last  (aligned_last),
    .aligned_error (aligned_error),
    .held_enable   (funnel_held_enable),
    .clock_enable  (funnel_clock_enable)
  );

  skd_unpack_array u_unpack_array (
    .clk           (unpack_clk),
    .port_reset    (core_port_reset),
    .logic_reset   (core_logic_reset),
    .aligned_valid (aligned_valid),
    .aligned_data  (aligned_data),
    .aligned_width (aligned_width),
    .aligned_count (aligned_count),
    .aligned_null  (aligned_null),
    .aligned_rle   (aligned_rle),
    .aligned_last  (aligned_last),
    .aligned_error (aligned_error),
    .slot_valid    (slot_valid),
    .slot_count    (slot_count),
    .slot_data     (slot_data),
    .slot_null     (slot_null),
    .slot_last     (slot_last),
    .slot_error    (slot_error),
    .clock_enable  (unpack_clock_enable)
  );

  // ==========================================================================
  // Output and registers
  // ==========================================================================

  logic                  decode_idle;
  logic                  page_done;
  logic                  page_error;
  logic [3:0]            slots_sent;
  logic                  packer_busy;
  logic [ERROR_BITS-1:0] error_event;
  logic                  core_busy;

  // Nothing of the current page is left between the mapper and the packer.
  assign decode_idle = mapper_idle & skip_idle & ~funnel_clock_enable & ~unpack_clock_enable;

  skd_output_packer u_output_packer (
    .clk          (packer_clk),
    .port_reset   (core_port_reset),
    .logic_reset  (core_logic_reset),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot_count   (slot_count),
    .slot_data    (slot_data),
    .slot_null    (slot_null),
    .slot_last    (slot_last),
    .slot_error   (slot_error),
    .slot_credit  (slot_credit),
    .decode_idle  (decode_idle),
    .m_out_tdata  (m_out_tdata),
    .m_out_tuser  (m_out_tuser),
    .m_out_tkeep  (m_out_tkeep),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tready (m_out_tready),
    .m_out_tlast  (m_out_tlast),
    .page_done    (page_done),
    .page_error   (page_error),
    .slots_sent   (slots_sent),
    .clock_enable (packer_clock_enable),
    .busy         (packer_busy),
    .idle         ()
  );

  // ---------------------------------------------------------------- gate enables a cycle ahead
  // A port opens in the cycle after its valid is seen and stays open while
  // its unit is busy, so only the first beat after an idle spell waits one
  // cycle. The packer's enable is registered, and the slot valid, the only
  // input that wakes an idle packer, is ORed in after the flop.
  assign packer_slot_valid = slot_valid;

  always_ff @(posedge clk) begin
    if (core_port_reset || core_logic_reset) begin
      level_port_open  <= 1'b0;
      select_port_open <= 1'b0;
      packer_gate_open <= 1'b0;
    end else begin
      level_port_open  <= s_lvl_tvalid | level_busy;
      select_port_open <= s_sel_tvalid | segment_busy;
      packer_gate_open <= packer_clock_enable;
    end
  end

  assign error_event = value_error_event | level_error_event | segment_error_event | mapper_error_event;
  assign core_busy   = value_busy | level_busy | segment_busy | mapper_busy | skip_busy | packer_busy;

  skd_axil_regs u_axil_regs (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .axil_edge        (axil_edge),
    .axil_port_reset  (axil_port_reset),
    .axil_logic_reset (axil_logic_reset),
    .core_logic_reset (core_logic_reset),
    .error_event      (error_event),
    .page_done        (page_done),
    .page_error       (page_error),
    .slots_sent       (slots_sent),
    .core_busy        (core_busy),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq)
  );

  // ---------------------------------------------------------------- scan
  // The chains are stitched by the flow, which connects scan_in and scan_out.
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A group gate below a unit gate loads nothing while the unit gate is
  // closed, so its enable must imply the unit gate's.
  always_ff @(posedge clk) begin
    if (!core_logic_reset) begin
      assert (!(level_data_enable && !(level_clock_enable || level_port_open)))
        else $error("level data gate open below a closed level decoder gate");
      assert (!(segment_summary_enable && !(segment_clock_enable || mapper_clock_enable || select_port_open)))
        else $error("selection summary gate open below a closed mapper gate");
      assert (!(skip_queue_enable && !skip_clock_enable))
        else $error("descriptor queue gate open below a closed skip engine gate");
      assert (!(funnel_held_enable && !(funnel_clock_enable || unpack_clock_enable)))
        else $error("held line gate open below a closed unpack gate");
    end
  end

endmodule
