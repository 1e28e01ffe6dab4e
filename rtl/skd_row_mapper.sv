// ============================================================================
// skd_row_mapper.sv  --  row segments to value skip and take ranges
// ============================================================================

module skd_row_mapper
  import skd_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_reset,
  input  logic                   logic_reset,

  input  logic                   seg_valid,
  output logic                   seg_ready,
  input  logic                   seg_selected,
  input  logic [15:0]            seg_count,
  input  logic                   seg_uniform,
  input  logic [7:0]             seg_defined,
  input  logic [15:0]            seg_def_count,
  input  logic                   seg_last,
  input  logic                   seg_error,
  input  logic                   seg_first,

  input  logic                   run_valid,
  output logic                   run_ready,
  input  logic [15:0]            run_count,
  input  logic                   run_end,
  input  logic                   run_error,

  output logic                   op_valid,
  input  logic                   op_ready,
  output logic                   op_take,
  output logic [15:0]            op_values,
  output logic [LANE_BITS-1:0]   op_slots,
  output logic [LANES-1:0]       op_null,
  output logic                   op_run_end,
  output logic                   op_last,
  output logic                   op_error,
  output logic                   op_first,

  input  logic                   first_taken,
  output logic                   first_issued,

  output logic [ERROR_BITS-1:0]  error_event,
  output logic                   busy,
  output logic                   idle,
  output logic                   clock_enable
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PAGE_RUN,
    PAGE_DRAIN,
    PAGE_ABORT,
    PAGE_CLOSE
  } page_state_t;

  page_state_t       page_state;
  logic              page_error;

  // current segment, counted in entries when selected, else in values
  logic              segment_valid;
  logic              segment_selected;
  logic              segment_uniform;
  logic              segment_defined_bit;
  logic [7:0]        segment_bits;
  logic [15:0]       segment_rem;
  logic              segment_last;
  logic              segment_error;
  logic              segment_first;

  // current value run
  logic              run_held;
  logic [15:0]       run_rem;
  logic              run_final;
  logic              runs_done;
  logic              runs_error;

  // values left over at page end, saturating at 8
  logic [3:0]        excess;
  logic              excess_over;

  // ------------------------------------------------------------------------
  // Step arithmetic
  // ------------------------------------------------------------------------

  // Both differences are formed in parallel so that the loop is one
  // subtractor and a select.
  logic [16:0]       run_minus_segment;
  logic [15:0]       segment_minus_run;
  logic              segment_fits_run;

  assign run_minus_segment = {1'b0, run_rem} - {1'b0, segment_rem};
  assign segment_minus_run = segment_rem - run_rem;
  assign segment_fits_run  = !run_minus_segment[16];

  // take sizes
  localparam logic [15:0] LANES_WIDE = 16'(LANES);

  logic              segment_rem_wide;
  logic              run_rem_wide;
  logic [3:0]        segment_rem_small;
  logic [3:0]        run_rem_small;
  logic [3:0]        uniform_slots;
  logic [3:0]        defined_slots;

  assign segment_rem_wide  = segment_rem >= LANES_WIDE;
  assign run_rem_wide      = run_rem >= LANES_WIDE;
  assign segment_rem_small = segment_rem_wide ? 4'(LANES) : segment_rem[3:0];
  assign run_rem_small     = run_rem_wide ? 4'(LANES) : run_rem[3:0];
  assign uniform_slots     = segment_rem_small;
  assign defined_slots     = (run_rem_small < segment_rem_small) ? run_rem_small : segment_rem_small;

  // Mixed segments: the longest prefix whose defined entries fit the run.
  // Prefix counts are held in registers, so the run count loop sees only
  // a compare against the count within the lane limit. Because the counts
  // rise by at most one per slot, the values taken are the smaller of that
  // count and the run remainder.
  logic [3:0]        segment_prefix [1:8];
  logic              prefix_stale;
  logic [3:0]        prefix_now [0:8];
  logic [3:0]        mixed_limit;
  logic [3:0]        mixed_total;
  logic              mixed_fits_run;
  logic [8:0]        prefix_fits;
  logic [3:0]        mixed_slots;
  logic [3:0]        mixed_values;
  logic [LANES-1:0]  mixed_null;

  always_comb begin
    prefix_now[0] = 4'd0;
    for (int i = 1; i <= 8; i++) begin
      prefix_now[i] = segment_prefix[i];
    end
    mixed_limit    = uniform_slots;
    mixed_total    = prefix_now[mixed_limit];
    mixed_fits_run = run_held && (run_rem_wide || mixed_total <= run_rem[3:0]);
    for (int i = 0; i <= 8; i++) begin
      prefix_fits[i] = (4'(i) <= mixed_limit) &&
                       (run_held ? (run_rem_wide || prefix_now[i] <= run_rem[3:0])
                                 : (prefix_now[i] == 4'd0));
    end
    mixed_slots = 4'd0;
    for (int i = 1; i <= 8; i++) begin
      if (prefix_fits[i]) begin
        mixed_slots = 4'(i);
      end
    end
    if (!run_held) begin
      mixed_values = 4'd0;
    end else if (mixed_fits_run) begin
      mixed_values = mixed_total;
    end else begin
      mixed_values = run_rem[3:0];
    end
    for (int i = 0; i < LANES; i++) begin
      mixed_null[i] = (4'(i) < mixed_slots) && !segment_bits[i % 8];
    end
  end

  // prefix counts of the incoming segment and of a shifted remainder
  logic [3:0]        load_prefix [1:8];
  logic [3:0]        shift_prefix [1:8];

  always_comb begin
    load_prefix[1]  = {3'd0, seg_defined[0]};
    shift_prefix[1] = {3'd0, segment_bits[0]};
    for (int i = 2; i <= 8; i++) begin
      load_prefix[i]  = load_prefix[i - 1] + {3'd0, seg_defined[i - 1]};
      shift_prefix[i] = shift_prefix[i - 1] + {3'd0, segment_bits[i - 1]};
    end
  end

  // ------------------------------------------------------------------------
  // Step decision
  // ------------------------------------------------------------------------

  logic              op_free;
  logic              step_op;
  logic              step_take;
  logic [15:0]       step_values;
  logic [3:0]        step_slots;
  logic [LANES-1:0]  step_null;
  logic              step_run_end;
  logic              step_last;
  logic              segment_done;
  logic              run_done_now;
  logic [15:0]       segment_rem_next;
  logic [15:0]       run_rem_next;
  logic              enter_drain;
  logic              enter_abort;
  logic              shortfall;
  logic              close_page;

  assign op_free = !op_valid || op_ready;

  always_comb begin
    step_op          = 1'b0;
    step_take        = 1'b0;
    step_values      = 16'd0;
    step_slots       = 4'd0;
    step_null        = '0;
    step_run_end     = 1'b0;
    step_last        = 1'b0;
    segment_done     = 1'b0;
    run_done_now     = 1'b0;
    segment_rem_next = segment_rem;
    run_rem_next     = run_rem;
    enter_drain      = 1'b0;
    enter_abort      = 1'b0;
    shortfall        = 1'b0;
    close_page       = 1'b0;

    case (page_state)
      PAGE_RUN: begin
        if (runs_done && runs_error) begin
          enter_abort = 1'b1;
        end else if (segment_valid && op_free) begin
          if (segment_last) begin
            segment_done = 1'b1;
            enter_drain  = 1'b1;
          end else if (!segment_selected) begin
            if (segment_rem == 16'd0) begin
              segment_done = 1'b1;
            end else if (run_held) begin
              step_op = 1'b1;
              if (segment_fits_run) begin
                step_values      = segment_rem;
                segment_done     = 1'b1;
                run_rem_next     = run_minus_segment[15:0];
                step_run_end     = run_minus_segment[15:0] == 16'd0;
              end else begin
                step_values      = run_rem;
                segment_rem_next = segment_minus_run;
                step_run_end     = 1'b1;
              end
              run_done_now = step_run_end;
            end else if (runs_done) begin
              shortfall = 1'b1;
            end
          end else if (segment_uniform && !segment_defined_bit) begin
            step_op          = 1'b1;
            step_take        = 1'b1;
            step_slots       = uniform_slots;
            step_null        = {LANES{1'b1}} >> (LANES - int'(uniform_slots));
            segment_rem_next = segment_rem - 16'(uniform_slots);
            segment_done     = segment_rem == 16'(uniform_slots);
          end else if (segment_uniform) begin
            if (run_held) begin
              step_op          = 1'b1;
              step_take        = 1'b1;
              step_slots       = defined_slots;
              step_values      = 16'(defined_slots);
              segment_rem_next = segment_rem - 16'(defined_slots);
              run_rem_next     = run_rem - 16'(defined_slots);
              segment_done     = segment_rem == 16'(defined_slots);
              step_run_end     = run_rem == 16'(defined_slots);
              run_done_now     = step_run_end;
            end else if (runs_done) begin
              shortfall = 1'b1;
            end
          end else if (prefix_stale) begin
            // one cycle to recount the remainder after a split take
          end else begin
            if (mixed_slots != 4'd0) begin
              step_op          = 1'b1;
              step_take        = 1'b1;
              step_slots       = mixed_slots;
              step_values      = 16'(mixed_values);
              step_null        = mixed_null;
              segment_rem_next = segment_rem - 16'(mixed_slots);
              run_rem_next     = mixed_fits_run ? run_rem - 16'(mixed_total) : 16'd0;
              segment_done     = segment_rem == 16'(mixed_slots);
              step_run_end     = run_held && run_rem == 16'(mixed_values);
              run_done_now     = step_run_end;
            end else if (runs_done) begin
              shortfall = 1'b1;
            end
          end
        end
        if (shortfall) begin
          enter_abort = 1'b1;
        end
      end

      // Leftover runs are skipped one operation each, because the skip
      // engine frees a run's descriptor only on an operation that ends it.
      PAGE_DRAIN: begin
        if (run_held) begin
          if (op_free) begin
            step_op      = 1'b1;
            step_values  = run_rem;
            step_run_end = 1'b1;
            run_done_now = 1'b1;
          end
        end else if (runs_done) begin
          close_page = 1'b1;
        end
      end

      // skip the rest of the page's segments and runs
      PAGE_ABORT: begin
        if (run_held && op_free) begin
          step_op      = 1'b1;
          step_values  = run_rem;
          step_run_end = 1'b1;
          run_done_now = 1'b1;
        end
        segment_done = segment_valid;
        if (segment_valid && segment_last) begin
          enter_drain = 1'b1;
        end
      end

      default: begin
        close_page = 1'b1;
      end
    endcase

    if (close_page && op_free) begin
      step_op   = 1'b1;
      step_last = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Stream handshakes
  // ------------------------------------------------------------------------

  logic              segment_loading;
  logic              run_loading;

  assign seg_ready       = (!segment_valid || (segment_done && !segment_last)) &&
                           (page_state == PAGE_RUN || page_state == PAGE_ABORT);
  assign segment_loading = seg_valid && seg_ready;

  assign run_ready       = !runs_done && (!run_held || run_done_now) && !(run_held && run_final && run_done_now);
  assign run_loading     = run_valid && run_ready;

  // ------------------------------------------------------------------------
  // First operation of a marked segment
  // ------------------------------------------------------------------------

  // The skip engine registers the pulse when its operation stage takes the
  // marked operation. The handshake would be too early, because the
  // operation can wait in the engine's skid register until the page's values
  // are in. An abort drops the segment without an operation and pulses at
  // once.
  logic              first_step;
  logic              first_drop;
  logic              first_dropped;

  assign first_step   = segment_first && segment_valid && page_state == PAGE_RUN && op_free && step_op;
  assign first_drop   = segment_first && segment_valid && segment_done && !first_step;
  assign first_issued = first_taken || first_dropped;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      segment_first <= 1'b0;
      op_first      <= 1'b0;
      first_dropped <= 1'b0;
    end else begin
      if (segment_loading) begin
        segment_first <= seg_first;
      end else if (first_step || first_drop) begin
        segment_first <= 1'b0;
      end
      if (op_free) begin
        op_first <= first_step;
      end
      first_dropped <= first_drop;
    end
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic              page_error_next;
  logic              count_error;

  assign count_error     = (page_state == PAGE_DRAIN) && runs_done && !page_error && !runs_error && excess_over;
  assign page_error_next = page_error || count_error || (runs_done && runs_error) || shortfall ||
                           (segment_valid && segment_last && segment_error);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      page_state    <= PAGE_RUN;
      page_error    <= 1'b0;
      segment_valid <= 1'b0;
      run_held      <= 1'b0;
      runs_done     <= 1'b0;
      runs_error    <= 1'b0;
      run_final     <= 1'b0;
      excess        <= 4'd0;
      excess_over   <= 1'b0;
      op_valid      <= 1'b0;
    end else begin

      // page state
      if (step_last) begin
        page_state <= PAGE_RUN;
        page_error <= 1'b0;
      end else begin
        page_error <= page_error_next;
        if (enter_abort) begin
          page_state <= PAGE_ABORT;
        end else if (enter_drain) begin
          page_state <= PAGE_DRAIN;
        end else if (page_state == PAGE_DRAIN && runs_done) begin
          page_state <= PAGE_CLOSE;
        end
      end

      // segment
      if (segment_loading) begin
        segment_valid <= 1'b1;
      end else if (segment_done) begin
        segment_valid <= 1'b0;
      end

      // run
      if (step_last) begin
        run_held   <= 1'b0;
        runs_done  <= 1'b0;
        runs_error <= 1'b0;
        run_final  <= 1'b0;
      end else if (run_loading) begin
        run_held   <= run_count != 16'd0;
        run_final  <= run_end;
        runs_done  <= run_end && run_count == 16'd0;
        runs_error <= run_error;
      end else if (run_done_now) begin
        run_held  <= 1'b0;
        runs_done <= run_final;
      end

      // leftover count
      if (step_last) begin
        excess      <= 4'd0;
        excess_over <= 1'b0;
      end else if (page_state == PAGE_DRAIN && run_done_now) begin
        excess      <= excess + run_rem[3:0];
        excess_over <= excess_over || ({1'b0, excess} + {1'b0, run_rem[3:0]} >= 5'd8) || run_rem[15:4] != 12'd0;
      end

      // operation register
      if (op_free) begin
        op_valid <= step_op;
      end
    end
  end

  // segment fields without reset
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      prefix_stale <= 1'b0;
    end else if (segment_loading) begin
      prefix_stale <= 1'b0;
    end else if (step_op && !step_last && step_take && !segment_uniform && !segment_done) begin
      prefix_stale <= 1'b1;
    end else begin
      prefix_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 8; i++) begin
      if (segment_loading) begin
        segment_prefix[i] <= load_prefix[i];
      end else if (prefix_stale) begin
        segment_prefix[i] <= shift_prefix[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_loading) begin
      segment_selected    <= seg_selected;
      segment_uniform     <= seg_uniform;
      segment_defined_bit <= seg_defined[0];
      segment_bits        <= seg_defined;
      segment_rem         <= seg_selected ? seg_count : seg_def_count;
      segment_last        <= seg_last;
      segment_error       <= seg_error;
    end else if (step_op && !step_last) begin
      segment_rem         <= segment_rem_next;
      segment_bits        <= segment_bits >> step_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (run_loading) begin
      run_rem <= run_count;
    end else if (step_op && !step_last) begin
      run_rem <= run_rem_next;
    end
  end

  always_ff @(posedge clk) begin
    if (op_free && step_op) begin
      op_take    <= step_take;
      op_values  <= step_values;
      op_slots   <= LANE_BITS'(step_slots);
      op_null    <= step_null;
      op_run_end <= step_run_end;
      op_last    <= step_last;
      op_error   <= step_last && page_error_next;
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  always_comb begin
    error_event                = '0;
    error_event[ERR_VAL_COUNT] = (shortfall && !page_error) || count_error;
  end

  assign busy         = segment_valid || run_held || runs_done || op_valid || page_state != PAGE_RUN;
  assign idle         = !op_valid && (!segment_valid || page_state != PAGE_RUN);
  assign clock_enable = seg_valid || run_valid || busy || port_reset;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  // A marked segment stays in the segment register, then its operation in
  // the operation register and the skip engine, until the pulse. An abort
  // drops it at once.
  logic              mark_inside;
  logic              mark_engine;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      mark_inside <= 1'b0;
      mark_engine <= 1'b0;
    end else begin
      if (segment_loading && seg_first) begin
        mark_inside <= 1'b1;
      end else if (first_issued) begin
        mark_inside <= 1'b0;
      end
      if (op_valid && op_ready && op_first) begin
        mark_engine <= 1'b1;
      end else if (first_taken) begin
        mark_engine <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (mark_inside == ((segment_valid && segment_first) || (op_valid && op_first) || mark_engine || first_issued))
        else $error("marked segment left the mapper without a pulse");
      assert (!(first_taken && !mark_engine))
        else $error("first-take pulse from the skip engine without a marked operation");
      assert (!(segment_valid && segment_first && page_state == PAGE_ABORT && !first_drop))
        else $error("marked segment kept in an abort");
      assert (!(step_op && !step_last && step_take && step_values > 16'(run_rem) && run_held))
        else $error("take passes the run end");
      assert (!(step_op && !step_last && !step_take && (!run_held || step_values > run_rem)))
        else $error("skip without a run or past its end");
      assert (!(step_op && !step_last && step_take && step_slots > 4'(LANES)))
        else $error("take wider than the lanes");
      assert (!(step_op && !step_last && step_take && step_values != 16'd0 && !run_held))
        else $error("take of values without a run");
      assert (!(first_step && !step_take))
        else $error("first operation of a marked segment is not a take");
      assert (!(seg_valid && seg_first && !seg_selected))
        else $error("marked segment not selected");
    end
  end

endmodule
