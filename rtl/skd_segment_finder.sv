// ============================================================================
// skd_segment_finder.sv  --  selection buffer and row segment search
// ============================================================================

module skd_segment_finder
  import skd_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_reset,
  input  logic                   logic_reset,
  input  logic                   test_enable,

  input  logic [255:0]           s_sel_tdata,
  input  logic                   s_sel_tvalid,
  output logic                   s_sel_tready,
  input  logic                   s_sel_tlast,

  output logic                   sel_buf0_ce,
  output logic                   sel_buf0_we,
  output logic [5:0]             sel_buf0_addr,
  output logic [255:0]           sel_buf0_wd,
  input  logic [255:0]           sel_buf0_rd,
  output logic                   sel_buf1_ce,
  output logic                   sel_buf1_we,
  output logic [5:0]             sel_buf1_addr,
  output logic [255:0]           sel_buf1_wd,
  input  logic [255:0]           sel_buf1_rd,

  input  logic                   chunk_valid,
  output logic                   chunk_ready,
  input  logic                   chunk_uniform,
  input  logic [15:0]            chunk_count,
  input  logic [7:0]             chunk_row_start,
  input  logic [7:0]             chunk_defined,
  input  logic [14:0]            chunk_row_base,
  input  logic [15:0]            chunk_def_base,
  input  logic                   chunk_last,
  input  logic                   chunk_error,

  output logic                   seg_valid,
  input  logic                   seg_ready,
  output logic                   seg_selected,
  output logic [15:0]            seg_count,
  output logic                   seg_uniform,
  output logic [7:0]             seg_defined,
  output logic [15:0]            seg_def_count,
  output logic                   seg_last,
  output logic                   seg_error,
  output logic                   seg_first,

  input  logic                   first_issued,

  output logic [ERROR_BITS-1:0]  error_event,
  output logic                   busy,
  output logic                   idle,
  output logic                   summary_enable,
  output logic                   clock_enable
);

  localparam int LINES = 64;

  // ==========================================================================
  // Input skid register
  // ==========================================================================

  logic [255:0]      head_data;
  logic              head_last;
  logic              head_valid;
  logic              skid_push;
  logic              skid_pop;
  logic              tready_q;
  logic              beat_held;
  logic              beat_fresh;
  logic              transfer;
  logic              accept_now;

  // The offered beat is copied with ready low and accepted later, which
  // relies on the source holding TDATA and TLAST until the handshake. A new
  // beat is copied only after the one before it has been accepted and
  // written, so one register holds the beat.
  assign skid_push    = s_sel_tvalid && !beat_held && !head_valid;
  assign transfer     = s_sel_tvalid && tready_q;
  assign s_sel_tready = tready_q;

  // A beat with no bit set raises ready at its copy, from the OR of the
  // input bus, so it is transferred one cycle after the copy. The OR ends
  // in the ready flop alone.
  logic              offer_empty;

  assign offer_empty = skid_push && !(|s_sel_tdata);

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (accept_now || offer_empty) && !tready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      beat_held  <= 1'b0;
      beat_fresh <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      beat_fresh <= skid_push;
      if (skid_push) begin
        beat_held <= 1'b1;
      end else if (transfer) begin
        beat_held <= 1'b0;
      end
      if (skid_push) begin
        head_valid <= 1'b1;
      end else if (skid_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      head_data <= s_sel_tdata;
      head_last <= s_sel_tlast;
    end
  end

  // ==========================================================================
  // Page bookkeeping
  // ==========================================================================

  // Pages are counted modulo 4 on both sides. The writer stays at most one
  // page ahead of the reader, and the reader at most one page ahead of the
  // writer (a level error can close a page before its selection arrives).
  logic [1:0]        write_page;
  logic [1:0]        read_page;
  logic [1:0]        page_distance;
  logic              write_started;
  logic              write_half;
  logic              read_half;
  logic              write_allowed;
  logic              write_discard;
  logic [6:0]        lines_written [0:1];
  logic [6:0]        beats_seen [0:1];
  logic [LINES-1:0]  line_any [0:1];
  logic [LINES-1:0]  line_all [0:1];

  assign page_distance = write_page - read_page;
  assign write_half    = write_page[0];
  assign read_half     = read_page[0];
  assign write_allowed = page_distance != 2'd2;
  assign write_discard = page_distance == 2'd3;

  // reader view of its page
  logic [6:0]        avail_lines;
  logic              page_closed;
  logic [6:0]        page_beats;

  assign avail_lines = (page_distance == 2'd3 || (page_distance == 2'd0 && !write_started)) ? 7'd0 : lines_written[read_half];

  // A copy one cycle old steers the search. It can only be behind the
  // writer, which is the safe side, and it is cleared between pages.
  logic [6:0]        avail_seen;
  assign page_closed = page_distance == 2'd1 || page_distance == 2'd2;
  assign page_beats  = page_closed ? beats_seen[read_half] : 7'd0;

  // ==========================================================================
  // Buffer port
  // ==========================================================================

  logic              read_request;
  logic [5:0]        read_line;
  logic              read_pending [0:1];
  logic              write_line_now;
  logic              write_here;
  logic [6:0]        write_line;
  logic              forward_now;
  logic [255:0]      pending;

  // A read of the half being loaded takes the port, and the write waits.
  assign write_here     = !write_discard && head_valid;
  assign write_line     = write_started ? lines_written[write_half] : 7'd0;
  assign write_line_now = write_here && write_allowed && !(read_request && read_half == write_half) && write_line < 7'(LINES);
  assign skid_pop       = head_valid && write_allowed && !(write_here && read_request && read_half == write_half);

  always_comb begin
    sel_buf0_ce   = 1'b0;
    sel_buf0_we   = 1'b0;
    sel_buf0_addr = read_line;
    sel_buf0_wd   = head_data;
    sel_buf1_ce   = 1'b0;
    sel_buf1_we   = 1'b0;
    sel_buf1_addr = read_line;
    sel_buf1_wd   = head_data;
    if (read_request) begin
      if (read_half) begin
        sel_buf1_ce = 1'b1;
      end else begin
        sel_buf0_ce = 1'b1;
      end
    end
    if (write_line_now) begin
      if (write_half) begin
        sel_buf1_ce   = 1'b1;
        sel_buf1_we   = 1'b1;
        sel_buf1_addr = write_line[5:0];
      end else begin
        sel_buf0_ce   = 1'b1;
        sel_buf0_we   = 1'b1;
        sel_buf0_addr = write_line[5:0];
      end
    end
  end

  // One register takes the read data of either macro or the forwarded
  // beat. It sits between the two macros, which stand one above the other,
  // and keeps a half select out of the search loop. It holds the line's
  // selection changes rather than its bits: bit i is set when row i differs
  // from the row before it, and row 0 is compared with the value in force
  // at the end of the previous line.
  logic [255:0]      load_line;
  logic              load_carry;
  logic              load_now;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_pending[0] <= 1'b0;
      read_pending[1] <= 1'b0;
    end else begin
      read_pending[0] <= read_request && !read_half;
      read_pending[1] <= read_request && read_half;
    end
  end

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic              head_any;
  logic              head_all;

  assign head_any = |head_data;
  assign head_all = &head_data;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_page       <= 2'd0;
      write_started    <= 1'b0;
      lines_written[0] <= 7'd0;
      lines_written[1] <= 7'd0;
      beats_seen[0]    <= 7'd0;
      beats_seen[1]    <= 7'd0;
    end else if (skid_pop) begin
      if (head_last) begin
        write_page    <= write_page + 2'd1;
        write_started <= 1'b0;
      end else begin
        write_started <= 1'b1;
      end
      if (!write_discard) begin
        lines_written[write_half] <= write_line + {6'd0, write_line_now};
        if (!write_started) begin
          beats_seen[write_half] <= 7'd1;
        end else if (beats_seen[write_half] != 7'd127) begin
          beats_seen[write_half] <= beats_seen[write_half] + 7'd1;
        end
      end
    end
  end

  // The summary bits are written while the beat waits, even in a cycle in
  // which a read takes the macro. The line is not counted as written until
  // the macro write, so the early copy is never read, and the enable stays
  // off the search path.
  logic              summary_write;

  logic              summary_clk;

  assign summary_write  = write_here && write_allowed && write_line < 7'(LINES);
  assign summary_enable = summary_write;

  skd_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (summary_enable),
    .test_enable (test_enable),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    if (summary_write) begin
      line_any[write_half][write_line[5:0]] <= head_any;
      line_all[write_half][write_line[5:0]] <= head_all;
    end
  end

  // ==========================================================================
  // Held beat
  // ==========================================================================

  logic [1:0]        held_page;
  logic [6:0]        held_line;
  logic              held_any;
  logic [7:0]        held_first;
  logic [14:0]       held_row;
  logic              held_edge;
  logic              held_current;
  logic              held_passed;
  logic [255:0]      head_seen;
  logic [255:0]      head_lowest;
  logic [7:0]        head_first;

  // first selected row of the head line
  always_comb begin
    head_seen = head_data;
    for (int level = 0; level < 8; level++) begin
      head_seen = head_seen | (head_seen << (1 << level));
    end
    head_lowest = head_data & ~(head_seen << 1);
    head_first  = 8'd0;
    for (int i = 0; i < 256; i++) begin
      head_first = head_first | (head_lowest[i] ? 8'(i) : 8'd0);
    end
  end

  // The skid register is empty when a beat is copied, so the writer's
  // position is the beat's own, and the head in the next cycle is the beat.
  always_ff @(posedge clk) begin
    if (skid_push) begin
      held_page <= write_page;
      held_line <= write_line;
    end
    if (beat_fresh) begin
      held_any   <= head_any;
      held_first <= head_first;
    end
  end

  assign held_row     = {held_line, held_first};
  assign held_current = held_page == read_page;
  assign held_passed  = held_page - read_page == 2'd3;

  // ==========================================================================
  // Change search
  // ==========================================================================

  // The search walks the page's selection bits and queues every row whose
  // bit differs from the row before it. All rows below search_frontier have
  // been examined, which makes it the frontier for the segment builder.
  // search_row is the examined row itself after a change (search_strict).
  // The frontier follows it one cycle later, which keeps the increment out
  // of the search loop and can only hold the builder back.
  localparam int CHANGE_DEPTH = 4;

  function automatic logic [1:0] first_of_4(input logic [3:0] bits);
    if (bits[0]) begin
      return 2'd0;
    end else if (bits[1]) begin
      return 2'd1;
    end else if (bits[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] quad;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[4 * q +: 4];
    end
    quad = first_of_4(quad_any);
    return {quad, first_of_4(bits[4 * quad +: 4])};
  endfunction

  logic [14:0]       search_row;
  logic              search_strict;
  logic [14:0]       search_frontier;
  logic              search_value;
  logic              search_started;
  logic              first_value;
  logic              window_valid;
  logic [5:0]        window_line;
  logic [14:0]       change_row [0:CHANGE_DEPTH-1];
  logic [2:0]        change_count;
  logic              change_push;
  logic              change_pop;
  logic [14:0]       change_found;
  logic              page_reset;

  logic [6:0]        search_line;
  logic [7:0]        search_offset;
  logic              search_done;
  logic              window_hit;
  logic [255:0]      pending_seen;
  logic [255:0]      pending_above;
  logic [255:0]      pending_first;
  logic              change_last;
  logic              differ_any;
  logic [7:0]        differ_first;

  // held line's segment end
  logic              edge_guard;
  logic              edge_hold;
  logic              edge_push;
  logic              edge_done;
  logic              change_in;
  logic [14:0]       change_in_row;
  logic              change_keep [0:CHANGE_DEPTH-1];

  assign search_line   = search_row[14:8];
  assign search_offset = search_row[7:0];
  assign search_done   = search_line[6];
  assign window_hit    = window_valid && {1'b0, window_line} == search_line;

  // First pending change and the changes above it, both from one prefix OR.
  // The position is encoded from the one-hot first change.
  always_comb begin
    pending_seen = pending;
    for (int level = 0; level < 8; level++) begin
      pending_seen = pending_seen | (pending_seen << (1 << level));
    end
    pending_above = pending & (pending_seen << 1);
    pending_first = pending & ~(pending_seen << 1);
    change_last   = pending_above == '0;
    differ_any    = pending_seen[255];
    differ_first  = 8'd0;
    for (int i = 0; i < 256; i++) begin
      differ_first = differ_first | (pending_first[i] ? 8'(i) : 8'd0);
    end
  end

  // line load
  assign load_now   = read_pending[0] || read_pending[1] || forward_now;
  assign load_line  = read_pending[0] ? sel_buf0_rd : (read_pending[1] ? sel_buf1_rd : head_data);
  assign load_carry = search_started ? search_value : load_line[0];

  always_ff @(posedge clk) begin
    if (load_now) begin
      pending <= load_line ^ {load_line[254:0], load_carry};
    end else if (change_push) begin
      pending <= pending_above;
    end
  end

  // next line that is not wholly the current value
  logic [LINES-1:0]  line_skip;
  logic [LINES-1:0]  line_stop;
  logic [15:0]       stop_groups;
  logic [3:0]        stop_group;
  logic [6:0]        jump_line;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_skip[i] = search_started && (7'(i) < avail_seen) &&
                     (search_value ? line_all[read_half][i] : !line_any[read_half][i]);
      line_stop[i] = 7'(i) >= search_line && (!line_skip[i] || (edge_guard && held_line == 7'(i)));
    end
    for (int g = 0; g < 16; g++) begin
      stop_groups[g] = |line_stop[4 * g +: 4];
    end
    stop_group = first_of_16(stop_groups);
    jump_line  = (|stop_groups) ? {1'b0, stop_group, first_of_4(line_stop[4 * stop_group +: 4])} : 7'(LINES);
  end

  // Reads and forwards are decided from registered state only, so the write
  // path and the macro pins never wait for the search logic.
  logic              search_wait;
  logic              first_bit;
  logic              line_wanted;
  logic              skip_here;

  assign search_wait  = read_pending[0] || read_pending[1];
  assign first_bit    = load_line[0];
  assign skip_here    = search_offset == 8'd0 && line_skip[search_line[5:0]];
  assign line_wanted  = !window_hit && !search_done && !search_wait && !page_reset && !skip_here;
  assign read_request = line_wanted && search_line < avail_lines;
  assign read_line    = search_line[5:0];
  assign forward_now  = line_wanted && search_line == write_line && page_distance == 2'd0 &&
                        write_line_now && skid_pop;
  assign change_found = {search_line, differ_first};
  assign change_push  = window_hit && differ_any && change_count != 3'(CHANGE_DEPTH) && !page_reset && !search_wait &&
                        !edge_hold;

  // When the rows on both sides of the held line's edge are selected, an
  // entry that keeps the value ends the segment there, so that the held
  // beat's first selected row starts a segment of its own.
  assign edge_guard    = held_edge && held_current;
  assign edge_hold     = edge_guard && search_row == {held_line, 8'd0};
  assign edge_push     = edge_hold && search_started && search_value && change_count != 3'(CHANGE_DEPTH) &&
                         !page_reset && !search_wait;
  assign edge_done     = edge_hold && search_started && !page_reset && !search_wait &&
                         (edge_push || !search_value);
  assign change_in     = change_push || edge_push;
  assign change_in_row = edge_push ? {held_line, 8'd0} : change_found;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      held_edge <= 1'b0;
    end else if (beat_fresh) begin
      held_edge <= head_data[0] && head_any && held_line != 7'd0 && !held_line[6];
    end else if (edge_done || transfer) begin
      held_edge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset || page_reset) begin
      avail_seen      <= 7'd0;
      search_row      <= 15'd0;
      search_strict   <= 1'b0;
      search_frontier <= 15'd0;
      search_value    <= 1'b0;
      search_started  <= 1'b0;
      first_value     <= 1'b0;
      window_valid    <= 1'b0;
    end else begin
      avail_seen      <= avail_lines;
      search_frontier <= search_row + {14'd0, search_strict};
      // the page's first row sets the value as its line arrives
      if (read_pending[0] || read_pending[1] || forward_now) begin
        window_valid <= 1'b1;
        window_line  <= search_line[5:0];
        if (!search_started) begin
          search_started <= 1'b1;
          first_value    <= first_bit;
          search_value   <= first_bit;
        end
      end
      if (edge_hold) begin
        // the search waits at the held line's first row
      end else if (window_hit && !search_wait) begin
        if (differ_any) begin
          // The line's last change moves the search straight to the next
          // line, which saves a cycle before a change at its first row.
          if (change_push && change_last) begin
            search_value    <= !search_value;
            search_row      <= {search_line + 7'd1, 8'd0};
            search_strict   <= 1'b0;
          end else if (change_push) begin
            search_value    <= !search_value;
            search_row      <= change_found;
            search_strict   <= 1'b1;
          end
        end else begin
          search_row      <= {search_line + 7'd1, 8'd0};
          search_strict   <= 1'b0;
        end
      end else if (search_started && !search_wait && search_offset == 8'd0 && jump_line != search_line) begin
        search_row      <= {jump_line, 8'd0};
        search_strict   <= 1'b0;
      end
    end
  end

  // change queue, head at entry 0
  always_ff @(posedge clk) begin
    if (logic_reset || page_reset) begin
      change_count <= 3'd0;
    end else begin
      change_count <= change_count + {2'd0, change_in} - {2'd0, change_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANGE_DEPTH; i++) begin
      if (change_pop) begin
        if (change_in && 3'(i) == change_count - 3'd1) begin
          change_row[i]  <= change_in_row;
          change_keep[i] <= edge_push;
        end else if (i < CHANGE_DEPTH - 1) begin
          change_row[i]  <= change_row[i + 1];
          change_keep[i] <= change_keep[i + 1];
        end
      end else if (change_in && 3'(i) == change_count) begin
        change_row[i]  <= change_in_row;
        change_keep[i] <= edge_push;
      end
    end
  end

  // ==========================================================================
  // Chunk head
  // ==========================================================================

  logic              head_chunk_valid;
  logic              chunk_is_uniform;
  logic              chunk_rows_uniform;
  logic              chunk_defined_uniform;
  logic [15:0]       chunk_left;
  logic [14:0]       chunk_row_end;
  logic [7:0]        chunk_starts;
  logic [7:0]        chunk_defs;
  logic [3:0]        chunk_entries;
  logic              chunk_is_last;
  logic              chunk_is_error;
  logic              chunk_consumed;
  logic              chunk_load;

  logic [7:0]        load_mask;
  logic [3:0]        load_starts;
  logic [14:0]       load_row_end;

  always_comb begin
    load_mask   = 8'hff >> (4'd8 - (chunk_count[15:3] != 13'd0 ? 4'd8 : chunk_count[3:0]));
    load_starts = 4'd0;
    for (int i = 0; i < 8; i++) begin
      load_starts = load_starts + {3'd0, chunk_row_start[i] & load_mask[i]};
    end
    if (chunk_uniform) begin
      load_row_end = chunk_row_base + (chunk_row_start[0] ? chunk_count[14:0] : 15'd0);
    end else begin
      load_row_end = chunk_row_base + {11'd0, load_starts};
    end
  end

  // ==========================================================================
  // Chunk queue
  // ==========================================================================

  // Chunks wait here with their row ends and defined bases, so that a run of
  // unselected chunks ending before the next selection change is crossed in
  // one step. Nothing past a page's last chunk is taken, which keeps the row
  // ends of the live entries rising.
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic              queue_uniform [0:QUEUE_DEPTH-1];
  logic [15:0]       queue_count [0:QUEUE_DEPTH-1];
  logic [7:0]        queue_starts [0:QUEUE_DEPTH-1];
  logic [7:0]        queue_defs [0:QUEUE_DEPTH-1];
  logic [14:0]       queue_row_end [0:QUEUE_DEPTH-1];
  logic [15:0]       queue_def_base [0:QUEUE_DEPTH-1];
  logic              queue_error [0:QUEUE_DEPTH-1];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_used;
  logic              queue_has_last;
  logic              queue_push;
  logic              queue_any;
  logic              crossing;
  logic              cross_now;
  logic              cross_load;
  logic              head_value;
  logic              after_value;
  logic [15:0]       cross_def_start;
  logic [14:0]       cross_row_end;
  logic              cross_end_is_change;

  // While a crossing waits for its next chunk, the slot of the last crossed
  // chunk still supplies the row end, so it is not written.
  assign chunk_ready = queue_used != (QUEUE_BITS + 1)'(QUEUE_DEPTH) && !queue_has_last &&
                       !(crossing && queue_used == (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1));
  assign queue_push  = chunk_valid && chunk_ready;
  assign queue_any   = queue_used != '0;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_uniform[queue_write]  <= chunk_uniform;
      queue_count[queue_write]    <= chunk_count;
      queue_starts[queue_write]   <= chunk_row_start & load_mask;
      queue_defs[queue_write]     <= chunk_defined & load_mask;
      queue_row_end[queue_write]  <= load_row_end;
      queue_def_base[queue_write] <= chunk_def_base;
      queue_last[queue_write]     <= chunk_last;
      queue_error[queue_write]    <= chunk_error;
    end
  end

  // ==========================================================================
  // Segment builder, stage 1: pieces of equal selection
  // ==========================================================================

  typedef enum logic [2:0] {
    BUILD_RUN,
    BUILD_CHECK,
    BUILD_CLOSE,
    BUILD_DISCARD,
    BUILD_NEXT
  } build_state_t;

  build_state_t      build_state;
  logic              close_error;
  logic              discard_done;
  logic [14:0]       next_row;
  logic              value_current;
  logic              value_next;
  logic              values_started;

  logic              piece_ready;
  logic              piece_make;
  logic              piece_selected;
  logic [15:0]       piece_count;
  logic [15:0]       piece_defs;
  logic              piece_uniform;
  logic [7:0]        piece_bits;
  logic              piece_closes;
  logic              piece_mark;

  logic [14:0]       bound;
  logic              bound_is_change;
  logic              bound_keep;
  logic              bound_ahead;
  logic              bound_hit;
  logic              row_end_is_change;
  logic [14:0]       rows_to_bound;
  logic [14:0]       rows_to_end;
  logic              next_value;
  logic              search_final;
  logic              stall_at_frontier;

  // A change can land exactly on next_row when the builder stopped at the
  // frontier before the search reached the next line. One cycle then flips
  // the expected value and drops the change.
  //
  // The held line's segment end is dropped only at the entry that starts
  // the line's first row. A chunk's row end does not show whether its last
  // row goes on into the next chunk, so the end waits at next_row until the
  // head chunk starts a row there or the piece that finishes the row before
  // it is made.
  logic              realign;
  logic              keep_waits;

  assign bound_is_change   = change_count != 3'd0;
  assign bound_keep        = bound_is_change && change_keep[0];
  assign keep_waits        = change_keep[0] && !(head_chunk_valid && chunk_starts[0]);
  assign realign           = bound_is_change && change_row[0] == next_row && !keep_waits;
  assign bound             = bound_is_change ? change_row[0] : search_frontier;
  assign bound_ahead       = bound > next_row;
  assign bound_hit         = chunk_row_end > bound;
  assign row_end_is_change = bound_is_change && !change_keep[0] && chunk_row_end == change_row[0];
  assign rows_to_bound     = bound - next_row;
  assign rows_to_end       = chunk_row_end - next_row;
  assign next_value        = values_started ? value_next : first_value;
  assign search_final      = page_closed && search_frontier >= {avail_lines, 8'd0};

  // queued chunks that end at or before the bound
  logic [QUEUE_DEPTH-1:0] cross_mask;
  logic [QUEUE_BITS:0]   cross_count;

  always_comb begin
    cross_count = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      cross_mask[i] = queue_valid[i] && !queue_last[i] && queue_row_end[i] <= bound;
      cross_count   = cross_count + (QUEUE_BITS + 1)'(cross_mask[i]);
    end
  end

  // group entries: starts before each entry, inclusive
  logic [3:0]        group_prefix [0:7];
  logic [7:0]        group_valid;
  logic              group_has_start;
  logic              group_fast;
  logic              group_lead;
  logic [7:0]        group_allowed;
  logic [3:0]        group_take;
  logic [3:0]        first_start;
  logic [7:0]        take_mask;

  always_comb begin
    group_valid     = 8'hff >> (4'd8 - chunk_entries);
    group_prefix[0] = {3'd0, chunk_starts[0]};
    for (int i = 1; i < 8; i++) begin
      group_prefix[i] = group_prefix[i - 1] + {3'd0, chunk_starts[i]};
    end
    group_has_start = |(chunk_starts & group_valid);
    group_lead      = chunk_starts[0] || value_current == next_value;
    group_fast      = !bound_hit && (!group_has_start || group_lead);
    first_start     = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (chunk_starts[i]) begin
        first_start = 4'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      group_allowed[i] = group_valid[i] && group_prefix[i] <= rows_to_bound[3:0];
    end
    group_take = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!group_allowed[i]) begin
        group_take = 4'(i);
      end
    end
    if (&group_allowed) begin
      group_take = 4'd8;
    end
  end

  // stage 1 decision
  logic [14:0]       next_row_new;
  logic              value_current_new;
  logic              value_flip;
  logic [3:0]        group_used;
  logic              chunk_done_now;
  logic              page_end_now;
  logic              length_error;

  always_comb begin
    piece_make        = 1'b0;
    piece_selected    = 1'b0;
    piece_count       = 16'd0;
    piece_defs        = 16'd0;
    piece_uniform     = 1'b1;
    piece_bits        = 8'd0;
    piece_closes      = 1'b0;
    piece_mark        = 1'b0;
    next_row_new      = next_row;
    value_current_new = value_current;
    value_flip        = 1'b0;
    group_used        = 4'd0;
    chunk_done_now    = 1'b0;
    stall_at_frontier = 1'b0;
    take_mask         = 8'd0;

    // A crossed stretch carries no entry count, because the mapper reads
    // only the defined count of an unselected segment.
    if (build_state == BUILD_RUN && cross_load) begin
      piece_make   = 1'b1;
      piece_defs   = queue_def_base[queue_read] - cross_def_start;
      piece_closes = cross_end_is_change;
      next_row_new = cross_row_end;
      value_flip   = cross_end_is_change;
    end else if (build_state == BUILD_RUN && realign) begin
      value_flip = 1'b1;
    end else if (build_state == BUILD_RUN && head_chunk_valid && piece_ready && !crossing) begin
      if (chunk_is_last && chunk_is_error) begin
        chunk_done_now = 1'b1;
      end else if (chunk_is_uniform && !chunk_rows_uniform) begin
        piece_make     = 1'b1;
        piece_selected = value_current;
        piece_count    = chunk_left;
        piece_defs     = chunk_defined_uniform ? chunk_left : 16'd0;
        piece_bits     = {7'd0, chunk_defined_uniform};
        chunk_done_now = 1'b1;
      end else if (chunk_is_uniform) begin
        if (bound_ahead) begin
          piece_make        = 1'b1;
          piece_selected    = next_value;
          piece_count       = {1'b0, bound_hit ? rows_to_bound : rows_to_end};
          piece_defs        = chunk_defined_uniform ? piece_count : 16'd0;
          piece_bits        = {7'd0, chunk_defined_uniform};
          piece_closes      = bound_hit || row_end_is_change;
          next_row_new      = bound_hit ? bound : chunk_row_end;
          value_current_new = next_value;
          value_flip        = bound_is_change && (bound_hit || row_end_is_change);
          chunk_done_now    = !bound_hit;
        end else begin
          stall_at_frontier = 1'b1;
        end
      end else if (group_fast) begin
        piece_make        = 1'b1;
        piece_selected    = chunk_starts[0] ? next_value : value_current;
        group_used        = chunk_entries;
        piece_closes      = row_end_is_change;
        next_row_new      = chunk_row_end;
        value_current_new = group_has_start ? next_value : value_current;
        value_flip        = row_end_is_change;
        chunk_done_now    = 1'b1;
      end else if (!chunk_starts[0] && (!bound_ahead || value_current != next_value)) begin
        piece_make     = 1'b1;
        piece_selected = value_current;
        group_used     = first_start;
        piece_closes   = 1'b1;
        value_flip     = bound_keep && !bound_ahead;
      end else if (bound_ahead) begin
        piece_make        = 1'b1;
        piece_selected    = next_value;
        group_used        = group_take;
        piece_closes      = 1'b1;
        next_row_new      = bound;
        value_current_new = next_value;
        value_flip        = bound_is_change;
      end else begin
        stall_at_frontier = 1'b1;
      end

      // group pieces carry raw defined bits, counted in stage 2
      if (!chunk_is_uniform && piece_make) begin
        take_mask      = 8'hff >> (4'd8 - group_used);
        piece_count    = {12'd0, group_used};
        piece_bits     = chunk_defs & take_mask;
        piece_uniform  = 1'b0;
        chunk_done_now = group_used == chunk_entries;
      end
    end

    if (build_state == BUILD_DISCARD && head_chunk_valid) begin
      chunk_done_now = 1'b1;
    end
    if (build_state == BUILD_CLOSE && piece_ready) begin
      piece_make = 1'b1;
      piece_mark = 1'b1;
    end
  end

  assign chunk_consumed = head_chunk_valid && chunk_done_now;

  // Mark of the held beat's first selected row. One mark is in flight at a
  // time, and it returns as the mapper's pulse.
  logic              mark_out;
  logic              mark_held;
  logic              mark_done;
  logic              mark_armed;
  logic              piece_first;

  assign mark_armed  = beat_held && !beat_fresh && held_any && held_current && !mark_held && !mark_out;
  assign piece_first = mark_armed && build_state == BUILD_RUN && piece_make && piece_selected && !piece_mark &&
                       !cross_load && chunk_starts[0] && next_row == held_row;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      mark_out  <= 1'b0;
      mark_held <= 1'b0;
      mark_done <= 1'b0;
    end else begin
      if (piece_first) begin
        mark_out <= 1'b1;
      end else if (first_issued) begin
        mark_out <= 1'b0;
      end
      if (transfer) begin
        mark_held <= 1'b0;
        mark_done <= 1'b0;
      end else begin
        if (piece_first) begin
          mark_held <= 1'b1;
        end
        if (mark_held && first_issued) begin
          mark_done <= 1'b1;
        end
      end
    end
  end

  // A head that leaves as a whole unselected piece, followed by unselected
  // rows, takes the queued chunks up to the bound with it. They form one
  // piece as the next chunk loads, from the defined bases on both sides.
  assign head_value          = chunk_starts[0] ? next_value : value_current;
  assign after_value         = group_has_start ? next_value : value_current;
  assign cross_now           = build_state == BUILD_RUN && !realign && !crossing && head_chunk_valid &&
                               piece_ready && !chunk_is_uniform && !chunk_is_last && group_fast &&
                               !row_end_is_change && !head_value && !after_value && !next_value &&
                               cross_count != '0;
  assign cross_load          = build_state == BUILD_RUN && crossing && queue_any && piece_ready;
  assign cross_row_end       = queue_row_end[queue_read - QUEUE_BITS'(1)];
  assign cross_end_is_change = bound_is_change && cross_row_end == change_row[0];

  always_ff @(posedge clk) begin
    if (logic_reset || page_reset) begin
      crossing <= 1'b0;
    end else if (cross_now) begin
      crossing <= 1'b1;
    end else if (cross_load) begin
      crossing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_now) begin
      cross_def_start <= queue_def_base[queue_read];
    end
  end

  // Queue pointers. The head loads the first crossed chunk as it leaves,
  // which keeps the crossing decision off the head enables. The builder
  // ignores that copy, and the crossing load replaces it.
  assign chunk_load = queue_any && (crossing ? cross_load : (!head_chunk_valid || chunk_consumed));

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      queue_valid    <= '0;
      queue_write    <= '0;
      queue_read     <= '0;
      queue_used     <= '0;
      queue_has_last <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_push && queue_write == QUEUE_BITS'(i)) begin
          queue_valid[i] <= 1'b1;
        end else if ((chunk_load && queue_read == QUEUE_BITS'(i)) || (cross_now && cross_mask[i])) begin
          queue_valid[i] <= 1'b0;
        end
      end
      if (queue_push) begin
        queue_write <= queue_write + QUEUE_BITS'(1);
      end
      if (cross_now) begin
        queue_read <= queue_read + cross_count[QUEUE_BITS-1:0];
      end else if (chunk_load) begin
        queue_read <= queue_read + QUEUE_BITS'(1);
      end
      queue_used <= queue_used + (QUEUE_BITS + 1)'(queue_push) -
                    (cross_now ? cross_count : (QUEUE_BITS + 1)'(chunk_load));
      if (queue_push && chunk_last) begin
        queue_has_last <= 1'b1;
      end else if (chunk_load && queue_last[queue_read]) begin
        queue_has_last <= 1'b0;
      end
    end
  end

  assign page_end_now   = chunk_consumed && chunk_is_last;
  assign length_error   = stall_at_frontier && search_final;

  // selection length at page end
  logic [6:0]        beats_needed;
  logic              check_fail;
  logic              check_pass;

  assign beats_needed = next_row[14:8] + {6'd0, next_row[7:0] != 8'd0};
  assign check_fail   = (page_closed && page_beats != beats_needed) ||
                        (page_distance == 2'd0 && write_started && beats_seen[read_half] > beats_needed);
  assign check_pass   = page_closed && page_beats == beats_needed;

  assign page_reset = build_state == BUILD_NEXT && page_distance != 2'd3;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      build_state    <= BUILD_RUN;
      close_error    <= 1'b0;
      discard_done   <= 1'b0;
      next_row       <= 15'd0;
      value_current  <= 1'b0;
      value_next     <= 1'b0;
      values_started <= 1'b0;
      read_page      <= 2'd0;
    end else begin
      case (build_state)
        BUILD_RUN: begin
          next_row      <= next_row_new;
          value_current <= value_current_new;
          if (realign || (piece_make && next_row_new != next_row)) begin
            values_started <= 1'b1;
            value_next     <= (value_flip && !bound_keep) ? !next_value : next_value;
          end
          if (page_end_now) begin
            if (chunk_is_error) begin
              build_state  <= BUILD_CLOSE;
              close_error  <= 1'b1;
              discard_done <= 1'b1;
            end else begin
              build_state <= BUILD_CHECK;
            end
          end else if (length_error) begin
            build_state  <= BUILD_CLOSE;
            close_error  <= 1'b1;
            discard_done <= 1'b0;
          end
        end
        BUILD_CHECK: begin
          discard_done <= 1'b1;
          if (check_fail) begin
            build_state <= BUILD_CLOSE;
            close_error <= 1'b1;
          end else if (check_pass) begin
            build_state <= BUILD_CLOSE;
            close_error <= 1'b0;
          end
        end
        BUILD_CLOSE: begin
          if (piece_make) begin
            if (discard_done) begin
              build_state <= BUILD_NEXT;
            end else begin
              build_state <= BUILD_DISCARD;
            end
          end
        end
        BUILD_DISCARD: begin
          if (page_end_now) begin
            build_state <= BUILD_NEXT;
          end
        end
        default: begin
          if (page_distance != 2'd3) begin
            build_state    <= BUILD_RUN;
            close_error    <= 1'b0;
            next_row       <= 15'd0;
            value_current  <= 1'b0;
            value_next     <= 1'b0;
            values_started <= 1'b0;
            read_page      <= read_page + 2'd1;
          end
        end
      endcase
    end
  end

  assign change_pop = build_state == BUILD_RUN && value_flip && (piece_make || realign);

  // chunk head register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_chunk_valid <= 1'b0;
    end else if (chunk_load) begin
      head_chunk_valid <= 1'b1;
    end else if (chunk_consumed) begin
      head_chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      chunk_is_uniform      <= queue_uniform[queue_read];
      chunk_rows_uniform    <= queue_starts[queue_read][0];
      chunk_defined_uniform <= queue_defs[queue_read][0];
      chunk_left            <= queue_count[queue_read];
      chunk_row_end         <= queue_row_end[queue_read];
      chunk_starts          <= queue_starts[queue_read];
      chunk_defs            <= queue_defs[queue_read];
      chunk_entries         <= queue_count[queue_read][15:3] != 13'd0 ? 4'd8 : queue_count[queue_read][3:0];
      chunk_is_last         <= queue_last[queue_read];
      chunk_is_error        <= queue_error[queue_read];
    end else if (piece_make && !piece_mark && !chunk_is_uniform) begin
      chunk_starts  <= chunk_starts >> group_used;
      chunk_defs    <= chunk_defs >> group_used;
      chunk_entries <= chunk_entries - group_used;
    end
  end

  // ==========================================================================
  // Segment builder, stage 2: merge pieces into segments
  // ==========================================================================

  logic              piece_valid;
  logic              piece_q_selected;
  logic [15:0]       piece_q_count;
  logic [15:0]       piece_q_defs;
  logic              piece_q_uniform;
  logic [7:0]        piece_q_bits;
  logic              piece_q_closes;
  logic              piece_q_mark;
  logic              piece_q_error;
  logic              piece_q_first;
  logic              acc_first;
  logic              emit_first;

  logic              acc_valid;
  logic              acc_closed;
  logic              acc_selected;
  logic [15:0]       acc_count;
  logic [15:0]       acc_defs;
  logic              acc_uniform;
  logic [7:0]        acc_bits;

  // group piece counts
  logic [3:0]        group_defs;
  logic              group_alike;
  logic [15:0]       piece_d_defs;
  logic              piece_d_uniform;
  logic [7:0]        piece_d_bits;
  logic              piece_d_closes;

  always_comb begin
    group_defs = 4'd0;
    for (int i = 0; i < 8; i++) begin
      group_defs = group_defs + {3'd0, piece_q_bits[i]};
    end
    group_alike     = group_defs == 4'd0 || group_defs == piece_q_count[3:0];
    piece_d_defs    = piece_q_uniform ? piece_q_defs : {12'd0, group_defs};
    piece_d_uniform = piece_q_uniform || group_alike;
    piece_d_bits    = piece_q_uniform ? piece_q_bits : (group_alike ? {7'd0, group_defs != 4'd0} : piece_q_bits);
    piece_d_closes  = piece_q_closes || (piece_q_selected && !piece_d_uniform);
  end

  logic              out_free;
  logic              merge;
  logic              emit_acc;
  logic              emit_sum;
  logic              emit_piece;
  logic              piece_take;
  logic              acc_from_piece;
  logic              acc_from_sum;
  logic              acc_clear;
  logic              emit_any;
  logic              emit_selected;
  logic [15:0]       emit_count;
  logic [15:0]       emit_defs;
  logic              emit_uniform;
  logic [7:0]        emit_bits;
  logic              emit_last;
  logic              emit_error;
  logic              emit_keep;

  // A marked piece always opens a segment, because its mark stands for the
  // segment's first operation. Stage 1 may leave the piece before it open.
  assign out_free    = !seg_valid || seg_ready;
  assign piece_ready = !piece_valid || piece_take;
  assign merge       = acc_valid && !acc_closed && piece_valid && !piece_q_mark && !piece_q_first &&
                       acc_selected == piece_q_selected &&
                       (!piece_q_selected || (acc_uniform && piece_d_uniform && acc_bits[0] == piece_d_bits[0]));

  always_comb begin
    emit_acc       = 1'b0;
    emit_sum       = 1'b0;
    emit_piece     = 1'b0;
    piece_take     = 1'b0;
    acc_from_piece = 1'b0;
    acc_from_sum   = 1'b0;
    acc_clear      = 1'b0;
    if (out_free) begin
      if (!piece_valid) begin
        emit_acc  = acc_valid;
        acc_clear = acc_valid;
      end else if (merge) begin
        piece_take = 1'b1;
        if (piece_d_closes) begin
          emit_sum  = 1'b1;
          acc_clear = 1'b1;
        end else begin
          acc_from_sum = 1'b1;
        end
      end else if (acc_valid) begin
        emit_acc = 1'b1;
        if (piece_q_mark) begin
          acc_clear = 1'b1;
        end else begin
          piece_take     = 1'b1;
          acc_from_piece = 1'b1;
        end
      end else begin
        piece_take = 1'b1;
        if (piece_d_closes || piece_q_mark) begin
          emit_piece = 1'b1;
        end else begin
          acc_from_piece = 1'b1;
        end
      end
    end
  end

  always_comb begin
    emit_selected = acc_selected;
    emit_count    = acc_count;
    emit_defs     = acc_defs;
    emit_uniform  = acc_uniform;
    emit_bits     = acc_bits;
    emit_last     = 1'b0;
    emit_error    = 1'b0;
    emit_first    = acc_first;
    if (emit_sum) begin
      emit_first = acc_first || piece_q_first;
      emit_count = acc_count + piece_q_count;
      emit_defs  = acc_defs + piece_d_defs;
    end else if (emit_piece) begin
      emit_selected = piece_q_selected;
      emit_count    = piece_q_count;
      emit_defs     = piece_d_defs;
      emit_uniform  = piece_d_uniform;
      emit_bits     = piece_d_bits;
      emit_last     = piece_q_mark;
      emit_error    = piece_q_mark && piece_q_error;
      emit_first    = piece_q_first;
    end
    emit_any  = emit_acc || emit_sum || emit_piece;
    // Unselected stretches without defined entries need no operation.
    emit_keep = emit_last || emit_selected || ((emit_acc || emit_sum) && acc_defs != 16'd0) ||
                ((emit_sum || emit_piece) && piece_d_defs != 16'd0);
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      piece_valid <= 1'b0;
      acc_valid   <= 1'b0;
      seg_valid   <= 1'b0;
    end else begin
      if (piece_ready) begin
        piece_valid <= piece_make;
      end
      if (acc_from_piece || acc_from_sum) begin
        acc_valid <= 1'b1;
      end else if (acc_clear) begin
        acc_valid <= 1'b0;
      end
      if (out_free) begin
        seg_valid <= emit_any && emit_keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (piece_ready && piece_make) begin
      piece_q_selected <= piece_selected;
      piece_q_count    <= piece_count;
      piece_q_defs     <= piece_defs;
      piece_q_uniform  <= piece_uniform;
      piece_q_bits     <= piece_bits;
      piece_q_closes   <= piece_closes;
      piece_q_mark     <= piece_mark;
      piece_q_error    <= close_error;
      piece_q_first    <= piece_first;
    end
    if (acc_from_piece) begin
      acc_first    <= piece_q_first;
      acc_closed   <= piece_d_closes;
      acc_selected <= piece_q_selected;
      acc_count    <= piece_q_count;
      acc_defs     <= piece_d_defs;
      acc_uniform  <= piece_d_uniform;
      acc_bits     <= piece_d_bits;
    end else if (acc_from_sum) begin
      acc_first    <= acc_first || piece_q_first;
      acc_count    <= acc_count + piece_q_count;
      acc_defs     <= acc_defs + piece_d_defs;
    end
    if (out_free && emit_any) begin
      seg_selected  <= emit_selected;
      seg_count     <= emit_count;
      seg_def_count <= emit_defs;
      seg_uniform   <= emit_uniform;
      seg_defined   <= emit_bits;
      seg_last      <= emit_last;
      seg_error     <= emit_error;
      seg_first     <= emit_first;
    end
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // A held beat is accepted once the skip engine has taken the first
  // operation of its first selected row, at once when it has no selected
  // row, and when the walk of its page has ended without its mark. The
  // ready flop adds one cycle, and the transfer follows at the next edge.
  logic              held_empty;
  logic              page_walked;

  assign held_empty  = beat_fresh ? !head_any : !held_any;
  assign page_walked = !beat_fresh && !mark_held &&
                       (held_passed || (held_current && build_state != BUILD_RUN));
  assign accept_now  = beat_held && (held_empty || page_walked || (mark_held && (first_issued || mark_done)));

  // ==========================================================================
  // Status
  // ==========================================================================

  logic              length_event;

  assign length_event = (build_state == BUILD_RUN && length_error && !page_end_now) ||
                        (build_state == BUILD_CHECK && check_fail);

  always_comb begin
    error_event                 = '0;
    error_event[ERR_SEL_LENGTH] = length_event;
  end

  logic              reader_busy;
  logic              writer_busy;

  assign reader_busy  = head_chunk_valid || queue_any || crossing || piece_valid || acc_valid || seg_valid || build_state != BUILD_RUN ||
                        search_started || search_wait || next_row != 15'd0;
  assign writer_busy  = head_valid || write_started || page_distance != 2'd0;
  assign busy         = reader_busy || writer_busy;
  assign idle         = !piece_valid && !acc_valid && !seg_valid;
  // The selection valid opens this gate through a flop at the top level.
  assign clock_enable = busy || chunk_valid || port_reset || beat_held || mark_out;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The mark in flight lies in exactly one place until its pulse: the piece
  // register, the accumulator, the segment register, or the mapper once
  // handed over. The mapper checks its own part.
  logic              mark_handed;
  logic [2:0]        mark_places;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      mark_handed <= 1'b0;
    end else if (seg_valid && seg_ready && seg_first) begin
      mark_handed <= 1'b1;
    end else if (first_issued) begin
      mark_handed <= 1'b0;
    end
  end

  assign mark_places = 3'(piece_valid && piece_q_first) + 3'(acc_valid && acc_first) +
                       3'(seg_valid && seg_first) + 3'(mark_handed);

  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (mark_places == 3'(mark_out))
        else $error("selection mark lost or doubled before its pulse");
      assert (!(merge && piece_q_first))
        else $error("marked piece merged into the segment before it");
      assert (!(piece_valid && piece_q_first && out_free && !piece_take))
        else $error("marked piece waits with stage 2 free");
      assert (!(tready_q && beat_fresh && head_any))
        else $error("ready at the copy of a beat with a bit set");
      assert (!(sel_buf0_ce && sel_buf0_we && read_request && !read_half))
        else $error("read and write of selection buffer 0 in one cycle");
      assert (!(sel_buf1_ce && sel_buf1_we && read_request && read_half))
        else $error("read and write of selection buffer 1 in one cycle");
      assert (!read_request || 7'(read_line) < avail_lines)
        else $error("selection read at or above the written lines");
      assert (!(build_state == BUILD_RUN && bound_is_change && change_row[0] < next_row))
        else $error("selection change behind the current row");
      assert (!(piece_make && !piece_mark && !cross_load && piece_count == 16'd0))
        else $error("empty piece");
      assert (!(tready_q && !beat_held))
        else $error("selection ready without a held beat");
      assert (!(skid_push && skid_pop))
        else $error("selection beat copied while the register is written");
      assert (!(first_issued && !mark_out))
        else $error("first-take pulse without a mark in flight");
      assert (!(mark_held && !beat_held))
        else $error("mark held without a held beat");
    end
  end

endmodule
