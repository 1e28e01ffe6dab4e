// ============================================================================
// skd_skip_engine.sv  --  run tracking, bit pointer, value line reads
// ============================================================================

module skd_skip_engine
  import skd_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_reset,
  input  logic                     logic_reset,

  // ------------------------------------------------------------ decoded half
  input  logic                     dec_ready,
  input  logic                     dec_done,
  input  logic                     dec_error,
  input  logic [5:0]               dec_width,
  input  logic [12:0]              dec_committed,
  output logic                     page_free,

  // ------------------------------------------------------------ run table reads
  output logic                     desc_rd_req,
  output logic [7:0]               desc_rd_addr,
  input  logic [RUN_WORD_BITS-1:0] desc_rd_data,

  // ------------------------------------------------------------ value line reads
  output logic                     line_rd_req,
  output logic [7:0]               line_rd_addr,

  // ------------------------------------------------------------ run counts
  output logic                     run_valid,
  input  logic                     run_ready,
  output logic [COUNT_BITS-1:0]    run_count,
  output logic                     run_end,
  output logic                     run_error,

  // ------------------------------------------------------------ operations
  input  logic                     op_valid,
  output logic                     op_ready,
  input  logic                     op_take,
  input  logic [COUNT_BITS-1:0]    op_values,
  input  logic [LANE_BITS-1:0]     op_slots,
  input  logic [LANES-1:0]         op_null,
  input  logic                     op_run_end,
  input  logic                     op_last,
  input  logic                     op_error,

  // ------------------------------------------------------------ packer credits
  input  logic                     slot_credit,

  // ------------------------------------------------------------ take control
  output logic                     take_valid,
  output logic                     take_read,
  output logic                     take_emit,
  output logic [8:0]               take_offset,
  output logic [5:0]               take_width,
  output logic [LANE_BITS-1:0]     take_count,
  output logic [LANES-1:0]         take_null,
  output logic                     take_rle,
  output logic                     take_last,
  output logic                     take_error,

  // ------------------------------------------------------------ status
  output logic                     idle,
  output logic                     busy,
  output logic                     clock_enable
);

  // ------------------------------------------------------------ sizes
  localparam int FIFO_DEPTH  = 8;
  localparam int FIFO_BITS   = $clog2(FIFO_DEPTH);
  localparam int DESC_BITS   = RUN_WORD_BITS / 2;
  localparam int BIT_BITS    = 17;
  localparam int LINE_BITS   = BIT_BITS - 8;
  localparam int CREDIT_BITS = $clog2(PACKER_QUEUE_DEPTH + 1);
  localparam int FLIGHT      = 7;

  // descriptor fields
  localparam int KIND_BIT    = 0;
  localparam int COUNT_LSB   = 1;
  localparam int OFFSET_LSB  = 17;

  // ------------------------------------------------------------ descriptor queue
  logic [DESC_BITS-1:0]   fifo_entry [FIFO_DEPTH];
  logic [FIFO_BITS-1:0]   head_ptr;
  logic [FIFO_BITS-1:0]   send_ptr;
  logic [FIFO_BITS-1:0]   tail_ptr;
  logic [FIFO_BITS:0]     fifo_count;
  logic [FIFO_BITS:0]     unsent;
  logic [11:0]            fetch_word;
  logic [12:0]            sent_total;
  logic                   end_sent;
  logic [2:0]             fetch_valid;
  logic [2:0]             fetch_pair;
  logic [1:0]             fetch_inflight;
  logic                   fetch_avail;
  logic                   fetch_space;
  logic                   fetch_issue;
  logic                   fetch_push;
  logic                   fetch_push_pair;
  logic                   run_take;
  logic                   head_pop;
  logic                   end_ready;
  logic                   closing;

  assign fetch_inflight  = 2'(fetch_valid[0]) + 2'(fetch_valid[1]) + 2'(fetch_valid[2]);
  assign fetch_avail     = dec_ready
                           && (({fetch_word, 1'b1} < dec_committed)
                               || (dec_done && ({fetch_word, 1'b0} < dec_committed)));
  assign fetch_space     = (fifo_count + {fetch_inflight, 1'b0}) <= (FIFO_BITS+1)'(FIFO_DEPTH - 2);
  assign fetch_issue     = fetch_avail && fetch_space && !closing;
  assign fetch_push      = fetch_valid[2];
  assign fetch_push_pair = fetch_valid[2] && fetch_pair[2];

  assign end_ready = dec_ready && dec_done && !end_sent && (sent_total == dec_committed)
                     && (fetch_valid == 3'b000) && (unsent == '0);
  assign run_valid = (unsent != '0) || end_ready;
  assign run_count = (unsent != '0) ? fifo_entry[send_ptr][COUNT_LSB +: COUNT_BITS] : '0;
  assign run_end   = (unsent == '0);
  assign run_error = dec_error && (unsent == '0);
  assign run_take  = run_valid && run_ready;

  always_ff @(posedge clk) begin
    if (fetch_push)
      fifo_entry[tail_ptr] <= desc_rd_data[DESC_BITS-1:0];
    if (fetch_push_pair)
      fifo_entry[tail_ptr + FIFO_BITS'(1)] <= desc_rd_data[RUN_WORD_BITS-1:DESC_BITS];
  end

  // ------------------------------------------------------------ operation stage
  logic                   s0_valid;
  logic                   s0_take;
  logic [COUNT_BITS-1:0]  s0_values;
  logic [LANE_BITS-1:0]   s0_slots;
  logic [LANES-1:0]       s0_null;
  logic                   s0_run_end;
  logic                   s0_last;
  logic                   s0_error;
  logic [BIT_BITS-1:0]    s0_product;
  logic [8:0]             s0_span;
  logic [5:0]             s0_width;

  logic                   run_fresh;
  logic [BIT_BITS-1:0]    bit_ptr;
  logic [LINE_BITS-1:0]   cur_line;
  logic                   cur_valid;
  logic [CREDIT_BITS-1:0] credit;
  logic [FLIGHT-1:0]      flight;

  // ------------------------------------------------------------ address stage
  logic [DESC_BITS-1:0]   head_desc;
  logic                   head_ok;
  logic                   head_bp;
  logic [BIT_BITS-1:0]    head_bit;
  logic [BIT_BITS-1:0]    base;
  logic [BIT_BITS-1:0]    span_end;
  logic [BIT_BITS-1:0]    skip_next;
  logic [LINE_BITS-1:0]   first_line;
  logic [LINE_BITS-1:0]   last_line;
  logic [LINE_BITS-1:0]   skip_line;
  logic                   has_values;
  logic                   need_head;
  logic                   need_credit;
  logic                   take_lines;
  logic                   hit;
  logic                   read_upper;
  logic                   read_single;
  logic                   fill_first;
  logic                   skip_fill;
  logic                   hold;
  logic                   advance;

  assign head_desc  = fifo_entry[head_ptr];
  assign head_ok    = fifo_count != '0;
  assign head_bp    = head_desc[KIND_BIT];
  assign head_bit   = {1'b0, head_desc[OFFSET_LSB +: 13], 3'd0};
  assign base       = run_fresh ? head_bit : bit_ptr;
  assign span_end   = base + (head_bp ? BIT_BITS'(s0_span) : BIT_BITS'(s0_width - 6'd1));
  assign skip_next  = head_bp ? (base + BIT_BITS'(s0_product)) : base;
  assign first_line = base[BIT_BITS-1:8];
  assign last_line  = span_end[BIT_BITS-1:8];
  assign skip_line  = skip_next[BIT_BITS-1:8];

  assign has_values  = s0_values != '0;
  assign need_head   = has_values || s0_run_end;
  assign need_credit = s0_take || s0_last;
  assign take_lines  = s0_take && has_values;

  // line choice for the window {read line, held line}
  assign hit         = cur_valid && (cur_line == first_line) && (last_line == first_line);
  assign read_upper  = cur_valid && (cur_line == first_line) && (last_line != first_line);
  assign read_single = !hit && (last_line == first_line);
  assign fill_first  = take_lines && !hit && !read_upper && !read_single;

  // the skip cycle reads the line of the new position
  assign skip_fill   = !s0_take && has_values && !s0_run_end && !s0_last
                       && !(cur_valid && (cur_line == skip_line));

  assign hold        = (need_head && !head_ok)
                       || (need_credit && !fill_first && (credit == '0))
                       || (s0_last && ((fetch_valid != 3'b000) || fetch_issue));
  assign advance     = s0_valid && !hold && !fill_first;

  assign op_ready    = dec_ready && (!s0_valid || (advance && !s0_last));
  assign closing     = s0_valid && s0_last;
  assign head_pop    = advance && s0_run_end;
  assign page_free   = advance && s0_last;

  // ------------------------------------------------------------ read request
  logic                   issue_read;
  logic [LINE_BITS-1:0]   issue_line;
  logic                   issue_entry;
  logic [8:0]             issue_offset;

  always_comb begin
    issue_read   = 1'b0;
    issue_line   = first_line;
    issue_offset = {1'b0, base[7:0]};
    if (s0_valid && fill_first && !hold) begin
      issue_read = 1'b1;
    end else if (advance && take_lines && read_upper) begin
      issue_read = 1'b1;
      issue_line = last_line;
    end else if (advance && take_lines && read_single) begin
      issue_read   = 1'b1;
      issue_offset = {1'b1, base[7:0]};
    end else if (advance && skip_fill) begin
      issue_read = 1'b1;
      issue_line = skip_line;
    end
  end

  assign issue_entry = issue_read || (advance && need_credit);

  // ------------------------------------------------------------ control registers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      s0_valid    <= 1'b0;
      run_fresh   <= 1'b1;
      bit_ptr     <= '0;
      cur_valid   <= 1'b0;
      cur_line    <= '0;
      credit      <= CREDIT_BITS'(PACKER_QUEUE_DEPTH);
      flight      <= '0;
      head_ptr    <= '0;
      send_ptr    <= '0;
      tail_ptr    <= '0;
      fifo_count  <= '0;
      unsent      <= '0;
      fetch_word  <= '0;
      sent_total  <= '0;
      end_sent    <= 1'b0;
      fetch_valid <= '0;
      desc_rd_req <= 1'b0;
      line_rd_req <= 1'b0;
    end else begin
      // operations
      if (op_valid && op_ready)
        s0_valid <= 1'b1;
      else if (advance)
        s0_valid <= 1'b0;

      if (advance && has_values && !s0_run_end) begin
        run_fresh <= 1'b0;
        bit_ptr   <= skip_next;
      end
      if (head_pop)
        run_fresh <= 1'b1;

      if (issue_read) begin
        cur_valid <= 1'b1;
        cur_line  <= issue_line;
      end

      credit <= credit - CREDIT_BITS'(advance && need_credit) + CREDIT_BITS'(slot_credit);
      flight <= {flight[FLIGHT-2:0], issue_entry};

      // descriptor queue
      desc_rd_req  <= fetch_issue;
      desc_rd_addr <= fetch_word[7:0];
      fetch_valid  <= {fetch_valid[1:0], fetch_issue};
      if (fetch_issue)
        fetch_word <= fetch_word + 12'd1;

      head_ptr   <= head_ptr + FIFO_BITS'(head_pop);
      send_ptr   <= send_ptr + FIFO_BITS'(run_take && (unsent != '0));
      tail_ptr   <= tail_ptr + FIFO_BITS'(fetch_push) + FIFO_BITS'(fetch_push_pair);
      fifo_count <= fifo_count + (FIFO_BITS+1)'(fetch_push) + (FIFO_BITS+1)'(fetch_push_pair)
                    - (FIFO_BITS+1)'(head_pop);
      unsent     <= unsent + (FIFO_BITS+1)'(fetch_push) + (FIFO_BITS+1)'(fetch_push_pair)
                    - (FIFO_BITS+1)'(run_take && (unsent != '0));
      if (run_take && (unsent != '0))
        sent_total <= sent_total + 13'd1;
      if (run_take && (unsent == '0))
        end_sent <= 1'b1;

      // value line read
      line_rd_req  <= issue_read;
      line_rd_addr <= issue_line[7:0];

      // page end
      if (page_free) begin
        run_fresh  <= 1'b1;
        cur_valid  <= 1'b0;
        head_ptr   <= '0;
        send_ptr   <= '0;
        tail_ptr   <= '0;
        fifo_count <= '0;
        unsent     <= '0;
        fetch_word <= '0;
        sent_total <= '0;
        end_sent   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_pair <= {fetch_pair[1:0], ({fetch_word, 1'b1} < dec_committed)};
    if (op_valid && op_ready) begin
      s0_take    <= op_take;
      s0_values  <= op_values;
      s0_slots   <= op_slots;
      s0_null    <= op_null;
      s0_run_end <= op_run_end;
      s0_last    <= op_last;
      s0_error   <= op_error;
      s0_width   <= dec_width;
      s0_product <= BIT_BITS'(op_values) * BIT_BITS'(dec_width);
      s0_span    <= 9'(op_values[3:0]) * 9'(dec_width) - 9'd1;
    end
  end

  // ------------------------------------------------------------ take pipeline
  logic [2:0]             pipe_valid;
  logic [2:0]             pipe_read;
  logic [2:0]             pipe_emit;
  logic [8:0]             pipe_offset [3];
  logic [5:0]             pipe_width  [3];
  logic [LANE_BITS-1:0]   pipe_count  [3];
  logic [LANES-1:0]       pipe_null   [3];
  logic [2:0]             pipe_rle;
  logic [2:0]             pipe_last;
  logic [2:0]             pipe_error;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      pipe_valid <= '0;
      pipe_emit  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue_entry};
      pipe_emit  <= {pipe_emit[1:0], advance && need_credit};
    end
  end

  always_ff @(posedge clk) begin
    pipe_read[0]   <= issue_read;
    pipe_offset[0] <= issue_offset;
    pipe_width[0]  <= s0_width;
    pipe_count[0]  <= s0_take ? s0_slots : '0;
    pipe_null[0]   <= s0_take ? s0_null : '0;
    pipe_rle[0]    <= !head_bp;
    pipe_last[0]   <= s0_last;
    pipe_error[0]  <= s0_last && (s0_error || dec_error);
    for (int i = 1; i < 3; i++) begin
      pipe_read[i]   <= pipe_read[i-1];
      pipe_offset[i] <= pipe_offset[i-1];
      pipe_width[i]  <= pipe_width[i-1];
      pipe_count[i]  <= pipe_count[i-1];
      pipe_null[i]   <= pipe_null[i-1];
      pipe_rle[i]    <= pipe_rle[i-1];
      pipe_last[i]   <= pipe_last[i-1];
      pipe_error[i]  <= pipe_error[i-1];
    end
  end

  assign take_valid  = pipe_valid[2];
  assign take_read   = pipe_read[2];
  assign take_emit   = pipe_emit[2];
  assign take_offset = pipe_offset[2];
  assign take_width  = pipe_width[2];
  assign take_count  = pipe_count[2];
  assign take_null   = pipe_null[2];
  assign take_rle    = pipe_rle[2];
  assign take_last   = pipe_last[2];
  assign take_error  = pipe_error[2];

  // ------------------------------------------------------------ status
  assign idle         = !s0_valid && (flight == '0);
  assign busy         = dec_ready || !idle;
  assign clock_enable = op_valid || s0_valid || slot_credit || (flight != '0)
                        || (fetch_valid != 3'b000) || fetch_issue || desc_rd_req || line_rd_req
                        || run_valid;

endmodule
