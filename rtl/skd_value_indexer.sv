// ============================================================================
// skd_value_indexer.sv  --  value page load, run parsing, macro ports
// ============================================================================

module skd_value_indexer
  import skd_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_reset,
  input  logic                     logic_reset,
  input  logic                     test_enable,

  // ------------------------------------------------------------ value stream
  input  logic [STREAM_BITS-1:0]   s_val_tdata,
  input  logic                     s_val_tvalid,
  output logic                     s_val_tready,
  input  logic                     s_val_tlast,

  // ------------------------------------------------------------ value buffers
  output logic                     val_buf0_ce,
  output logic                     val_buf0_we,
  output logic [7:0]               val_buf0_addr,
  output logic [127:0]             val_buf0_wd,
  input  logic [127:0]             val_buf0_rd,
  output logic                     val_buf1_ce,
  output logic                     val_buf1_we,
  output logic [7:0]               val_buf1_addr,
  output logic [127:0]             val_buf1_wd,
  input  logic [127:0]             val_buf1_rd,
  output logic                     val_buf2_ce,
  output logic                     val_buf2_we,
  output logic [7:0]               val_buf2_addr,
  output logic [127:0]             val_buf2_wd,
  input  logic [127:0]             val_buf2_rd,
  output logic                     val_buf3_ce,
  output logic                     val_buf3_we,
  output logic [7:0]               val_buf3_addr,
  output logic [127:0]             val_buf3_wd,
  input  logic [127:0]             val_buf3_rd,

  // ------------------------------------------------------------ run tables
  output logic                     val_runs0_ce,
  output logic                     val_runs0_we,
  output logic [7:0]               val_runs0_addr,
  output logic [RUN_WORD_BITS-1:0] val_runs0_wd,
  input  logic [RUN_WORD_BITS-1:0] val_runs0_rd,
  output logic                     val_runs1_ce,
  output logic                     val_runs1_we,
  output logic [7:0]               val_runs1_addr,
  output logic [RUN_WORD_BITS-1:0] val_runs1_wd,
  input  logic [RUN_WORD_BITS-1:0] val_runs1_rd,

  // ------------------------------------------------------------ skip engine
  output logic                     dec_ready,
  output logic                     dec_done,
  output logic                     dec_error,
  output logic [5:0]               dec_width,
  output logic [12:0]              dec_committed,
  input  logic                     page_free,
  input  logic                     desc_rd_req,
  input  logic [7:0]               desc_rd_addr,
  output logic [RUN_WORD_BITS-1:0] desc_rd_data,
  input  logic                     line_rd_req,
  input  logic [7:0]               line_rd_addr,
  output logic [VALUE_LINE_BITS-1:0] line_rd_data,

  // ------------------------------------------------------------ status
  output logic [ERROR_BITS-1:0]    error_event,
  output logic                     busy
);

  // ------------------------------------------------------------ sizes
  localparam int POS_BITS   = 14;
  localparam int LINE_BITS  = 9;
  localparam int RUN_BITS   = 13;
  localparam int LINE_BYTES = VALUE_LINE_BITS / 8;
  localparam int DESC_BITS  = RUN_WORD_BITS / 2;

  localparam logic [POS_BITS-1:0]  SECTION_START = POS_BITS'(8);
  localparam logic [LINE_BITS-1:0] LINES_MAX     = LINE_BITS'(256);

  // Section ends past the page limit are clamped one byte beyond it, so that
  // any run reaching there fails as an overrun.
  localparam logic [POS_BITS-1:0]  SECTION_CLAMP = POS_BITS'(VALUE_PAGE_BYTES + 1);

  // ------------------------------------------------------------ skid register
  logic [STREAM_BITS:0] skid_entry0;
  logic [STREAM_BITS:0] skid_entry1;
  logic                 skid_head;
  logic                 skid_tail;
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic [STREAM_BITS:0] head_beat;
  logic                 head_last;
  logic                 accept;
  logic                 pop;

  assign accept          = s_val_tvalid & s_val_tready;
  assign head_beat       = skid_head ? skid_entry1 : skid_entry0;
  assign head_last       = head_beat[STREAM_BITS];
  assign skid_count_next = skid_count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (accept && !skid_tail)
      skid_entry0 <= {s_val_tlast, s_val_tdata};
    if (accept && skid_tail)
      skid_entry1 <= {s_val_tlast, s_val_tdata};
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_head  <= skid_head ^ pop;
      skid_tail  <= skid_tail ^ accept;
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset)
      s_val_tready <= 1'b0;
    else
      s_val_tready <= skid_count_next != 2'd2;
  end

  // ------------------------------------------------------------ half state
  logic                 load_half;
  logic                 dec_half;
  logic [1:0]           half_started;
  logic [1:0]           half_loaded;
  logic [1:0]           half_done;
  logic [1:0]           half_error;
  logic [LINE_BITS-1:0] half_written  [2];
  logic [5:0]           half_width    [2];
  logic [2:0]           half_vbytes   [2];
  logic [POS_BITS-1:0]  half_end      [2];
  logic [POS_BITS-1:0]  half_pos      [2];
  logic [RUN_BITS-1:0]  half_produced [2];
  logic [RUN_BITS-1:0]  half_committed[2];
  logic [DESC_BITS-1:0] half_even     [2];
  logic [11:0]          words_read;

  // ------------------------------------------------------------ parser state
  logic                       parse_valid;
  logic                       parse_half_q;
  logic [POS_BITS-1:0]        parse_pos;
  logic [VALUE_LINE_BITS-1:0] line_data [2];
  logic                       cur_side;
  logic [VALUE_LINE_BITS-1:0] cur_data;
  logic [LINE_BITS-1:0]       cur_line;
  logic                       cur_ok;
  logic                       cur_pend;
  logic [VALUE_LINE_BITS-1:0] nxt_data;
  logic                       nxt_ok;
  logic                       nxt_pend;
  logic [1:0]                 fetch_valid;
  logic [1:0]                 fetch_dest;

  logic                       seek_valid;
  logic [POS_BITS-1:0]        seek_start;
  logic [12:0]                seek_groups;

  logic                       result_valid;
  logic                       result_half;
  logic                       result_kind;
  logic [19:0]                result_count;
  logic [POS_BITS-1:0]        result_start;
  logic [POS_BITS-1:0]        result_next;
  logic                       result_fast;
  logic [47:0]                result_head;
  logic [1:0]                 result_header_len;
  logic [31:0]                result_value;
  logic [2:0]                 result_vbytes;
  logic [5:0]                 result_width;

  logic                       header_bad_q;

  logic                       write_valid;
  logic                       write_half;
  logic [7:0]                 write_addr;
  logic [RUN_WORD_BITS-1:0]   write_data;
  logic [RUN_BITS-1:0]        write_commit;

  // ------------------------------------------------------------ port requests
  logic       skip_line_read [2];
  logic       parse_line_read[2];
  logic       pop_line_write [2];
  logic       skip_desc_read [2];
  logic       table_write    [2];
  logic       parse_rd_req;
  logic [LINE_BITS-1:0] parse_rd_line;
  logic       parse_rd_grant;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      skip_line_read[h] = line_rd_req && (dec_half == 1'(h));
      skip_desc_read[h] = desc_rd_req && (dec_half == 1'(h));
    end
  end

  // ------------------------------------------------------------ load side
  logic                 load_free;
  logic                 load_over;
  logic                 load_first;
  logic                 pop_write;
  logic [LINE_BITS-1:0] load_line;
  logic [7:0]           head_width;
  logic [31:0]          head_length;
  logic                 head_bad;
  logic [POS_BITS-1:0]  head_end;
  logic [POS_BITS:0]    load_bytes;
  logic                 tlast_overrun;

  assign load_line   = half_written[load_half];
  assign load_free   = !half_loaded[load_half];
  assign load_over   = load_line == LINES_MAX;
  assign load_first  = !half_started[load_half];
  assign pop_write   = !load_over;
  // The input never waits for the parser, so that a page is written in
  // full, and can be decoded, while its headers are still being parsed. A
  // parser that falls behind reads its lines back. Such a read is refused
  // while a beat is written and takes the macro in the next cycle, in which
  // the input holds, so that the write decision depends on flops only.
  logic parse_hold;

  assign pop         = (skid_count != 2'd0) && load_free
                       && !(pop_write && (skip_line_read[load_half] || parse_hold));

  assign head_width  = head_beat[7:0];
  assign head_length = head_beat[63:32];
  assign head_bad    = (head_width == 8'd0) || (head_width > 8'd32) || (head_beat[31:8] != 24'd0);
  assign head_end    = (head_length > 32'(VALUE_PAGE_BYTES - 8)) ? SECTION_CLAMP : POS_BITS'(head_length) + SECTION_START;

  // page end check: the section must lie inside the received page
  assign load_bytes    = {1'b0, load_line + LINE_BITS'(1), 5'd0};
  assign tlast_overrun = (load_first ? (head_bad ? 1'b0 : ({1'b0, head_end} > load_bytes))
                                     : ({1'b0, half_end[load_half]} > load_bytes));

  always_comb begin
    for (int h = 0; h < 2; h++)
      pop_line_write[h] = pop && pop_write && (load_half == 1'(h));
  end

  // ------------------------------------------------------------ half selection
  logic                 work      [2];
  logic [RUN_BITS:0]    slots_used[2];
  logic                 space     [2];
  logic                 roomy     [2];
  logic                 dec_prefer;
  logic                 load_work;
  logic                 target_valid;
  logic                 target_half;
  logic                 switch_ok;
  logic                 switch_wanted;
  logic                 do_switch;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      work[h]       = half_started[h] && !half_done[h] && !half_error[h];
      slots_used[h] = {1'b0, half_produced[h]}
                    + (RUN_BITS+1)'(result_valid && (result_half == 1'(h)))
                    - ((dec_half == 1'(h)) ? {1'b0, words_read, 1'b0} : '0);
    end
  end

  // The table space of each half is registered, so that the count
  // arithmetic stays off the parser's read and step decisions. The use
  // rises by at most one entry per cycle, so a half is marked as having
  // space only while two entries are free.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (logic_reset) begin
        space[h] <= 1'b1;
        roomy[h] <= 1'b1;
      end else begin
        space[h] <= slots_used[h] < (RUN_BITS+1)'(RUN_TABLE_ENTRIES - 1);
        roomy[h] <= slots_used[h] < (RUN_BITS+1)'(RUN_TABLE_ENTRIES - 64);
      end
    end
  end

  // Stay on the decoded half while it has table space, and return to it from
  // the other half only once 64 entries are free, to avoid reloading the
  // line window for every word that the skip engine frees.
  assign load_work    = work[!dec_half] && space[!dec_half];
  assign dec_prefer   = work[dec_half] && space[dec_half]
                        && ((parse_valid && parse_half_q == dec_half)
                            || roomy[dec_half]
                            || !load_work);
  assign target_valid = dec_prefer || load_work;
  assign target_half  = dec_prefer ? dec_half : !dec_half;
  assign switch_ok    = !seek_valid && (fetch_valid == 2'b00);
  assign switch_wanted = target_valid && (!parse_valid || (parse_half_q != target_half));
  assign do_switch     = switch_ok && switch_wanted;

  // ------------------------------------------------------------ parse window
  logic [LINE_BITS-1:0] pos_line;
  logic [4:0]           pos_byte;
  logic [5:0]           ph_width;
  logic [2:0]           ph_vbytes;
  logic [POS_BITS-1:0]  ph_end;
  logic [LINE_BITS-1:0] ph_written;
  logic                 ph_loaded;
  logic                 ph_work;
  logic                 at_end;
  logic                 cur_match;
  logic                 cur_is_last;
  logic                 need_nxt;
  logic                 window_ok;
  logic                 beyond;

  assign pos_line    = parse_pos[POS_BITS-1:5];
  assign pos_byte    = parse_pos[4:0];
  assign ph_width    = half_width[parse_half_q];
  assign ph_vbytes   = half_vbytes[parse_half_q];
  assign ph_end      = half_end[parse_half_q];
  assign ph_written  = half_written[parse_half_q];
  assign ph_loaded   = half_loaded[parse_half_q];
  assign ph_work     = parse_valid && work[parse_half_q] && target_valid && !switch_wanted;
  assign at_end      = parse_pos >= ph_end;
  assign cur_match   = cur_ok && (cur_line == pos_line);
  assign cur_is_last = ph_loaded && (pos_line + LINE_BITS'(1) >= ph_written);
  assign need_nxt    = pos_byte > 5'd25;
  assign window_ok   = cur_match && (!need_nxt || nxt_ok || cur_is_last);
  assign beyond      = ph_work && !seek_valid && !at_end && ph_loaded && (pos_line >= ph_written);

  // ------------------------------------------------------------ header decode
  logic [VALUE_LINE_BITS+63:0] window;
  logic [55:0]          head_bytes;
  logic [7:0]           byte0;
  logic [7:0]           byte1;
  logic [7:0]           byte2;
  logic [1:0]           header_len;
  logic [20:0]          header_value;
  logic                 run_kind;
  logic [19:0]          run_field;
  logic                 groups_small;
  logic [9:0]           small_bytes;
  logic [10:0]          header_end;
  logic [10:0]          rel_next;
  logic                 fast;

  assign cur_data   = line_data[cur_side];
  assign nxt_data   = line_data[!cur_side];
  assign window     = {(nxt_ok ? nxt_data[63:0] : 64'd0), cur_data};
  assign head_bytes = 56'(window >> {pos_byte, 3'd0});
  assign byte0      = head_bytes[7:0];
  assign byte1      = head_bytes[15:8];
  assign byte2      = head_bytes[23:16];

  always_comb begin
    if (!byte0[7])
      header_len = 2'd1;
    else if (!byte1[7])
      header_len = 2'd2;
    else
      header_len = 2'd3;
  end

  always_comb begin
    case (header_len)
      2'd1:    header_value = {14'd0, byte0[6:0]};
      2'd2:    header_value = {7'd0, byte1[6:0], byte0[6:0]};
      default: header_value = {byte2[6:0], byte1[6:0], byte0[6:0]};
    endcase
  end

  assign run_kind     = byte0[0];
  assign run_field    = header_value[20:1];
  assign groups_small = (run_field[19:4] == 16'd0);

  // Small bit-packed runs have up to 15 groups. The byte counts of every
  // group count are formed from the page width, which is steady while the
  // half is parsed, so the loop holds a multiplexer and not a multiplier.
  logic [9:0] group_bytes [16];

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_bytes[g] = 10'(g) * 10'(ph_width);
  end

  assign small_bytes  = group_bytes[run_field[3:0]];
  // The header's end is picked from three sums formed from the position
  // alone, so that the loop holds one adder.
  always_comb begin
    case (header_len)
      2'd1:    header_end = 11'(pos_byte) + 11'd1;
      2'd2:    header_end = 11'(pos_byte) + 11'd2;
      default: header_end = 11'(pos_byte) + 11'd3;
    endcase
  end

  assign rel_next     = header_end + (run_kind ? 11'(small_bytes) : 11'(ph_vbytes));
  assign fast         = (!run_kind || groups_small) && (rel_next[10:6] == 5'd0);

  // ------------------------------------------------------------ parse step
  logic                 result_ready;
  logic                 space_ok;
  logic                 step;
  logic                 finish;
  logic                 finish_flush;
  logic [POS_BITS-1:0]  data_start;
  logic [POS_BITS-1:0]  fast_next;
  logic [LINE_BITS-1:0] next_line;
  logic                 line_cross;
  logic                 line_cross_fill;

  assign space_ok   = space[parse_half_q];
  assign step       = ph_work && !seek_valid && !at_end && window_ok && space_ok && result_ready;
  assign data_start = parse_pos + POS_BITS'(header_len);
  assign next_line  = pos_line + LINE_BITS'(rel_next[5]);
  assign fast_next  = {next_line, rel_next[4:0]};
  assign line_cross      = step && fast && rel_next[5];

  assign finish_flush = half_produced[parse_half_q][0];
  assign finish       = ph_work && !seek_valid && (parse_pos == ph_end)
                        && !(result_valid && result_half == parse_half_q)
                        && (!finish_flush || !write_valid);

  // ------------------------------------------------------------ seek stage
  logic [18:0]          seek_next;
  logic                 seek_overrun;

  assign seek_next    = 19'(seek_start) + 19'(seek_groups) * 19'(ph_width);
  assign seek_overrun = seek_next > 19'(ph_end);

  // ------------------------------------------------------------ result stage
  logic                 result_odd;
  logic                 result_error_header;
  logic                 result_error_overrun;
  logic                 result_error;
  logic                 result_drop;
  logic [DESC_BITS-1:0] result_desc;
  logic [15:0]          result_values;
  logic [31:0]          width_mask;
  logic [31:0]          vbytes_mask;
  logic [RUN_BITS-1:0]  result_index;
  logic                 write_grant;
  logic                 result_commit;

  // The RLE value is selected by header length here, from the header bytes
  // as registered. Selected in the parse step, this multiplexer came last on
  // the window shifter's path and missed setup at SS.
  always_comb begin
    case (result_header_len)
      2'd1:    result_value = result_head[31:0];
      2'd2:    result_value = result_head[39:8];
      default: result_value = result_head[47:16];
    endcase
  end

  assign result_index  = half_produced[result_half];
  assign result_odd    = result_index[0];
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      width_mask[b]  = 6'(b) < result_width;
      vbytes_mask[b] = 6'(b) < {result_vbytes, 3'd0};
    end
  end
  assign result_values = result_kind ? {result_count[12:0], 3'd0} : result_count[15:0];

  assign result_error_header = (result_count == 20'd0)
                             || (header_bad_q)
                             || (!result_kind && (result_count[19:16] != 4'd0))
                             || ( result_kind && (result_count[19:13] != 7'd0))
                             || (!result_kind && ((result_value & ~width_mask & vbytes_mask) != 32'd0));
  assign result_error_overrun = result_fast && (result_next > half_end[result_half]);
  assign result_error = result_error_header || result_error_overrun;
  assign result_drop  = half_error[result_half] || half_done[result_half];
  assign result_desc  = {2'b00, result_start[12:0], result_values, result_kind};
  assign result_commit = result_valid && result_ready && !result_drop && !result_error
                         && !(page_free && (result_half == dec_half));

  assign write_grant  = write_valid && !skip_desc_read[write_half];
  assign result_ready = !result_valid || result_drop || result_error || !result_odd || !write_valid || write_grant;

  always_comb begin
    for (int h = 0; h < 2; h++)
      table_write[h] = write_grant && (write_half == 1'(h));
  end

  // ------------------------------------------------------------ line fetch
  logic                 want_cur;
  logic                 want_nxt;
  logic                 cur_shift;
  logic                 cur_drop;
  logic                 live_cur;
  logic                 live_nxt;
  logic                 live_line_ok;
  logic [LINE_BITS-1:0] nxt_line;

  assign nxt_line     = cur_line + LINE_BITS'(1);
  assign cur_shift    = parse_valid && !switch_wanted && !seek_valid && cur_ok && !cur_match && nxt_ok
                        && (nxt_line == pos_line) && !step;
  assign cur_drop     = parse_valid && !switch_wanted && cur_ok && !cur_match && !(nxt_ok && (nxt_line == pos_line)) && !seek_valid;
  assign want_cur     = ph_work && !seek_valid && !at_end && !cur_ok && !cur_pend && (pos_line < LINES_MAX);
  assign want_nxt     = ph_work && !seek_valid && !at_end && (cur_line == pos_line) && (cur_ok || cur_pend)
                        && !nxt_ok && !nxt_pend && (nxt_line < LINES_MAX);
  assign live_line_ok = pop && pop_write && (parse_half_q == load_half);
  assign live_cur     = want_cur && live_line_ok && (pos_line == load_line);
  assign live_nxt     = want_nxt && live_line_ok && (nxt_line == load_line);

  // A step into the next line before that line has arrived takes the line
  // into the current register directly when it arrives in the same cycle.
  assign line_cross_fill   = line_cross && !nxt_ok && (live_nxt || (fetch_valid[1] && fetch_dest[1]));

  assign parse_rd_req  = (want_cur && (pos_line < ph_written)) || (want_nxt && (nxt_line < ph_written));
  assign parse_rd_line = (want_cur && (pos_line < ph_written)) ? pos_line : nxt_line;
  assign parse_rd_grant = !skip_line_read[parse_half_q] && !pop_line_write[parse_half_q];

  always_ff @(posedge clk) begin
    if (logic_reset)
      parse_hold <= 1'b0;
    else
      parse_hold <= parse_rd_req && !parse_rd_grant && (parse_half_q == load_half);
  end

  always_comb begin
    for (int h = 0; h < 2; h++)
      parse_line_read[h] = parse_rd_req && parse_rd_grant && (parse_half_q == 1'(h));
  end

  // ------------------------------------------------------------ macro ports
  logic [7:0] line_addr [2];
  logic       line_read [2];
  logic       line_write[2];
  logic [7:0] desc_addr [2];

  // ------------------------------------------------------------ read data
  // Packed, so that the two halves' gated clocks do not make it a memory.
  logic [1:0][VALUE_LINE_BITS-1:0] line_q;
  logic [RUN_WORD_BITS-1:0]   desc_q [2];
  logic [1:0]                 skip_line_half;
  logic [1:0]                 skip_desc_half;

  // A macro's rd_out changes only at the edge that ends one of its reads,
  // so each read data group is clocked only in the cycle after a read. The
  // flops of the reads carry no reset, because they only follow the macro
  // pins, which the logic reset has settled by the cycle after it.
  logic [1:0] line_read_done;
  logic       desc_read_done;
  logic       line0_clk;
  logic       line1_clk;
  logic       desc_clk;

  always_ff @(posedge clk) begin
    line_read_done <= {line_read[1], line_read[0]};
    desc_read_done <= skip_desc_read[0] || skip_desc_read[1];
    skip_line_half <= {skip_line_half[0], dec_half};
    skip_desc_half <= {skip_desc_half[0], dec_half};
  end

  skd_clock_gate u_read0_gate (
    .clk         (clk),
    .enable      (line_read_done[0]),
    .test_enable (test_enable),
    .gated_clk   (line0_clk)
  );

  skd_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (line_read_done[1]),
    .test_enable (test_enable),
    .gated_clk   (line1_clk)
  );

  skd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (desc_read_done),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge line0_clk) begin
    line_q[0] <= {val_buf1_rd, val_buf0_rd};
  end

  always_ff @(posedge line1_clk) begin
    line_q[1] <= {val_buf3_rd, val_buf2_rd};
  end

  always_ff @(posedge desc_clk) begin
    desc_q[0] <= val_runs0_rd;
    desc_q[1] <= val_runs1_rd;
  end

  assign line_rd_data = line_q[skip_line_half[1]];
  assign desc_rd_data = desc_q[skip_desc_half[1]];

  // ------------------------------------------------------------ macro pins

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      line_read[h]  = skip_line_read[h] || parse_line_read[h];
      line_write[h] = pop_line_write[h];
      if (skip_line_read[h])
        line_addr[h] = line_rd_addr;
      else if (line_write[h])
        line_addr[h] = load_line[7:0];
      else
        line_addr[h] = parse_rd_line[7:0];
      desc_addr[h] = skip_desc_read[h] ? desc_rd_addr : write_addr;
    end
  end

  assign val_buf0_ce   = line_read[0] || line_write[0];
  assign val_buf0_we   = line_write[0];
  assign val_buf0_addr = line_addr[0];
  assign val_buf0_wd   = head_beat[127:0];
  assign val_buf1_ce   = line_read[0] || line_write[0];
  assign val_buf1_we   = line_write[0];
  assign val_buf1_addr = line_addr[0];
  assign val_buf1_wd   = head_beat[255:128];
  assign val_buf2_ce   = line_read[1] || line_write[1];
  assign val_buf2_we   = line_write[1];
  assign val_buf2_addr = line_addr[1];
  assign val_buf2_wd   = head_beat[127:0];
  assign val_buf3_ce   = line_read[1] || line_write[1];
  assign val_buf3_we   = line_write[1];
  assign val_buf3_addr = line_addr[1];
  assign val_buf3_wd   = head_beat[255:128];

  assign val_runs0_ce   = skip_desc_read[0] || table_write[0];
  assign val_runs0_we   = table_write[0];
  assign val_runs0_addr = desc_addr[0];
  assign val_runs0_wd   = write_data;
  assign val_runs1_ce   = skip_desc_read[1] || table_write[1];
  assign val_runs1_we   = table_write[1];
  assign val_runs1_addr = desc_addr[1];
  assign val_runs1_wd   = write_data;

  // ------------------------------------------------------------ errors
  logic [1:0] set_error;
  logic [1:0] set_done;
  logic       event_header;
  logic       event_overrun;
  logic       event_limit;
  logic       seek_error;
  logic       result_past_end;

  assign seek_error = seek_valid && seek_overrun && !half_error[parse_half_q]
                      && !(result_valid && result_half == parse_half_q && result_error);

  // A run that passes the section end is an overrun even when the bytes read
  // past the end also fail its header checks. A varint of over three bytes
  // passes it when its fourth byte would, and more than 8,191 groups exceed
  // any section.
  assign result_past_end = header_bad_q ? (result_start >= half_end[result_half])
                                        : (result_error_overrun || (result_kind && (result_count[19:13] != 7'd0)));

  always_comb begin
    event_header  = 1'b0;
    event_overrun = 1'b0;
    event_limit   = 1'b0;
    set_error     = 2'b00;
    set_done      = 2'b00;

    // page header and page end
    if (pop && load_first && head_bad) begin
      event_header         = 1'b1;
      set_error[load_half] = 1'b1;
    end
    if (pop && load_over && !half_error[load_half]) begin
      event_limit          = 1'b1;
      set_error[load_half] = 1'b1;
    end
    if (pop && head_last && pop_write && tlast_overrun && !half_error[load_half] && !(load_first && head_bad)) begin
      event_overrun        = 1'b1;
      set_error[load_half] = 1'b1;
    end

    // run headers
    if (result_valid && !result_drop && result_error) begin
      event_header           = event_header  | result_error_header;
      event_overrun          = event_overrun | result_past_end;
      set_error[result_half] = 1'b1;
    end
    if (seek_error) begin
      event_overrun           = 1'b1;
      set_error[parse_half_q] = 1'b1;
    end
    if (beyond && !half_error[parse_half_q]) begin
      event_overrun           = 1'b1;
      set_error[parse_half_q] = 1'b1;
    end

    if (finish)
      set_done[parse_half_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      error_event <= '0;
    else begin
      error_event                  <= '0;
      error_event[ERR_VAL_HEADER]  <= event_header;
      error_event[ERR_VAL_OVERRUN] <= event_overrun;
      error_event[ERR_LIMIT]       <= event_limit;
    end
  end

  // ------------------------------------------------------------ half registers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      load_half    <= 1'b0;
      dec_half     <= 1'b0;
      half_started <= '0;
      half_loaded  <= '0;
      half_done    <= '0;
      half_error   <= '0;
      words_read   <= '0;
      for (int h = 0; h < 2; h++) begin
        half_written[h]   <= '0;
        half_produced[h]  <= '0;
        half_committed[h] <= '0;
        half_pos[h]       <= SECTION_START;
        half_width[h]     <= 6'd1;
        half_vbytes[h]    <= 3'd1;
        half_end[h]       <= SECTION_START;
      end
    end else begin
      half_error <= half_error | set_error;
      half_done  <= half_done | set_done;

      // The parse position is saved a cycle late, which is soon enough,
      // because it is read only when the parser moves to the other half and
      // no step is taken in that cycle.
      if (parse_valid)
        half_pos[parse_half_q] <= parse_pos;

      // load
      if (pop) begin
        half_started[load_half] <= 1'b1;
        if (pop_write)
          half_written[load_half] <= load_line + LINE_BITS'(1);
        if (load_first) begin
          half_width[load_half]  <= head_width[5:0];
          half_vbytes[load_half] <= 3'((head_width[5:0] + 6'd7) >> 3);
          half_end[load_half]    <= head_end;
          half_pos[load_half]    <= SECTION_START;
        end
        if (head_last) begin
          half_loaded[load_half] <= 1'b1;
          load_half              <= !load_half;
        end
      end

      // descriptors
      if (result_commit) begin
        half_produced[result_half] <= result_index + RUN_BITS'(1);
        if (!result_odd)
          half_even[result_half] <= result_desc;
      end
      if (write_grant)
        half_committed[write_half] <= write_commit;
      if (skip_desc_read[dec_half])
        words_read <= words_read + 12'd1;

      // decoded page done
      if (page_free) begin
        dec_half               <= !dec_half;
        words_read             <= '0;
        half_started[dec_half] <= 1'b0;
        half_loaded[dec_half]  <= 1'b0;
        half_done[dec_half]    <= 1'b0;
        half_error[dec_half]   <= 1'b0;
        half_written[dec_half] <= '0;
        half_produced[dec_half]  <= '0;
        half_committed[dec_half] <= '0;
        half_pos[dec_half]       <= SECTION_START;
      end
    end
  end

  // ------------------------------------------------------------ parser registers
  logic parse_drop;

  assign parse_drop = page_free && parse_valid && (parse_half_q == dec_half);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      parse_valid  <= 1'b0;
      parse_half_q <= 1'b0;
      parse_pos    <= SECTION_START;
      cur_ok       <= 1'b0;
      cur_pend     <= 1'b0;
      cur_line     <= '0;
      nxt_ok       <= 1'b0;
      nxt_pend     <= 1'b0;
      fetch_valid  <= 2'b00;
      fetch_dest   <= 2'b00;
      seek_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else if (parse_drop) begin
      parse_valid  <= 1'b0;
      cur_ok       <= 1'b0;
      cur_pend     <= 1'b0;
      nxt_ok       <= 1'b0;
      nxt_pend     <= 1'b0;
      fetch_valid  <= 2'b00;
      seek_valid   <= 1'b0;
    end else begin
      // read pipeline: issue, macro, data register
      fetch_valid <= {fetch_valid[0], parse_rd_req && parse_rd_grant};
      fetch_dest  <= {fetch_dest[0], !(want_cur && (pos_line < ph_written))};

      if (do_switch) begin
        parse_valid  <= 1'b1;
        parse_half_q <= target_half;
        parse_pos    <= half_pos[target_half];
        cur_ok       <= 1'b0;
        cur_pend     <= 1'b0;
        nxt_ok       <= 1'b0;
        nxt_pend     <= 1'b0;
        seek_valid   <= 1'b0;
      end else if (!target_valid && switch_ok) begin
        parse_valid  <= 1'b0;
        cur_ok       <= 1'b0;
        cur_pend     <= 1'b0;
        nxt_ok       <= 1'b0;
        nxt_pend     <= 1'b0;
      end else begin
        // arriving lines
        if (fetch_valid[1] && !fetch_dest[1]) begin
          cur_ok   <= 1'b1;
          cur_pend <= 1'b0;
        end
        if (fetch_valid[1] && fetch_dest[1]) begin
          nxt_ok   <= 1'b1;
          nxt_pend <= 1'b0;
        end

        // requests
        if (parse_rd_req && parse_rd_grant) begin
          if (want_cur && (pos_line < ph_written)) begin
            cur_pend <= 1'b1;
            cur_line <= pos_line;
          end else
            nxt_pend <= 1'b1;
        end
        if (live_cur) begin
          cur_ok   <= 1'b1;
          cur_line <= pos_line;
        end
        if (live_nxt)
          nxt_ok <= 1'b1;

        // window moves
        if (cur_shift) begin
          cur_line <= nxt_line;
          nxt_ok   <= 1'b0;
        end
        if (cur_drop) begin
          cur_ok      <= 1'b0;
          nxt_ok      <= 1'b0;
          cur_pend    <= 1'b0;
          nxt_pend    <= 1'b0;
          fetch_valid <= 2'b00;
        end

        // header loop
        if (seek_valid) begin
          seek_valid <= 1'b0;
          parse_pos  <= seek_next[POS_BITS-1:0];
        end else if (step) begin
          // A run that needs the seek leaves a meaningless position for
          // its seek cycle, which nothing reads, so that the position
          // multiplexer does not wait for the run kind.
          parse_pos  <= fast_next;
          seek_valid <= !fast;
          if (line_cross) begin
            cur_line <= nxt_line;
            cur_ok   <= nxt_ok || line_cross_fill;
            nxt_ok   <= 1'b0;
            nxt_pend <= 1'b0;
            if (!nxt_ok && !line_cross_fill)
              fetch_valid <= 2'b00;
          end
        end
      end

    end

    // result stage
    if (logic_reset)
      result_valid <= 1'b0;
    else if (result_ready)
      result_valid <= step && !parse_drop;
    else if (page_free && (result_half == dec_half))
      result_valid <= 1'b0;
  end

  // ------------------------------------------------------------ line registers
  // The two line registers swap roles when the parser moves to the next
  // line, so that the header loop ends at one select flop and not at the
  // enables of a whole line.
  always_ff @(posedge clk) begin
    if (logic_reset)
      cur_side <= 1'b0;
    else if (cur_shift || line_cross)
      cur_side <= !cur_side;
  end

  // The arriving beat is copied whenever it is the parser's current or next
  // line, whether it is written this cycle or not. The line being written
  // is never held with its valid flag set, so the copy harms nothing, and
  // it keeps the input arbitration off the enables. The valid flags follow
  // live_cur and live_nxt exactly.
  logic capture_ok;
  logic capture_cur;
  logic capture_nxt;

  assign capture_ok  = (skid_count != 2'd0) && load_free && pop_write && (parse_half_q == load_half);
  assign capture_cur = capture_ok && (pos_line == load_line);
  assign capture_nxt = capture_ok && (nxt_line == load_line);

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if ((capture_cur && (cur_side == 1'(side))) || (capture_nxt && (cur_side != 1'(side))))
        line_data[side] <= head_beat[STREAM_BITS-1:0];
      if (fetch_valid[1] && ((cur_side ^ fetch_dest[1]) == 1'(side)))
        line_data[side] <= line_q[parse_half_q];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      seek_start <= data_start;
      seek_groups <= run_field[12:0];
    end
    // The result fields load in every cycle in which the stage can take a
    // run, and only result_valid follows the step, which keeps the step's
    // decode off some 140 load enables. Every reader of a field is gated by
    // result_valid.
    if (result_ready) begin
      result_half       <= parse_half_q;
      result_kind       <= run_kind;
      result_count      <= run_field;
      result_start      <= data_start;
      result_next       <= fast_next;
      result_fast       <= fast;
      result_head       <= head_bytes[55:8];
      result_header_len <= header_len;
      result_vbytes     <= ph_vbytes;
      result_width      <= ph_width;
      header_bad_q      <= byte0[7] && byte1[7] && byte2[7];
    end
  end

  // ------------------------------------------------------------ table writes
  always_ff @(posedge clk) begin
    if (logic_reset)
      write_valid <= 1'b0;
    else if (result_commit && result_odd) begin
      write_valid <= 1'b1;
    end else if (finish && finish_flush && !parse_drop) begin
      write_valid <= 1'b1;
    end else if (write_grant || (page_free && write_half == dec_half))
      write_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_commit && result_odd) begin
      write_half   <= result_half;
      write_addr   <= result_index[8:1];
      write_data   <= {result_desc, half_even[result_half]};
      write_commit <= result_index + RUN_BITS'(1);
    end else if (finish && finish_flush) begin
      write_half   <= parse_half_q;
      write_addr   <= half_produced[parse_half_q][8:1];
      write_data   <= {{DESC_BITS{1'b0}}, half_even[parse_half_q]};
      write_commit <= half_produced[parse_half_q];
    end
  end

  // ------------------------------------------------------------ outputs
  assign dec_ready     = half_loaded[dec_half];
  assign dec_done      = (half_done[dec_half] && !(write_valid && (write_half == dec_half))) || half_error[dec_half];
  assign dec_error     = half_error[dec_half];
  assign dec_width     = half_width[dec_half];
  assign dec_committed = half_committed[dec_half];
  assign busy          = (half_started != 2'b00) || (skid_count != 2'd0);

  // ------------------------------------------------------------ checks
  // A read data register is compared with its macro's rd_out only after
  // the first read since reset, because both start with any value.
  logic [1:0] line_seen;
  logic       desc_seen;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      line_seen <= 2'b00;
      desc_seen <= 1'b0;
    end else begin
      line_seen <= line_seen | line_read_done;
      desc_seen <= desc_seen | desc_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(line_read[0] && line_write[0]));
      assert (!(line_read[1] && line_write[1]));
      assert (!(skip_desc_read[0] && table_write[0]));
      assert (!(skip_desc_read[1] && table_write[1]));
      assert (line_read_done[0] || !line_seen[0] || line_q[0] === {val_buf1_rd, val_buf0_rd})
        else $error("value read data of half A changed with its gate closed");
      assert (line_read_done[1] || !line_seen[1] || line_q[1] === {val_buf3_rd, val_buf2_rd})
        else $error("value read data of half B changed with its gate closed");
      assert (desc_read_done || !desc_seen || desc_q[0] === val_runs0_rd)
        else $error("run table A read data changed with their gate closed");
      assert (desc_read_done || !desc_seen || desc_q[1] === val_runs1_rd)
        else $error("run table B read data changed with their gate closed");
    end
  end

endmodule
