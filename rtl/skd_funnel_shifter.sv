// ============================================================================
// skd_funnel_shifter.sv  --  512-bit window aligner, two stages
// ============================================================================

module skd_funnel_shifter
  import skd_pkg::*;
(
  input  logic                       clk,
  input  logic                       port_reset,
  input  logic                       logic_reset,
  input  logic                       test_enable,

  // ------------------------------------------------------------ take control
  input  logic                       take_valid,
  input  logic                       take_read,
  input  logic                       take_emit,
  input  logic [8:0]                 take_offset,
  input  logic [5:0]                 take_width,
  input  logic [LANE_BITS-1:0]       take_count,
  input  logic [LANES-1:0]           take_null,
  input  logic                       take_rle,
  input  logic                       take_last,
  input  logic                       take_error,
  input  logic [VALUE_LINE_BITS-1:0] line_data,

  // ------------------------------------------------------------ aligned takes
  output logic                       aligned_valid,
  output logic [VALUE_BITS*LANES-1:0] aligned_data,
  output logic [5:0]                 aligned_width,
  output logic [LANE_BITS-1:0]       aligned_count,
  output logic [LANES-1:0]           aligned_null,
  output logic                       aligned_rle,
  output logic                       aligned_last,
  output logic                       aligned_error,

  output logic                       held_enable,
  output logic                       clock_enable
);

  localparam int ALIGN_BITS  = VALUE_BITS * LANES;
  localparam int COARSE_BITS = ALIGN_BITS + 31;
  localparam int WINDOW_BITS = 2 * VALUE_LINE_BITS;

  // ------------------------------------------------------------ held line
  logic [VALUE_LINE_BITS-1:0]   held;
  logic [WINDOW_BITS-1:0]       window;
  logic                         held_clk;

  // Every line read passes here as a take with take_read set, the skip
  // cycle's read included, so the gate's enable is the load condition.
  assign held_enable = take_valid && take_read;

  skd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= line_data;
  end

  assign window = {line_data, held};

  // ------------------------------------------------------------ word shift
  logic                   stage1_valid;
  logic [COARSE_BITS-1:0] stage1_data;
  logic [4:0]             stage1_fine;
  logic [5:0]             stage1_width;
  logic [LANE_BITS-1:0]   stage1_count;
  logic [LANES-1:0]       stage1_null;
  logic                   stage1_rle;
  logic                   stage1_last;
  logic                   stage1_error;

  always_ff @(posedge clk) begin
    if (logic_reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= take_valid && take_emit;
  end

  // Word steps of 256, 128, 64 and 32 bits, each keeping only the bits that
  // the later steps can still reach.
  logic [WINDOW_BITS-1:0] word_stage [5:9];

  assign word_stage[9] = window;

  for (genvar k = 8; k >= 5; k--) begin : g_word
    localparam int KEEP  = (COARSE_BITS + (1 << k) - 32 < WINDOW_BITS) ? COARSE_BITS + (1 << k) - 32 : WINDOW_BITS;
    localparam int REACH = (KEEP + (1 << k) <= WINDOW_BITS) ? KEEP : WINDOW_BITS - (1 << k);
    logic [KEEP-1:0] moved;
    if (REACH < KEEP)
      assign moved = {{(KEEP - REACH){1'b0}}, word_stage[k+1][(1 << k) +: REACH]};
    else
      assign moved = word_stage[k+1][(1 << k) +: KEEP];
    assign word_stage[k] = WINDOW_BITS'(take_offset[k] ? moved : word_stage[k+1][KEEP-1:0]);
  end

  always_ff @(posedge clk) begin
    stage1_data  <= word_stage[5][COARSE_BITS-1:0];
    stage1_fine  <= take_offset[4:0];
    stage1_width <= take_width;
    stage1_count <= take_count;
    stage1_null  <= take_null;
    stage1_rle   <= take_rle;
    stage1_last  <= take_last;
    stage1_error <= take_error;
  end

  // ------------------------------------------------------------ bit shift
  always_ff @(posedge clk) begin
    if (logic_reset)
      aligned_valid <= 1'b0;
    else
      aligned_valid <= stage1_valid;
  end

  logic [COARSE_BITS-1:0] bit_stage [0:5];

  assign bit_stage[5] = stage1_data;

  for (genvar k = 4; k >= 0; k--) begin : g_bit
    localparam int KEEP = ALIGN_BITS + (1 << k) - 1;
    assign bit_stage[k] = COARSE_BITS'(stage1_fine[k] ? bit_stage[k+1][(1 << k) +: KEEP] : bit_stage[k+1][KEEP-1:0]);
  end

  always_ff @(posedge clk) begin
    aligned_data  <= bit_stage[0][ALIGN_BITS-1:0];
    aligned_width <= stage1_width;
    aligned_count <= stage1_count;
    aligned_null  <= stage1_null;
    aligned_rle   <= stage1_rle;
    aligned_last  <= stage1_last;
    aligned_error <= stage1_error;
  end

  assign clock_enable = take_valid || stage1_valid || aligned_valid;

endmodule
