// ============================================================================
// skd_output_packer.sv  --  slot compaction into output beats
// ============================================================================

module skd_output_packer
  import skd_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_reset,
  input  logic                          logic_reset,
  input  logic                          scan_en,

  input  logic                          slot_valid,
  input  logic [LANE_BITS-1:0]          slot_count,
  input  logic [VALUE_BITS*LANES-1:0]   slot_data,
  input  logic [LANES-1:0]              slot_null,
  input  logic                          slot_last,
  input  logic                          slot_error,
  output logic                          slot_credit,
  input  logic                          decode_idle,

  output logic [STREAM_BITS-1:0]        m_out_tdata,
  output logic [SLOTS_PER_BEAT-1:0]     m_out_tuser,
  output logic [STREAM_BITS/8-1:0]      m_out_tkeep,
  output logic                          m_out_tvalid,
  input  logic                          m_out_tready,
  output logic                          m_out_tlast,

  output logic                          page_done,
  output logic                          page_error,
  output logic [3:0]                    slots_sent,

  output logic                          clock_enable,
  output logic                          busy,
  output logic                          idle
);

  localparam int QUEUE_DEPTH = PACKER_QUEUE_DEPTH;
  localparam int FILL_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam int HELD_SLOTS  = SLOTS_PER_BEAT - 1;
  localparam int SPAN        = HELD_SLOTS + LANES;
  localparam int BEAT_SLOTS  = SLOTS_PER_BEAT;
  localparam int TOTAL_BITS  = $clog2(SPAN + 1);
  localparam int KEEP_BYTES  = VALUE_BITS / 8;

  // A held slot leaves in a partial beat in its fourth cycle in the
  // residual at the latest, which bounds the delay that beat packing adds
  // to a scattered selection at four cycles.
  localparam int FLUSH_WAIT  = 4;
  localparam int FLUSH_AGE   = FLUSH_WAIT - 1;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][VALUE_BITS*LANES-1:0] queue_data;
  logic [QUEUE_DEPTH-1:0][LANES-1:0]            queue_null;
  logic [QUEUE_DEPTH-1:0][LANE_BITS-1:0]        queue_count;
  logic [QUEUE_DEPTH-1:0]                       queue_last;
  logic [QUEUE_DEPTH-1:0]                       queue_error;
  logic [QUEUE_DEPTH-1:0]                       write_select;
  logic [QUEUE_DEPTH-1:0]                       read_select;
  logic [QUEUE_DEPTH-1:0]                       next_read_select;
  logic [FILL_BITS-1:0]                         queue_fill;
  logic [FILL_BITS-1:0]                         next_fill;
  logic                                         queue_filled;
  logic                                         queue_write;
  logic                                         queue_read;
  logic                                         take;

  // Each entry has its own clock gate instead of a hold multiplexer on each
  // storage flop. Every incoming entry is written at the write pointer, which
  // advances only when the entry is not taken straight from the input, so the
  // gate enables stay two gates from flops.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                        entry_clk;
    logic [VALUE_BITS*LANES-1:0] entry_data;
    logic [LANES-1:0]            entry_null;
    logic [LANE_BITS-1:0]        entry_count;
    logic                        entry_last;
    logic                        entry_error;

    skd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (slot_valid & write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= slot_data;
      entry_null  <= slot_null;
      entry_count <= slot_count;
      entry_last  <= slot_last;
      entry_error <= slot_error;
    end

    assign queue_data[entry]  = entry_data;
    assign queue_null[entry]  = entry_null;
    assign queue_count[entry] = entry_count;
    assign queue_last[entry]  = entry_last;
    assign queue_error[entry] = entry_error;
  end

  assign queue_write = slot_valid & (queue_filled | ~take);
  assign queue_read  = take & queue_filled;
  assign slot_credit = take;

  assign next_read_select = queue_read ? {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]} : read_select;
  assign next_fill        = queue_fill + FILL_BITS'(queue_write) - FILL_BITS'(queue_read);

  // one-hot pointers and fill
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select  <= QUEUE_DEPTH'(1);
      queue_fill   <= '0;
      queue_filled <= 1'b0;
    end
    else begin
      if (queue_write) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      read_select  <= next_read_select;
      queue_fill   <= next_fill;
      queue_filled <= (next_fill != '0);
    end
  end

  // ==========================================================================
  // Head entry
  // ==========================================================================

  logic [LANE_BITS-1:0]        queue_head_count;
  logic                        queue_head_last;
  logic                        queue_head_error;
  logic [LANE_BITS-1:0]        next_head_count;
  logic                        next_head_last;
  logic                        next_head_error;
  logic [VALUE_BITS*LANES-1:0] queue_head_data;
  logic [LANES-1:0]            queue_head_null;

  logic                        head_valid;
  logic [LANE_BITS-1:0]        head_count;
  logic [VALUE_BITS*LANES-1:0] head_data;
  logic [LANES-1:0]            head_null;
  logic                        head_last;
  logic                        head_error;

  // The head entry's count and flags are kept in flops, so the beat decision
  // does not wait for the queue's read multiplexer. An entry written in the
  // same cycle is forwarded.
  always_comb begin
    next_head_count = '0;
    next_head_last  = 1'b0;
    next_head_error = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (next_read_select[entry] && slot_valid && write_select[entry]) begin
        next_head_count = next_head_count | slot_count;
        next_head_last  = next_head_last | slot_last;
        next_head_error = next_head_error | slot_error;
      end
      else if (next_read_select[entry]) begin
        next_head_count = next_head_count | queue_count[entry];
        next_head_last  = next_head_last | queue_last[entry];
        next_head_error = next_head_error | queue_error[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_head_count <= next_head_count;
    queue_head_last  <= next_head_last;
    queue_head_error <= next_head_error;
  end

  // head data, one-hot read
  always_comb begin
    queue_head_data = '0;
    queue_head_null = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_head_data = queue_head_data | (queue_data[entry] & {(VALUE_BITS*LANES){read_select[entry]}});
      queue_head_null = queue_head_null | (queue_null[entry] & {LANES{read_select[entry]}});
    end
  end

  // head, bypassing an empty queue
  assign head_valid = queue_filled | slot_valid;
  assign head_count = queue_filled ? queue_head_count : slot_count;
  assign head_data  = queue_filled ? queue_head_data : slot_data;
  assign head_null  = queue_filled ? queue_head_null : slot_null;
  assign head_last  = queue_filled ? queue_head_last : slot_last;
  assign head_error = queue_filled ? queue_head_error : slot_error;

  // ==========================================================================
  // Compaction
  // ==========================================================================

  logic [HELD_SLOTS-1:0][VALUE_BITS-1:0] held_data;
  logic [HELD_SLOTS-1:0]                 held_null;
  logic [2:0]                            held_fill;
  logic [1:0]                            held_age;
  logic                                  page_open;

  logic [TOTAL_BITS-1:0]                 total;
  logic                                  full_from_queue;
  logic                                  full_from_input;
  logic                                  full;
  logic [SPAN-1:0][VALUE_BITS-1:0]       joined_data;
  logic [SPAN-1:0]                       joined_null;
  logic                                  flush_due;
  logic                                  drain_idle;
  logic                                  emit_wanted;
  logic                                  output_open;
  logic                                  compaction_active;
  logic                                  emit;

  logic [BEAT_SLOTS-1:0]                 beat_keep;
  logic [BEAT_SLOTS-1:0]                 beat_null;
  logic                                  beat_last;
  logic                                  beat_error;

  assign total = TOTAL_BITS'(held_fill) + (head_valid ? TOTAL_BITS'(head_count) : '0);

  // Both fill sums are formed from flops, ahead of the bypass select.
  assign full_from_queue = (TOTAL_BITS'(held_fill) + TOTAL_BITS'(queue_head_count) >= TOTAL_BITS'(BEAT_SLOTS));
  assign full_from_input = (TOTAL_BITS'(held_fill) + TOTAL_BITS'(slot_count) >= TOTAL_BITS'(BEAT_SLOTS));
  assign full            = queue_filled ? full_from_queue : slot_valid & full_from_input;

  // Residual followed by the head's lanes. Positions past the total carry
  // no data, so only held_fill selects here.
  always_comb begin
    joined_data = '0;
    joined_null = '0;
    for (int position = 0; position < SPAN; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (position - lane >= 0 && position - lane < BEAT_SLOTS) begin
          if (held_fill == 3'(position - lane)) begin
            joined_data[position] = head_data[VALUE_BITS*lane +: VALUE_BITS];
            joined_null[position] = head_null[lane];
          end
        end
      end
      if (position < HELD_SLOTS) begin
        if (held_fill > 3'(position)) begin
          joined_data[position] = held_data[position];
          joined_null[position] = held_null[position];
        end
      end
    end
  end

  // beat decision
  logic skid_valid;

  assign flush_due   = (held_fill != 3'd0) & (held_age == 2'(FLUSH_AGE));
  assign drain_idle  = (held_fill != 3'd0) & ~head_valid & decode_idle;
  assign emit_wanted = flush_due | full | (head_valid & head_last) | drain_idle;

  // The head is taken only while the skid register is free, even when it
  // would fit in the residual, so slot_credit stays a few gates from flops.
  assign output_open = ~skid_valid;
  assign emit        = emit_wanted & output_open;
  assign take        = head_valid & output_open;

  assign compaction_active = head_valid | (held_fill != 3'd0);

  // beat flags
  always_comb begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      beat_keep[slot] = (total > TOTAL_BITS'(slot));
      beat_null[slot] = joined_null[slot] & beat_keep[slot];
    end
  end

  // The page end arrives as an entry without slots, so the beat that ends a
  // page always has room for the held slots and no second beat is needed.
  assign beat_last  = head_valid & head_last;
  assign beat_error = head_error;

  // residual
  logic held_clk;

  skd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (compaction_active),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Slots past held_fill carry no data, so the residual loads on every open
  // cycle and the slots that an emitted beat leaves empty take any value.
  always_ff @(posedge held_clk) begin
    for (int slot = 0; slot < HELD_SLOTS; slot++) begin
      if (emit && BEAT_SLOTS + slot < SPAN) begin
        held_data[slot] <= joined_data[BEAT_SLOTS + slot];
        held_null[slot] <= joined_null[BEAT_SLOTS + slot];
      end
      else begin
        held_data[slot] <= joined_data[slot];
        held_null[slot] <= joined_null[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      held_fill <= 3'd0;
      held_age  <= 2'd0;
    end
    else if (emit) begin
      held_fill <= full ? 3'(total - TOTAL_BITS'(BEAT_SLOTS)) : 3'd0;
      held_age  <= 2'd0;
    end
    else begin
      if (take) begin
        held_fill <= 3'(total);
      end
      if (held_fill == 3'd0) begin
        held_age <= 2'd0;
      end
      else if (held_age != 2'(FLUSH_AGE)) begin
        held_age <= held_age + 2'd1;
      end
    end
  end

  // page in progress between entries
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      page_open <= 1'b0;
    end
    else if (take) begin
      page_open <= ~head_last;
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  logic [BEAT_SLOTS-1:0][VALUE_BITS-1:0] out_data;
  logic [BEAT_SLOTS-1:0]                 out_null;
  logic [BEAT_SLOTS-1:0]                 out_keep;
  logic                                  out_last;
  logic                                  out_error;
  logic                                  out_valid;
  logic                                  out_load;
  logic                                  out_fire;

  logic [BEAT_SLOTS-1:0][VALUE_BITS-1:0] skid_data;
  logic [BEAT_SLOTS-1:0]                 skid_null;
  logic [BEAT_SLOTS-1:0]                 skid_keep;
  logic                                  skid_last;
  logic                                  skid_error;

  // m_out_tready loads the output register in the same cycle. Only the
  // registered skid_valid stops the compaction, and the skid register takes
  // the one beat that is already on its way when the output stalls.
  assign out_load = ~out_valid | m_out_tready;
  assign out_fire = out_valid & m_out_tready;

  // The output register's data sits behind a clock gate whose enable is the
  // load enable, so m_out_tready drives the gate rather than a hold
  // multiplexer on every data flop. Contents seen with m_out_tvalid low have
  // no meaning.
  logic out_clk;

  skd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      out_data[slot] <= skid_valid ? skid_data[slot] : joined_data[slot];
    end
    out_null  <= skid_valid ? skid_null : beat_null;
    out_error <= skid_valid ? skid_error : beat_error;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      out_keep <= '0;
      out_last <= 1'b0;
    end
    else if (out_load) begin
      out_keep <= skid_valid ? skid_keep : beat_keep;
      out_last <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset | logic_reset) begin
      out_valid <= 1'b0;
    end
    else if (out_load) begin
      out_valid <= skid_valid | emit;
    end
  end

  // The skid register follows the beat on every active cycle while it is
  // empty, which keeps the beat decision off its gate enable.
  logic skid_clk;

  skd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (compaction_active & ~skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      skid_data[slot] <= joined_data[slot];
    end
    skid_null  <= beat_null;
    skid_keep  <= beat_keep;
    skid_last  <= beat_last;
    skid_error <= beat_error;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      skid_valid <= 1'b0;
    end
    else if (emit & ~out_load) begin
      skid_valid <= 1'b1;
    end
    else if (out_load) begin
      skid_valid <= 1'b0;
    end
  end

  // ports
  always_comb begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      m_out_tdata[VALUE_BITS*slot +: VALUE_BITS] = out_data[slot];
      m_out_tkeep[KEEP_BYTES*slot +: KEEP_BYTES] = {KEEP_BYTES{out_keep[slot]}};
    end
  end

  assign m_out_tuser  = out_null;
  assign m_out_tvalid = out_valid;
  assign m_out_tlast  = out_last;

  // ==========================================================================
  // Events and status
  // ==========================================================================

  logic [3:0] out_slots;

  always_comb begin
    out_slots = 4'd0;
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      out_slots = out_slots + 4'(out_keep[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      page_done  <= 1'b0;
      page_error <= 1'b0;
      slots_sent <= 4'd0;
    end
    else begin
      page_done  <= out_fire & out_last;
      page_error <= out_fire & out_last & out_error;
      slots_sent <= out_fire ? out_slots : 4'd0;
    end
  end

  assign idle = ~queue_filled & ~slot_valid & (held_fill == 3'd0) & ~out_valid & ~skid_valid;
  assign busy = page_open | ~idle;

  // The event flops are included so that each pulse is cleared after it.
  assign clock_enable = ~idle | page_done | (slots_sent != 4'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(queue_write && queue_fill == FILL_BITS'(QUEUE_DEPTH) && !queue_read))
        else $error("skd_output_packer: slot queue overflow");
      assert (!(slot_valid && slot_count > LANE_BITS'(LANES)))
        else $error("skd_output_packer: slot_count above LANES");
      assert (!(slot_valid && slot_last && slot_count != '0))
        else $error("skd_output_packer: page end with slots");
      assert (!(emit && !beat_last && !full && !flush_due && !drain_idle))
        else $error("skd_output_packer: partial beat without a flush condition");
      assert (!(flush_due && output_open && !emit))
        else $error("skd_output_packer: held slot waited past the flush age");
    end
  end

endmodule
