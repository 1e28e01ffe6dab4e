// ============================================================================
// skd_level_decoder.sv  --  level page buffer, level parsers, chunk queue
// ============================================================================

module skd_level_decoder
  import skd_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_reset,
  input  logic                   logic_reset,
  input  logic                   test_enable,

  input  logic [255:0]           s_lvl_tdata,
  input  logic                   s_lvl_tvalid,
  output logic                   s_lvl_tready,
  input  logic                   s_lvl_tlast,

  output logic                   lvl_buf0_ce,
  output logic                   lvl_buf0_we,
  output logic [7:0]             lvl_buf0_addr,
  output logic [127:0]           lvl_buf0_wd,
  input  logic [127:0]           lvl_buf0_rd,
  output logic                   lvl_buf1_ce,
  output logic                   lvl_buf1_we,
  output logic [7:0]             lvl_buf1_addr,
  output logic [127:0]           lvl_buf1_wd,
  input  logic [127:0]           lvl_buf1_rd,

  output logic                   chunk_valid,
  input  logic                   chunk_ready,
  output logic                   chunk_uniform,
  output logic [15:0]            chunk_count,
  output logic [7:0]             chunk_row_start,
  output logic [7:0]             chunk_defined,
  output logic [14:0]            chunk_row_base,
  output logic [15:0]            chunk_def_base,
  output logic                   chunk_last,
  output logic                   chunk_error,

  output logic [ERROR_BITS-1:0]  error_event,
  output logic                   busy,
  output logic                   idle,
  output logic                   data_enable,
  output logic                   clock_enable
);

  localparam int PAGE_BEATS  = LEVEL_PAGE_BYTES / 32;
  // The segment finder holds the deep chunk queue, so this one only covers
  // the zipper's hand-over.
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // ==========================================================================
  // Input register and buffer writes
  // ==========================================================================

  // A beat fills two buffer lines, low half first, so the port takes one
  // beat every two cycles.
  logic [255:0]      beat_data;
  logic              beat_last;
  logic              beat_valid;
  logic              beat_high;
  logic              tready_q;
  logic              beat_accept;
  logic              beat_done;
  logic              beat_valid_next;
  logic              beat_high_next;

  logic              write_half;
  logic              read_half;
  logic [7:0]        write_beats;
  logic              write_over;
  logic              half_full [0:1];
  logic [7:0]        half_beats [0:1];
  logic              half_limit [0:1];
  logic              write_free;
  logic              write_line_now;

  assign s_lvl_tready    = tready_q;
  assign beat_accept     = s_lvl_tvalid && tready_q;
  assign write_free      = !half_full[write_half];
  assign beat_done       = beat_valid && beat_high;
  assign write_line_now  = beat_valid && write_free && !write_over;
  assign beat_high_next  = beat_accept ? 1'b0 : (beat_valid && write_free && !beat_high);
  assign beat_valid_next = beat_accept || (beat_valid && !beat_done);

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= !beat_valid_next || beat_high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      beat_valid <= 1'b0;
      beat_high  <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      beat_high  <= beat_high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      beat_data <= s_lvl_tdata;
      beat_last <= s_lvl_tlast;
    end
  end

  // page bookkeeping per half
  logic              release_half;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_half    <= 1'b0;
      write_beats   <= 8'd0;
      write_over    <= 1'b0;
      half_full[0]  <= 1'b0;
      half_full[1]  <= 1'b0;
      half_limit[0] <= 1'b0;
      half_limit[1] <= 1'b0;
      half_beats[0] <= 8'd0;
      half_beats[1] <= 8'd0;
    end else begin
      if (release_half) begin
        half_full[read_half] <= 1'b0;
      end
      if (beat_done) begin
        if (beat_last) begin
          half_full[write_half]  <= 1'b1;
          half_limit[write_half] <= write_over;
          half_beats[write_half] <= write_beats + 8'd1;
          write_half             <= !write_half;
          write_beats            <= 8'd0;
          write_over             <= 1'b0;
        end else begin
          write_beats <= write_beats + 8'd1;
          write_over  <= write_over || write_beats == 8'(PAGE_BEATS - 1);
        end
      end
    end
  end

  // ==========================================================================
  // Buffer read port
  // ==========================================================================

  logic              read_grant [0:1];
  logic [7:0]        read_addr [0:1];
  logic              read_request [0:1];
  logic              read_priority;
  logic              pending_valid;
  logic              pending_side;
  logic              returned_valid;
  logic              returned_side;
  logic [127:0]      line_q [0:1];
  logic [127:0]      returned_line;

  assign read_grant[0] = read_request[0] && (!read_request[1] || !read_priority);
  assign read_grant[1] = read_request[1] && (!read_request[0] || read_priority);

  always_comb begin
    lvl_buf0_ce   = 1'b0;
    lvl_buf0_we   = 1'b0;
    lvl_buf0_addr = read_grant[1] ? read_addr[1] : read_addr[0];
    lvl_buf0_wd   = beat_high ? beat_data[255:128] : beat_data[127:0];
    lvl_buf1_ce   = 1'b0;
    lvl_buf1_we   = 1'b0;
    lvl_buf1_addr = lvl_buf0_addr;
    lvl_buf1_wd   = lvl_buf0_wd;
    if (read_grant[0] || read_grant[1]) begin
      if (read_half) begin
        lvl_buf1_ce = 1'b1;
      end else begin
        lvl_buf0_ce = 1'b1;
      end
    end
    if (write_line_now) begin
      if (write_half) begin
        lvl_buf1_ce   = 1'b1;
        lvl_buf1_we   = 1'b1;
        lvl_buf1_addr = {write_beats[6:0], beat_high};
      end else begin
        lvl_buf0_ce   = 1'b1;
        lvl_buf0_we   = 1'b1;
        lvl_buf0_addr = {write_beats[6:0], beat_high};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_priority  <= 1'b0;
      pending_valid  <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      if (read_grant[0] || read_grant[1]) begin
        read_priority <= read_grant[0];
      end
      pending_valid  <= read_grant[0] || read_grant[1];
      returned_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant[0] || read_grant[1]) begin
      pending_side <= read_grant[1];
    end
    if (pending_valid) begin
      returned_side <= pending_side;
    end
  end

  // ------------------------------------------------------------ data gate
  // The line registers, read data and chunk queue are clocked only when one
  // of them can load. The enable is a superset of their load conditions,
  // built from flops alone, so each register keeps its own condition.
  logic              data_clk;
  logic              side_pop [0:1];
  logic              side_push [0:1];
  logic              side_crossed [0:1];

  skd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // read data registered beside each macro
  always_ff @(posedge data_clk) begin
    if (pending_valid && !read_half) begin
      line_q[0] <= lvl_buf0_rd;
    end
    if (pending_valid && read_half) begin
      line_q[1] <= lvl_buf1_rd;
    end
  end

  assign returned_line = line_q[read_half];

  // ==========================================================================
  // Page control
  // ==========================================================================

  typedef enum logic [2:0] {
    PAGE_IDLE,
    PAGE_HEADER,
    PAGE_RUN,
    PAGE_FINAL,
    PAGE_ERROR,
    PAGE_WAIT
  } page_state_t;

  page_state_t       page_state;
  logic [15:0]       entries;
  logic [16:0]       entries_limit;
  logic [2:0]        width [0:1];
  logic [3:0]        max_def;
  logic [12:0]       page_bytes;
  logic [ERROR_BITS-1:0] page_cause;
  logic              start_sides;
  logic              stop_sides;

  // header fields, from the first line held by the repetition parser
  logic [95:0]       header_line;
  logic              header_ready;
  logic [15:0]       header_entries;
  logic [7:0]        header_rep_byte;
  logic [7:0]        header_def_byte;
  logic [7:0]        header_max_byte;
  logic [23:0]       header_reserved;
  logic [31:0]       header_rep_length;
  logic              header_bad;
  logic [13:0]       rep_end;
  logic [13:0]       def_field_end;

  assign header_entries    = header_line[15:0];
  assign header_rep_byte   = header_line[23:16];
  assign header_def_byte   = header_line[31:24];
  assign header_max_byte   = header_line[39:32];
  assign header_reserved   = header_line[63:40];
  assign header_rep_length = header_line[95:64];
  assign rep_end           = 14'd12 + header_rep_length[13:0];
  assign def_field_end     = rep_end + 14'd4;

  always_comb begin
    header_bad = header_entries == 16'd0 ||
                 header_rep_byte > 8'd4 ||
                 header_def_byte > 8'd4 ||
                 header_max_byte > 8'd15 ||
                 (header_max_byte[3:0] >> header_def_byte[2:0]) != 4'd0 ||
                 header_reserved != 24'd0 ||
                 header_rep_length[31:13] != 19'd0 ||
                 (header_rep_byte == 8'd0 && header_rep_length != 32'd0) ||
                 def_field_end > {1'b0, page_bytes};
  end

  // ==========================================================================
  // Level parsers (0: repetition, 1: definition)
  // ==========================================================================

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_LENGTH,
    PARSE_HEADER,
    PARSE_GROUPS,
    PARSE_DONE
  } parse_state_t;

  logic              side_piece_valid [0:1];
  logic              side_piece_uniform [0:1];
  logic [15:0]       side_piece_count [0:1];
  logic [7:0]        side_piece_bits [0:1];
  logic              side_piece_take [0:1];
  logic              side_done [0:1];
  logic              side_count_bad [0:1];
  logic              side_header_error [0:1];
  logic              side_overrun_error [0:1];
  logic [127:0]      side_first_line [0:1];
  logic              side_has_line [0:1];

  for (genvar side = 0; side < 2; side++) begin : g_parse

    parse_state_t      state;
    logic [12:0]       ptr;
    logic [12:0]       end_ptr;
    logic [12:0]       groups_left;
    logic [16:0]       produced;
    logic [127:0]      line0;
    logic [127:0]      line1;
    logic [1:0]        line_count;
    logic [1:0]        inflight;
    logic [7:0]        fetch_line;
    logic              header_error;
    logic              overrun_error;
    // Two pieces are queued, so a parse step never waits on the zipper.
    logic [1:0]        pieces;
    logic              piece_uniform [0:1];
    logic [15:0]       piece_count [0:1];
    logic [7:0]        piece_bits [0:1];

    // Byte window at the parse pointer. A line is dropped one cycle after
    // the pointer leaves it (crossed), so the 128 line enables depend on a
    // register and not on this cycle's run header.
    logic              crossed;
    logic [4:0]        offset;
    logic [255:0]      pair;
    logic [31:0]       bytes;
    logic [5:0]        avail;
    logic [2:0]        need;
    logic              window_ok;

    assign offset    = {crossed, ptr[3:0]};
    assign pair      = {line1, line0};
    assign bytes     = crossed ? 32'(line1 >> {ptr[3:0], 3'b000}) : 32'(pair >> {ptr[3:0], 3'b000});
    assign avail     = line_count == 2'd2 ? 6'd32 - {1'b0, offset} :
                       line_count == 2'd1 ? 6'd16 - {1'b0, offset} : 6'd0;
    assign need      = state == PARSE_GROUPS ? width[side] : 3'd4;
    assign window_ok = avail >= {3'd0, need};

    // Bytes left in the section, formed beside the byte window so that the
    // overrun checks compare only three bits after the run header.
    logic [13:0]       end_left;
    logic [2:0]        end_room;

    assign end_left  = {1'b0, end_ptr} - {1'b0, ptr};
    assign end_room  = end_left[13] ? 3'd0 : (end_left[12:3] != 10'd0 ? 3'd7 : end_left[2:0]);

    // run header
    logic [1:0]        header_length;
    logic [20:0]       run_header;
    logic              header_long;
    logic              run_rle;
    logic [19:0]       run_number;
    logic [7:0]        run_value;
    logic              run_bad;
    logic [2:0]        run_bytes;
    logic              value_match;

    always_comb begin
      header_long   = 1'b0;
      header_length = 2'd1;
      run_header    = {14'd0, bytes[6:0]};
      run_value     = bytes[15:8];
      if (bytes[7]) begin
        header_length = 2'd2;
        run_header    = {7'd0, bytes[14:8], bytes[6:0]};
        run_value     = bytes[23:16];
        if (bytes[15]) begin
          header_length = 2'd3;
          run_header    = {bytes[22:16], bytes[14:8], bytes[6:0]};
          run_value     = bytes[31:24];
          header_long   = bytes[23];
        end
      end
      run_rle    = !run_header[0];
      run_number = run_header[20:1];
      run_bytes  = {1'b0, header_length} + {2'd0, run_rle};
      run_bad    = header_long || run_number == 20'd0 ||
                   (run_rle && run_number[19:16] != 4'd0) ||
                   (!run_rle && run_number[19:13] != 7'd0) ||
                   (run_rle && (run_value >> width[side]) != 8'd0);
      value_match = side == 0 ? run_value[3:0] == 4'd0 : run_value[3:0] == max_def;
    end

    // group of eight levels
    logic [7:0]        group_match;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        logic [3:0] level;
        case (width[side])
          3'd1:    level = {3'd0, bytes[i]};
          3'd2:    level = {2'd0, bytes[2 * i +: 2]};
          3'd3:    level = {1'd0, bytes[3 * i +: 3]};
          default: level = bytes[4 * i +: 4];
        endcase
        group_match[i] = side == 0 ? level == 4'd0 : level == max_def;
      end
    end

    // section length word of the definition side
    logic [31:0]       length_word;
    logic [13:0]       length_end;
    logic              length_bad;

    assign length_word = bytes;
    assign length_end  = {1'b0, ptr} + 14'd4 + length_word[13:0];
    assign length_bad  = length_word[31:13] != 19'd0 || length_end > {1'b0, page_bytes} ||
                         (width[side] == 3'd0 && length_word != 32'd0);

    // one parse step
    logic              piece_free;
    logic              piece_push;
    logic              push_slot;
    logic              step;
    logic [2:0]        consumed;
    logic              make_piece;
    logic              header_fail;
    logic              overrun_fail;
    parse_state_t      state_next;
    logic              pop_line;
    logic              push_line;

    assign piece_free = pieces != 2'd2;

    always_comb begin
      step         = 1'b0;
      consumed     = 3'd0;
      make_piece   = 1'b0;
      header_fail  = 1'b0;
      overrun_fail = 1'b0;
      state_next   = state;
      if (!stop_sides && !header_error && !overrun_error) begin
        case (state)
          PARSE_LENGTH: begin
            if (window_ok) begin
              step        = 1'b1;
              consumed    = 3'd4;
              header_fail = length_bad;
              if (width[side] == 3'd0 || length_word == 32'd0) begin
                state_next = PARSE_DONE;
              end else begin
                state_next = PARSE_HEADER;
              end
            end
          end
          PARSE_HEADER: begin
            if (ptr == end_ptr) begin
              state_next = PARSE_DONE;
            end else if (window_ok && piece_free) begin
              step         = 1'b1;
              // A run that passes the section end is an overrun even when the
              // bytes past the end also fail its header checks. A varint of
              // over three bytes passes it when its fourth byte would, and
              // more than 8,191 groups exceed any section.
              header_fail  = run_bad;
              overrun_fail = header_long ? (end_room < 3'd4)
                                         : (run_bytes > end_room || (!run_rle && run_number[19:13] != 7'd0));
              if (run_rle) begin
                consumed   = run_bytes;
                make_piece = 1'b1;
              end else begin
                consumed   = {1'b0, header_length};
                state_next = PARSE_GROUPS;
              end
            end
          end
          PARSE_GROUPS: begin
            if (window_ok && piece_free) begin
              step         = 1'b1;
              overrun_fail = width[side] > end_room;
              consumed     = width[side];
              make_piece   = 1'b1;
              if (groups_left == 13'd1) begin
                state_next = PARSE_HEADER;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end

    assign pop_line    = crossed;
    assign push_line   = returned_valid && returned_side == 1'(side) && !stop_sides;

    // fetches run two lines ahead of the parse pointer
    logic              fetch_want;

    // the repetition side also fetches the page's first line for the header
    assign fetch_want          = (state == PARSE_LENGTH || state == PARSE_HEADER || state == PARSE_GROUPS ||
                                  (side == 0 && page_state == PAGE_HEADER)) &&
                                 !stop_sides && ({1'b0, line_count} + {1'b0, inflight}) < 3'd2;
    assign read_request[side]  = fetch_want;
    assign read_addr[side]     = fetch_line;

    always_ff @(posedge clk) begin
      if (logic_reset || stop_sides) begin
        state         <= PARSE_IDLE;
        ptr           <= 13'd0;
        fetch_line    <= 8'd0;
        line_count    <= 2'd0;
        crossed       <= 1'b0;
        inflight      <= 2'd0;
        header_error  <= 1'b0;
        overrun_error <= 1'b0;
        pieces        <= 2'd0;
        produced      <= 17'd0;
      end else begin
        if (start_sides) begin
          if (side == 0) begin
            if (header_rep_byte == 8'd0) begin
              state <= PARSE_DONE;
            end else begin
              state <= PARSE_HEADER;
            end
            ptr        <= 13'd12;
            end_ptr    <= rep_end[12:0];
          end else begin
            state      <= PARSE_LENGTH;
            ptr        <= rep_end[12:0];
            line_count <= 2'd0;
            crossed    <= 1'b0;
            inflight   <= 2'd0;
            fetch_line <= rep_end[11:4];
          end
        end else begin
          state <= state_next;
          if (header_fail) begin
            header_error <= 1'b1;
          end
          if (overrun_fail) begin
            overrun_error <= 1'b1;
          end
          // A failed step still moves the pointer and pushes its piece. The
          // error flag stops the parser and the zipper at the next edge, so
          // the fail checks stay off the pointer, state and piece registers.
          if (step) begin
            ptr <= ptr + {10'd0, consumed};
            if (state == PARSE_LENGTH) begin
              end_ptr <= length_end[12:0];
            end
            if (state == PARSE_HEADER && !run_rle) begin
              groups_left <= run_number[12:0];
            end
            if (state == PARSE_GROUPS) begin
              groups_left <= groups_left - 13'd1;
            end
          end
        end

        // line queue
        if (!start_sides || side == 0) begin
          if (read_grant[side]) begin
            fetch_line <= fetch_line + 8'd1;
          end
          inflight   <= inflight + {1'b0, read_grant[side]} - {1'b0, push_line};
          line_count <= line_count + {1'b0, push_line} - {1'b0, pop_line};
          crossed    <= !crossed && step && ({1'b0, ptr[3:0]} + {2'd0, consumed} > 5'd15);
        end

        // piece queue
        pieces <= pieces + {1'b0, piece_push} - {1'b0, side_piece_take[side]};
        if (piece_push) begin
          produced <= produced + (state == PARSE_GROUPS ? 17'd8 : {1'b0, run_number[15:0]});
        end
        if (state != PARSE_IDLE && produced >= entries_limit) begin
          overrun_error <= 1'b1;
        end
      end
    end

    // line0 holds the line of the parse pointer, line1 the one after it
    always_ff @(posedge data_clk) begin
      if (pop_line) begin
        line0 <= (line_count == 2'd2) ? line1 : returned_line;
        if (push_line) begin
          line1 <= returned_line;
        end
      end else if (push_line) begin
        if (line_count == 2'd0) begin
          line0 <= returned_line;
        end else begin
          line1 <= returned_line;
        end
      end
    end

    assign piece_push = make_piece;
    assign push_slot  = pieces == 2'd2 || (pieces == 2'd1 && !side_piece_take[side]);

    always_ff @(posedge clk) begin
      if (side_piece_take[side]) begin
        piece_uniform[0] <= piece_uniform[1];
        piece_count[0]   <= piece_count[1];
        piece_bits[0]    <= piece_bits[1];
      end
      if (piece_push) begin
        piece_uniform[push_slot] <= state == PARSE_HEADER;
        piece_count[push_slot]   <= state == PARSE_HEADER ? run_number[15:0] : 16'd8;
        piece_bits[push_slot]    <= state == PARSE_HEADER ? {7'd0, value_match} : group_match;
      end
    end

    assign side_piece_valid[side]   = pieces != 2'd0;
    assign side_piece_uniform[side] = piece_uniform[0];
    assign side_piece_count[side]   = piece_count[0];
    assign side_piece_bits[side]    = piece_bits[0];
    // registered end flags
    logic              settled;
    logic              count_bad;

    always_ff @(posedge clk) begin
      if (logic_reset || stop_sides) begin
        settled   <= 1'b0;
        count_bad <= 1'b0;
      end else begin
        settled   <= state == PARSE_DONE && pieces == 2'd0;
        count_bad <= width[side] != 3'd0 && produced < {1'b0, entries};
      end
    end

    assign side_pop[side]           = pop_line;
    assign side_push[side]          = push_line;
    assign side_crossed[side]       = crossed;
    assign side_done[side]          = settled;
    assign side_count_bad[side]     = count_bad;
    assign side_header_error[side]  = header_error;
    assign side_overrun_error[side] = overrun_error;
    assign side_first_line[side]    = line0;
    assign side_has_line[side]      = line_count != 2'd0;

  end

  assign header_line  = side_first_line[0][95:0];
  assign header_ready = side_has_line[0];

  // ==========================================================================
  // Zipper: both level streams into chunks
  // ==========================================================================

  logic              head_valid [0:1];
  logic              head_uniform [0:1];
  logic [15:0]       head_count [0:1];
  logic [7:0]        head_bits [0:1];
  logic              head_fixed [0:1];
  logic [15:0]       entries_left;

  logic              zip_valid;
  logic              zip_uniform;
  logic [15:0]       zip_count;
  logic [7:0]        zip_row_start;
  logic [7:0]        zip_defined;
  logic              zip_last;
  logic              zip_error;
  logic              zip_take;
  logic              zip_free;

  assign zip_free      = !zip_valid || zip_take;

  logic              zip_step;
  logic              zip_stop;
  logic [15:0]       rep_count;
  logic [15:0]       def_count;
  logic [15:0]       rep_minus_def;
  logic [16:0]       def_minus_rep;
  logic [16:0]       left_minus_rep;
  logic [16:0]       left_minus_def;
  logic              rep_first;
  logic              page_final;
  logic [15:0]       run_size;
  logic [15:0]       zip_size;
  logic [15:0]       rep_count_next;
  logic [15:0]       def_count_next;
  logic [15:0]       left_next;
  logic              zip_uniform_now;
  logic [7:0]        size_mask;
  logic [7:0]        rep_bits_now;
  logic [7:0]        def_bits_now;

  assign rep_count      = head_fixed[0] ? 16'hffff : head_count[0];
  assign def_count      = head_fixed[1] ? 16'hffff : head_count[1];
  assign rep_minus_def  = rep_count - def_count;
  assign def_minus_rep  = {1'b0, def_count} - {1'b0, rep_count};
  assign left_minus_rep = {1'b0, entries_left} - {1'b0, rep_count};
  assign left_minus_def = {1'b0, entries_left} - {1'b0, def_count};

  // The head loop compares the two level runs only. The page end is a
  // separate test on the chunk size, because the heads are dropped once
  // the last entry has been zipped.
  assign rep_first      = !def_minus_rep[16];
  assign run_size       = rep_first ? rep_count : def_count;
  assign rep_count_next = rep_first ? 16'd0 : rep_minus_def;
  assign def_count_next = rep_first ? def_minus_rep[15:0] : 16'd0;
  assign page_final     = rep_first ? (left_minus_rep[16] || left_minus_rep[15:0] == 16'd0)
                                    : (left_minus_def[16] || left_minus_def[15:0] == 16'd0);
  assign zip_size       = page_final ? entries_left : run_size;
  assign left_next      = page_final ? 16'd0 : (rep_first ? left_minus_rep[15:0] : left_minus_def[15:0]);

  assign zip_uniform_now = (head_fixed[0] || head_uniform[0]) && (head_fixed[1] || head_uniform[1]);
  assign size_mask       = 8'hff >> (4'd8 - (zip_size[15:3] != 13'd0 ? 4'd8 : zip_size[3:0]));
  assign rep_bits_now    = head_fixed[0] ? 8'hff : (head_uniform[0] ? {8{head_bits[0][0]}} : head_bits[0]);
  assign def_bits_now    = head_fixed[1] ? 8'hff : (head_uniform[1] ? {8{head_bits[1][0]}} : head_bits[1]);

  // A piece pushed by a failed parse step is never zipped.
  assign zip_stop = side_header_error[0] || side_header_error[1] ||
                    side_overrun_error[0] || side_overrun_error[1];
  assign zip_step = page_state == PAGE_RUN && zip_free && entries_left != 16'd0 && !zip_stop &&
                    (head_fixed[0] || head_valid[0]) && (head_fixed[1] || head_valid[1]);

  // Heads take the next piece as soon as they empty. After the last entry
  // the rest of each section is still parsed, and its pieces are dropped.
  logic              head_empty_next [0:1];

  // A head empties when the other run is as long or longer, which the
  // compare and an equality give sooner than the difference.
  logic              counts_equal;
  logic              head_ends [0:1];

  assign counts_equal = rep_count == def_count;
  assign head_ends[0] = rep_first;
  assign head_ends[1] = !rep_first || counts_equal;

  for (genvar side = 0; side < 2; side++) begin : g_head
    logic [15:0] count_next;

    assign count_next              = side == 0 ? rep_count_next : def_count_next;
    assign head_empty_next[side]   = !head_valid[side] || (zip_step && head_ends[side]) ||
                                     page_state == PAGE_FINAL;
    assign side_piece_take[side]   = side_piece_valid[side] && head_empty_next[side] && page_state != PAGE_IDLE;

    always_ff @(posedge clk) begin
      if (logic_reset || stop_sides) begin
        head_valid[side] <= 1'b0;
      end else if (side_piece_take[side]) begin
        head_valid[side] <= page_state != PAGE_FINAL;
      end else if (head_empty_next[side]) begin
        head_valid[side] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (side_piece_take[side]) begin
        head_uniform[side] <= side_piece_uniform[side];
        head_count[side]   <= side_piece_count[side];
        head_bits[side]    <= side_piece_bits[side];
      end else if (zip_step) begin
        head_count[side]   <= count_next;
        if (!head_uniform[side]) begin
          head_bits[side] <= head_bits[side] >> run_size[3:0];
        end
      end
    end
  end

  // chunk register ahead of the count stage
  logic              page_abort;
  logic              inject_error;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      zip_valid    <= 1'b0;
      entries_left <= 16'd0;
    end else begin
      if (inject_error) begin
        zip_valid <= 1'b1;
      end else if (page_abort) begin
        zip_valid <= 1'b0;
      end else if (zip_step) begin
        zip_valid <= 1'b1;
      end else if (zip_take) begin
        zip_valid <= 1'b0;
      end
      if (start_sides) begin
        entries_left <= header_entries;
      end else if (zip_step) begin
        entries_left <= left_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_error) begin
      zip_uniform   <= 1'b1;
      zip_count     <= 16'd0;
      zip_row_start <= 8'd0;
      zip_defined   <= 8'd0;
      zip_last      <= 1'b1;
      zip_error     <= 1'b1;
    end else if (zip_step) begin
      zip_uniform   <= zip_uniform_now;
      zip_count     <= zip_size;
      zip_row_start <= zip_uniform_now ? {7'd0, rep_bits_now[0]} : rep_bits_now & size_mask;
      zip_defined   <= zip_uniform_now ? {7'd0, def_bits_now[0]} : def_bits_now & size_mask;
      zip_last      <= left_next == 16'd0;
      zip_error     <= 1'b0;
    end
  end

  // ==========================================================================
  // Count stage and chunk queue
  // ==========================================================================

  // The running bases are not queued. The output stage adds them up again,
  // which keeps 31 bits per entry out of the queue.
  localparam int ENTRY_BITS = 1 + 16 + 8 + 8 + 1 + 1;

  logic [ENTRY_BITS-1:0] queue [0:QUEUE_DEPTH-1];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic              queue_push;
  logic              queue_pop;
  logic [ENTRY_BITS-1:0] queue_entry;

  logic [16:0]       row_total;
  logic              first_chunk;
  logic [3:0]        zip_rows;
  logic [16:0]       row_sum;
  logic              rows_over;
  logic              starts_bad;
  logic              release_last;
  logic              count_error;

  always_comb begin
    zip_rows = 4'd0;
    for (int i = 0; i < 8; i++) begin
      zip_rows = zip_rows + {3'd0, zip_row_start[i]};
    end
    if (zip_uniform) begin
      row_sum = row_total + (zip_row_start[0] ? {1'b0, zip_count} : 17'd0);
    end else begin
      row_sum = row_total + {13'd0, zip_rows};
    end
  end

  // The last chunk waits until both sections are parsed to their ends.
  assign release_last = page_state == PAGE_FINAL && side_done[0] && side_done[1] &&
                        !side_count_bad[0] && !side_count_bad[1] &&
                        !side_header_error[0] && !side_header_error[1] &&
                        !side_overrun_error[0] && !side_overrun_error[1];
  assign rows_over    = row_sum > 17'(MAX_ROWS);
  assign starts_bad   = first_chunk && !zip_row_start[0];
  assign count_error  = zip_valid && !zip_error && (rows_over || starts_bad);
  assign zip_take     = zip_valid && queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH) &&
                        (zip_error || !zip_last || release_last);
  assign queue_push   = zip_take;

  // A count error only sets the last and error bits of the entry, and the
  // output stage clears the fields of every error chunk.
  assign queue_entry = {zip_uniform, zip_count, zip_row_start, zip_defined,
                        zip_last || count_error, zip_error || count_error};

  always_ff @(posedge clk) begin
    if (logic_reset || start_sides) begin
      row_total   <= 17'd0;
      first_chunk <= 1'b1;
    end else if (queue_push) begin
      row_total   <= row_sum;
      first_chunk <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + QUEUE_BITS'(1);
      end
      if (queue_pop) begin
        queue_read <= queue_read + QUEUE_BITS'(1);
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  // output register and running bases
  logic [ENTRY_BITS-1:0] queue_head;
  logic              head_uniform_bit;
  logic [15:0]       head_count_field;
  logic [7:0]        head_starts;
  logic [7:0]        head_defined;
  logic              head_last;
  logic              head_error;
  logic [3:0]        head_rows;
  logic [3:0]        head_defs;
  logic [14:0]       rows_before;
  logic [15:0]       defs_before;
  logic [14:0]       rows_after;
  logic [15:0]       defs_after;

  assign queue_pop  = queue_count != '0 && (!chunk_valid || chunk_ready);
  assign queue_head = queue[queue_read];
  assign {head_uniform_bit, head_count_field, head_starts, head_defined, head_last, head_error} = queue_head;

  always_comb begin
    head_rows = 4'd0;
    head_defs = 4'd0;
    for (int i = 0; i < 8; i++) begin
      head_rows = head_rows + {3'd0, head_starts[i]};
      head_defs = head_defs + {3'd0, head_defined[i]};
    end
    if (head_uniform_bit) begin
      rows_after = rows_before + (head_starts[0] ? head_count_field[14:0] : 15'd0);
      defs_after = defs_before + (head_defined[0] ? head_count_field : 16'd0);
    end else begin
      rows_after = rows_before + {11'd0, head_rows};
      defs_after = defs_before + {12'd0, head_defs};
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      chunk_valid <= 1'b0;
      rows_before <= 15'd0;
      defs_before <= 16'd0;
    end else begin
      if (!chunk_valid || chunk_ready) begin
        chunk_valid <= queue_count != '0;
      end
      if (queue_pop) begin
        rows_before <= head_last ? 15'd0 : rows_after;
        defs_before <= head_last ? 16'd0 : defs_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      chunk_uniform   <= head_uniform_bit || head_error;
      chunk_count     <= head_error ? 16'd0 : head_count_field;
      chunk_row_start <= head_error ? 8'd0 : head_starts;
      chunk_defined   <= head_error ? 8'd0 : head_defined;
      chunk_row_base  <= rows_before;
      chunk_def_base  <= defs_before;
      chunk_last      <= head_last;
      chunk_error     <= head_error;
    end
  end

  // ==========================================================================
  // Page control sequence
  // ==========================================================================

  logic              header_check;
  logic              side_error;
  logic              parse_error;

  assign header_check = page_state == PAGE_HEADER && header_ready;
  assign side_error   = side_header_error[0] || side_header_error[1] ||
                        side_overrun_error[0] || side_overrun_error[1];
  // A section that ends short is an error as soon as it is parsed, because
  // the zipper would wait for its next piece forever.
  assign parse_error  = (page_state == PAGE_RUN || page_state == PAGE_FINAL) &&
                        (side_error || (side_done[0] && side_count_bad[0]) ||
                                       (side_done[1] && side_count_bad[1]));
  assign start_sides  = header_check && !header_bad;
  assign page_abort   = parse_error || (header_check && header_bad) || (zip_take && count_error);
  assign inject_error = page_state == PAGE_ERROR && zip_free;
  assign stop_sides   = page_state == PAGE_WAIT || page_state == PAGE_IDLE && !half_full[read_half];
  assign release_half = page_state == PAGE_WAIT && !pending_valid && !returned_valid && !zip_valid;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      page_state <= PAGE_IDLE;
      read_half  <= 1'b0;
      page_cause <= '0;
    end else begin
      page_cause <= '0;
      case (page_state)
        PAGE_IDLE: begin
          if (half_full[read_half]) begin
            if (half_limit[read_half]) begin
              page_state             <= PAGE_ERROR;
              page_cause[ERR_LIMIT]  <= 1'b1;
            end else begin
              page_state <= PAGE_HEADER;
            end
          end
        end
        PAGE_HEADER: begin
          if (header_check) begin
            if (header_bad) begin
              page_state                 <= PAGE_ERROR;
              page_cause[ERR_LVL_HEADER] <= 1'b1;
            end else begin
              page_state <= PAGE_RUN;
            end
          end
        end
        PAGE_RUN, PAGE_FINAL: begin
          if (zip_take && count_error) begin
            page_state                 <= PAGE_WAIT;
            page_cause[ERR_LIMIT]      <= rows_over;
            page_cause[ERR_LVL_HEADER] <= !rows_over;
          end else if (parse_error) begin
            page_state                  <= PAGE_ERROR;
            page_cause[ERR_LVL_HEADER]  <= side_header_error[0] || side_header_error[1];
            page_cause[ERR_LVL_OVERRUN] <= side_overrun_error[0] || side_overrun_error[1] ||
                                           !(side_header_error[0] || side_header_error[1]);
          end else if (zip_take && zip_last) begin
            page_state <= PAGE_WAIT;
          end else if (page_state == PAGE_RUN && zip_step && left_next == 16'd0) begin
            page_state <= PAGE_FINAL;
          end
        end
        PAGE_ERROR: begin
          if (inject_error) begin
            page_state <= PAGE_WAIT;
          end
        end
        default: begin
          if (release_half) begin
            page_state <= PAGE_IDLE;
            read_half  <= !read_half;
          end
        end
      endcase
    end
  end

  // page settings
  always_ff @(posedge clk) begin
    if (page_state == PAGE_IDLE) begin
      page_bytes <= {half_beats[read_half], 5'd0};
    end
    if (start_sides) begin
      entries       <= header_entries;
      entries_limit <= {1'b0, header_entries} + 17'd8;
      width[0]      <= header_rep_byte[2:0];
      width[1]      <= header_def_byte[2:0];
      head_fixed[0] <= header_rep_byte[2:0] == 3'd0;
      head_fixed[1] <= header_def_byte[2:0] == 3'd0;
      max_def       <= header_max_byte[3:0];
    end
  end

  assign error_event = page_cause;

  // ==========================================================================
  // Status
  // ==========================================================================

  // A page over the limit can wrap write_beats to 0, so write_over keeps it
  // counted as partly received.
  assign busy         = beat_valid || write_beats != 8'd0 || write_over || half_full[0] || half_full[1] ||
                        page_state != PAGE_IDLE || queue_count != '0 || chunk_valid || zip_valid;
  assign idle         = !busy;
  assign data_enable  = pending_valid || returned_valid || side_crossed[0] || side_crossed[1]
                        || (zip_valid && queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH));
  // The level valid opens this gate through a flop at the top level.
  assign clock_enable = busy || port_reset || !tready_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(lvl_buf0_we && (read_grant[0] || read_grant[1]) && !read_half))
        else $error("read and write of level buffer 0 in one cycle");
      assert (!(lvl_buf1_we && (read_grant[0] || read_grant[1]) && read_half))
        else $error("read and write of level buffer 1 in one cycle");
      assert (!(queue_push && queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH)))
        else $error("chunk queue overflow");
      assert (!(zip_step && zip_size == 16'd0))
        else $error("empty chunk");
      assert (!(page_state != PAGE_IDLE && (read_grant[0] || read_grant[1]) && !half_full[read_half]))
        else $error("level read of a half that is not loaded");
      assert (!((pending_valid || side_pop[0] || side_pop[1] || side_push[0] || side_push[1] || queue_push)
                && !data_enable))
        else $error("level data group loaded with its gate closed");
    end
  end

endmodule
