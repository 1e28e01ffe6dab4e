// ============================================================================
// skd_unpack_array.sv  --  value lanes, RLE broadcast, null insertion
// ============================================================================

module skd_unpack_array
  import skd_pkg::*;
(
  input  logic                        clk,
  input  logic                        port_reset,
  input  logic                        logic_reset,

  // ------------------------------------------------------------ aligned takes
  input  logic                        aligned_valid,
  input  logic [VALUE_BITS*LANES-1:0] aligned_data,
  input  logic [5:0]                  aligned_width,
  input  logic [LANE_BITS-1:0]        aligned_count,
  input  logic [LANES-1:0]            aligned_null,
  input  logic                        aligned_rle,
  input  logic                        aligned_last,
  input  logic                        aligned_error,

  // ------------------------------------------------------------ slots
  output logic                        slot_valid,
  output logic [LANE_BITS-1:0]        slot_count,
  output logic [VALUE_BITS*LANES-1:0] slot_data,
  output logic [LANES-1:0]            slot_null,
  output logic                        slot_last,
  output logic                        slot_error,

  output logic                        clock_enable
);

  localparam int ALIGN_BITS = VALUE_BITS * LANES;
  localparam int INDEX_BITS = $clog2(LANES);
  localparam int SHIFT_BITS = $clog2((LANES - 1) * VALUE_BITS + 1);
  localparam int FINE_BITS  = 3;
  localparam int COARSE_OUT = VALUE_BITS + (1 << FINE_BITS) - 1;

  // ------------------------------------------------------------ coarse lane shift
  // Each lane shifts by i*w with a log shifter, largest step first, that
  // keeps at every step only the bits that the later steps can still reach.
  // The three smallest steps are done in the second stage, which has time
  // to spare ahead of the null multiplexer.
  logic [COARSE_OUT-1:0] coarse [LANES];
  logic [FINE_BITS-1:0]  fine   [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [SHIFT_BITS-1:0] shift;
    logic [ALIGN_BITS-1:0] stage [FINE_BITS:SHIFT_BITS];

    assign shift             = SHIFT_BITS'(i) * SHIFT_BITS'(aligned_width);
    assign stage[SHIFT_BITS] = aligned_data;

    for (genvar k = SHIFT_BITS - 1; k >= FINE_BITS; k--) begin : g_step
      localparam int KEEP = (VALUE_BITS + (1 << k) - 1 < ALIGN_BITS) ? VALUE_BITS + (1 << k) - 1 : ALIGN_BITS;
      localparam int REACH = (KEEP + (1 << k) <= ALIGN_BITS) ? KEEP : ALIGN_BITS - (1 << k);
      logic [KEEP-1:0] moved;
      if (REACH < KEEP)
        assign moved = {{(KEEP - REACH){1'b0}}, stage[k+1][(1 << k) +: REACH]};
      else
        assign moved = stage[k+1][(1 << k) +: KEEP];
      assign stage[k] = ALIGN_BITS'(shift[k] ? moved : stage[k+1][KEEP-1:0]);
    end

    assign coarse[i] = stage[FINE_BITS][COARSE_OUT-1:0];
    assign fine[i]   = shift[FINE_BITS-1:0];
  end

  logic                  lane_valid;
  logic [COARSE_OUT-1:0] lane_coarse [LANES];
  logic [FINE_BITS-1:0]  lane_fine   [LANES];
  logic [5:0]            lane_width;
  logic [LANE_BITS-1:0]  lane_count;
  logic [LANES-1:0]      lane_null;
  logic                  lane_rle;
  logic                  lane_last;
  logic                  lane_error;

  always_ff @(posedge clk) begin
    if (logic_reset)
      lane_valid <= 1'b0;
    else
      lane_valid <= aligned_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_coarse[i] <= coarse[i];
      lane_fine[i]   <= fine[i];
    end
    lane_width <= aligned_width;
    lane_count <= aligned_count;
    lane_null  <= aligned_null;
    lane_rle   <= aligned_rle;
    lane_last  <= aligned_last;
    lane_error <= aligned_error;
  end

  // ------------------------------------------------------------ fine lane shift
  logic [VALUE_BITS-1:0] width_mask;
  logic [VALUE_BITS-1:0] lane [LANES];

  always_comb begin
    for (int b = 0; b < VALUE_BITS; b++)
      width_mask[b] = 6'(b) < lane_width;
    for (int i = 0; i < LANES; i++)
      lane[i] = VALUE_BITS'(lane_coarse[i] >> lane_fine[i]) & width_mask;
  end

  // ------------------------------------------------------------ null insertion
  // Slot j takes value number popcount of the non-null slots below j.
  logic [INDEX_BITS:0]   source [LANES];
  logic [VALUE_BITS-1:0] slot_value [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      source[j] = '0;
      for (int k = 0; k < j; k++)
        source[j] = source[j] + (INDEX_BITS+1)'(!lane_null[k]);
      if (lane_null[j] || (LANE_BITS'(j) >= lane_count))
        slot_value[j] = '0;
      else if (lane_rle)
        slot_value[j] = lane[0];
      else
        slot_value[j] = lane[source[j][INDEX_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      slot_valid <= 1'b0;
    else
      slot_valid <= lane_valid;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      slot_data[VALUE_BITS*j +: VALUE_BITS] <= slot_value[j];
      slot_null[j] <= lane_null[j] && (LANE_BITS'(j) < lane_count);
    end
    slot_count <= lane_count;
    slot_last  <= lane_last;
    slot_error <= lane_error;
  end

  assign clock_enable = aligned_valid || lane_valid || slot_valid;

endmodule
