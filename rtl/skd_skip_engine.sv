// ============================================================================
// skd_skip_engine.sv  --  run tracking, bit pointer, value line reads
// ============================================================================

module skd_skip_engine
  import skd_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_reset,
  input  logic                     logic_reset,
  input  logic                     test_enable,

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
  input  logic                     op_first,
  output logic                     first_taken,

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
  output logic                     queue_enable,
  output logic                     clock_enable
);

  // ------------------------------------------------------------ sizes
  localparam int FIFO_DEPTH  = 16;
  localparam int FIFO_BITS   = $clog2(FIFO_DEPTH);
  localparam int DESC_BITS   = RUN_WORD_BITS / 2;
  localparam int ENTRY_BITS  = 30;
  localparam int HEAD_BITS   = 14;
  localparam int BIT_BITS    = 17;
  localparam int LINE_BITS   = BIT_BITS - 8;
  localparam int CREDIT_BITS = $clog2(PACKER_QUEUE_DEPTH + 1);
  localparam int FLIGHT      = 7;

  // descriptor fields
  localparam int KIND_BIT    = 0;
  localparam int COUNT_LSB   = 1;
  localparam int OFFSET_LSB  = 17;

  // ------------------------------------------------------------ page end
  // The freed half is reported a cycle after the page ends, which keeps the
  // stage's hold logic off the indexer's half registers. The decoded half's
  // state is ignored in that cycle, because it still describes the old page.
  logic                   page_end;
  logic                   dec_live;

  assign dec_live = dec_ready && !page_free;

  always_ff @(posedge clk) begin
    if (logic_reset)
      page_free <= 1'b0;
    else
      page_free <= page_end;
  end

  // ------------------------------------------------------------ descriptor queue
  // The queue covers the three-cycle table read and the runs that the
  // mapper holds ahead of the operation stage, so that a run per cycle
  // is sustained.
  logic [ENTRY_BITS-1:0]  fifo_entry [FIFO_DEPTH];
  logic [ENTRY_BITS-1:0]  desc_low;
  logic [ENTRY_BITS-1:0]  desc_high;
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
  logic                   run_send;
  logic [FIFO_BITS:0]     unsent_filled;
  logic                   head_pop;
  logic                   end_ready;
  logic                   closing;

  // A page in error goes on committing descriptors after its run-end
  // marker, such as the seek run's own and a table write pending at the
  // error, so nothing is fetched once the marker has been sent. At the
  // marker every committed descriptor has been fetched and sent, so no
  // fetch is in flight beside it.
  assign fetch_inflight  = 2'(fetch_valid[0]) + 2'(fetch_valid[1]) + 2'(fetch_valid[2]);
  assign fetch_avail     = dec_live && !end_sent
                           && (({fetch_word, 1'b1} < dec_committed)
                               || (dec_done && ({fetch_word, 1'b0} < dec_committed)));
  assign fetch_space     = (fifo_count + (FIFO_BITS+1)'({fetch_inflight, 1'b0})) <= (FIFO_BITS+1)'(FIFO_DEPTH - 2);
  assign fetch_issue     = fetch_avail && fetch_space && !closing;
  assign fetch_push      = fetch_valid[2];
  assign fetch_push_pair = fetch_valid[2] && fetch_pair[2];

  assign end_ready = dec_live && dec_done && !end_sent && (sent_total == dec_committed)
                     && (fetch_valid == 3'b000) && (unsent == '0);
  assign run_valid = (unsent != '0) || end_ready;
  assign run_count = (unsent != '0) ? fifo_entry[send_ptr][COUNT_LSB +: COUNT_BITS] : '0;
  assign run_end   = (unsent == '0);
  assign run_error = dec_error && (unsent == '0);
  assign run_take  = run_valid && run_ready;

  // The mapper's run_ready comes late, so it only selects between counts
  // formed beforehand.
  assign run_send      = run_ready && (unsent != '0);
  assign unsent_filled = unsent + (FIFO_BITS+1)'(fetch_push) + (FIFO_BITS+1)'(fetch_push_pair);

  assign desc_low  = desc_rd_data[ENTRY_BITS-1:0];
  assign desc_high = desc_rd_data[DESC_BITS +: ENTRY_BITS];

  // The entries are clocked only when a fetched word arrives, and each
  // entry keeps its own load condition behind that gate.
  logic queue_clk;

  assign queue_enable = fetch_push;

  skd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (fetch_push)
      fifo_entry[tail_ptr] <= desc_low;
    if (fetch_push_pair)
      fifo_entry[tail_ptr + FIFO_BITS'(1)] <= desc_high;
  end

  // ------------------------------------------------------------ head register
  // The head's kind and offset are kept in a register, loaded from the
  // entry behind the head or from the arriving word, so that the queue's
  // read multiplexer stays out of the bit pointer path.
  logic [HEAD_BITS-1:0]   head_q;
  logic [HEAD_BITS-1:0]   head_same;
  logic [HEAD_BITS-1:0]   head_next;
  logic [ENTRY_BITS-1:0]  same_entry;
  logic [ENTRY_BITS-1:0]  next_entry;

  assign same_entry = (fifo_count == '0) ? desc_low : fifo_entry[head_ptr];
  assign next_entry = (fifo_count == (FIFO_BITS+1)'(1)) ? desc_low : fifo_entry[head_ptr + FIFO_BITS'(1)];
  assign head_same  = {same_entry[OFFSET_LSB +: 13], same_entry[KIND_BIT]};
  assign head_next  = {next_entry[OFFSET_LSB +: 13], next_entry[KIND_BIT]};

  always_ff @(posedge clk) begin
    head_q <= head_pop ? head_next : head_same;
  end

  // ------------------------------------------------------------ operation skid
  // A one-entry skid in front of the operation stage lets op_ready come
  // straight from a flop, which keeps the stage's hold logic out of the
  // mapper's step loop.
  logic                   skid_valid;
  logic                   skid_take;
  logic [COUNT_BITS-1:0]  skid_values;
  logic [LANE_BITS-1:0]   skid_slots;
  logic [LANES-1:0]       skid_null;
  logic                   skid_run_end;
  logic                   skid_last;
  logic                   skid_error;
  logic                   skid_first;

  logic                   src_take;
  logic [COUNT_BITS-1:0]  src_values;
  logic [LANE_BITS-1:0]   src_slots;
  logic [LANES-1:0]       src_null;
  logic                   src_run_end;
  logic                   src_last;
  logic                   src_error;
  logic                   src_first;
  logic                   s0_free;
  logic                   s0_load;
  logic                   skid_load;

  assign src_take    = skid_valid ? skid_take    : op_take;
  assign src_values  = skid_valid ? skid_values  : op_values;
  assign src_slots   = skid_valid ? skid_slots   : op_slots;
  assign src_null    = skid_valid ? skid_null    : op_null;
  assign src_run_end = skid_valid ? skid_run_end : op_run_end;
  assign src_last    = skid_valid ? skid_last    : op_last;
  assign src_error   = skid_valid ? skid_error   : op_error;
  assign src_first   = skid_valid ? skid_first   : op_first;

  assign op_ready  = !skid_valid;
  assign s0_load   = s0_free && (skid_valid || op_valid);
  assign skid_load = op_valid && !skid_valid && !s0_free;

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_take    <= op_take;
      skid_values  <= op_values;
      skid_slots   <= op_slots;
      skid_null    <= op_null;
      skid_run_end <= op_run_end;
      skid_last    <= op_last;
      skid_error   <= op_error;
      skid_first   <= op_first;
    end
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
  logic [7:0]             s0_span;
  logic [5:0]             s0_width;

  logic                   run_fresh;
  logic [BIT_BITS-1:0]    bit_ptr;
  logic [LINE_BITS-1:0]   cur_line;
  logic                   cur_valid;
  logic [CREDIT_BITS-1:0] credit;
  logic [FLIGHT-1:0]      flight;

  // ------------------------------------------------------------ address stage
  logic                   head_ok;
  logic                   head_bp;
  logic [BIT_BITS-1:0]    head_bit;
  logic [BIT_BITS-1:0]    base;
  logic [7:0]             span_low;
  logic [8:0]             head_sum;
  logic [8:0]             ptr_sum;
  logic                   head_first;
  logic                   ptr_first;
  logic                   line_cross;
  logic [BIT_BITS-1:0]    skip_next;
  logic [LINE_BITS-1:0]   first_line;
  logic [LINE_BITS-1:0]   last_line;
  logic [LINE_BITS-1:0]   skip_line;
  logic                   cur_first;
  logic                   has_values;
  logic                   need_head;
  logic                   need_credit;
  logic                   take_lines;
  logic                   read_upper;
  logic                   read_single;
  logic                   fill_first;
  logic                   skip_move;
  logic                   skip_fill;
  logic                   hold;
  logic                   advance;

  assign head_ok    = fifo_count != '0;
  assign head_bp    = head_q[0];
  assign head_bit   = {1'b0, head_q[HEAD_BITS-1:1], 3'd0};
  assign base       = run_fresh ? head_bit : bit_ptr;
  assign skip_next  = head_bp ? (base + BIT_BITS'(s0_product)) : base;
  assign first_line = base[BIT_BITS-1:8];
  assign last_line  = first_line + LINE_BITS'(1);
  assign skip_line  = skip_next[BIT_BITS-1:8];

  // A take spans at most 256 bits, so it ends in the line of its first
  // bit or the next one, as the carry out of the low byte shows. Both
  // candidate bases are checked, and the fresh-run flag picks the result.
  assign span_low   = head_bp ? s0_span : 8'(s0_width - 6'd1);
  assign head_sum   = {1'b0, head_bit[7:0]} + {1'b0, span_low};
  assign ptr_sum    = {1'b0, bit_ptr[7:0]} + {1'b0, span_low};
  assign head_first = cur_valid && (cur_line == head_bit[BIT_BITS-1:8]);
  assign ptr_first  = cur_valid && (cur_line == bit_ptr[BIT_BITS-1:8]);
  assign line_cross = run_fresh ? head_sum[8] : ptr_sum[8];
  assign cur_first  = run_fresh ? head_first : ptr_first;

  assign has_values  = s0_values != '0;
  assign need_head   = has_values || s0_run_end;
  assign need_credit = s0_take || s0_last;
  assign take_lines  = s0_take && has_values;

  // line choice for the window {read line, held line}
  assign read_upper  = cur_first && line_cross;
  assign read_single = !cur_first && !line_cross;
  assign fill_first  = take_lines && !cur_first && line_cross;

  // the skip cycle reads the line of the new position unless it is held
  assign skip_move   = !s0_take && has_values && !s0_run_end && !s0_last;
  assign skip_fill   = skip_move && !(cur_valid && (cur_line == skip_line));

  assign hold        = (need_head && !head_ok)
                       || (need_credit && !fill_first && (credit == '0))
                       || (s0_last && (fetch_valid != 3'b000));
  assign advance     = s0_valid && !hold && !fill_first;

  assign s0_free     = dec_live && (!s0_valid || (advance && !s0_last));
  assign closing     = s0_valid && s0_last;
  assign head_pop    = advance && s0_run_end;
  assign page_end    = advance && s0_last;

  // ------------------------------------------------------------ read request
  // A skip sets the held line number even when it issues no read, which
  // changes nothing, so that the line compare reaches only the request.
  logic                   take_issue;
  logic                   line_set;
  logic                   issue_read;
  logic [LINE_BITS-1:0]   issue_line;
  logic                   issue_entry;
  logic [8:0]             issue_offset;

  assign take_issue   = (s0_valid && fill_first && !hold)
                        || (advance && take_lines && (read_upper || read_single));
  assign line_set     = take_issue || (advance && skip_move);
  assign issue_read   = take_issue || (advance && skip_fill);
  assign issue_line   = skip_move ? skip_line : (read_upper ? last_line : first_line);
  assign issue_offset = {take_lines && read_single, base[7:0]};
  assign issue_entry  = issue_read || (advance && need_credit);

  // ------------------------------------------------------------ control registers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      s0_valid    <= 1'b0;
      skid_valid  <= 1'b0;
      first_taken <= 1'b0;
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
      if (s0_load)
        s0_valid <= 1'b1;
      else if (advance)
        s0_valid <= 1'b0;

      if (skid_load)
        skid_valid <= 1'b1;
      else if (s0_free)
        skid_valid <= 1'b0;

      // marked operation taken
      first_taken <= s0_load && src_first;

      if (advance && has_values && !s0_run_end) begin
        run_fresh <= 1'b0;
        bit_ptr   <= skip_next;
      end
      if (head_pop)
        run_fresh <= 1'b1;

      if (line_set) begin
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
      send_ptr   <= send_ptr + FIFO_BITS'(run_send);
      tail_ptr   <= tail_ptr + FIFO_BITS'(fetch_push) + FIFO_BITS'(fetch_push_pair);
      fifo_count <= fifo_count + (FIFO_BITS+1)'(fetch_push) + (FIFO_BITS+1)'(fetch_push_pair)
                    - (FIFO_BITS+1)'(head_pop);
      unsent     <= run_send ? unsent_filled - (FIFO_BITS+1)'(1) : unsent_filled;
      if (run_send)
        sent_total <= sent_total + 13'd1;
      if (run_take && (unsent == '0))
        end_sent <= 1'b1;

      // value line read
      line_rd_req  <= issue_read;
      line_rd_addr <= issue_line[7:0];

      // page end
      if (page_end) begin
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
    if (s0_load) begin
      s0_take    <= src_take;
      s0_values  <= src_values;
      s0_slots   <= src_slots;
      s0_null    <= src_null;
      s0_run_end <= src_run_end;
      s0_last    <= src_last;
      s0_error   <= src_error;
      s0_width   <= dec_width;
      s0_product <= BIT_BITS'(src_values) * BIT_BITS'(dec_width);
      s0_span    <= 8'(src_values[3:0]) * 8'(dec_width) - 8'd1;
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
  assign idle         = !skid_valid && !s0_valid && (flight == '0);
  assign busy         = dec_ready || !idle;
  assign clock_enable = op_valid || skid_valid || s0_valid || page_free || slot_credit || (flight != '0)
                        || (fetch_valid != 3'b000) || fetch_issue || desc_rd_req || line_rd_req
                        || run_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!((fetch_push || fetch_push_pair) && !queue_enable))
        else $error("descriptor queue loaded with its gate closed");
      assert (!(end_ready && fetch_issue))
        else $error("descriptor fetched beside the run-end marker");
    end
  end

endmodule
