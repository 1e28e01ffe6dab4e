// ============================================================================
// harstad_skd_tb.sv  --  self-checking testbench of the skip decoder
// ============================================================================

// Review findings and the runs that cover them
//   1  selection read while it loads    latency: f1_64beat_*, f1_5beat_*
//   2  deep row over packed levels       latency: f2_packed_levels, f2_short_runs
//   3  skip cost grows with run length   workload: skip phase, FIGURE skip_cost
//   4  run table write and read per run  workload: six back-to-back skip pages
//   5  pages with many runs              ahead: 200 + 100, 600 + 100, 455 and 1,024 runs
//   6  settings from the wrong stream    ahead: widths 32, 10, 1, 32, values sent first
//   7  AXI4-Lite phase at the boundary   axil: master on axil_phase, release on both
//                                        parities, outputs held between AXI4-Lite edges
//   8  output ready not registered       stalls: random m_out_tready with one-cycle drops;
//                                        workload: FIGURE take_rate with ready high
//   9  clock gates closed during reset   resets: rst_n at 4 cycles while the units idle
//   11 ready outputs during reset        resets: each reset falls mid-cycle with valid
//                                        and ready high, ports closed during reset
//   12 partial beats                     every run compares slots, not beats
// Second review cases
//   1  600 runs sent before the levels   review: r2_600_ahead
//   2  segment to the end of a beat      review and latency: r2_beat_gap (beat 1 100 cycles late)
//   3  reset assertion                   resets: ports closed, transfers around assertion
//   4  alternate rows                    latency: r2_alternate
//   5  four entries per row              latency: r2_rep4_row250, rep4_*, rep64_*
//   6  rows ahead of the first selected  latency: r2_rle50_row200, r2_rle8_row200, runs1_*
// Deferred acceptance review
//   D1 beats that never yield a take     latency: err_* pages, pad_only_*, empty_last_ahead,
//                                        each closed alone with ERROR read
//   D2 selection rate on sparse lines    workload: sparse phase, FIGURE sparse_cycles
//   D3 first slot of a line              every run: drain check as before, no exemption
//   D4 line edges                        latency: b2b_every_row, b2b_every_rep4, busy_line_*
//   D5 wait before acceptance            latency: wait printed beside every latency
//   D6 counted path                      latency: every measured page held to 18 cycles
// Selection Path Redesign, first review (case 8 is a cell count)
//   1 earlier line busy                  latency: busy_line_0_199, busy_line_200
//   2 landing past 1,024 runs            latency: far_landing_1024
//   3 value count and selection short    latency: err_val_count, err_sel_short
//   4 page ahead, values late            latency: sel_page_ahead, sel_before_vals
//   5 row 250 of a repeated column       latency: r2_rep4_row250, rep4_*, rep64_*
//   6 every row selected, line by line   latency: b2b_every_rep4
//   7 no row selected, line by line      latency: skip_by_line
//   9, 10 packed and deep RLE landings   latency: landing_bp_w10, landing_rle_deep
//   11 take cut at a run's end           latency: take_cut_run_end
//   12 row 0 on a first page line        latency: row0_trace
// Selection Path Redesign, second review
//   1 far landing and the next run       latency: far_landing_next
//   2 null rows past the values          latency: null_past_values, all_null_page
//   3 65,536 values                      latency: values_65536, no error
//   4 end landing at the page limit      latency: end_landing_4092
//   5 value across a line edge           latency: landing_edge_bp, landing_edge_rle
//   6 short pages of every row           latency: take_short_b behind take_short_a
//   7 far walk over long runs            latency: far_walk_long
//   8 value count error, then 600 runs   latency: err_val_cnt_r200, after_count_600
//   9 wait before 64 entries per row     latency: rep64_*, rep64_null_r250, wait printed
//   10 empty last beat sent ahead        latency: empty_last_ahead, pad_only_ahead
// Deferred acceptance, second review
//   2 empty beats, both halves taken     latency: halves_k, halves_k1_empty, halves_k2, err_sel_xzero
//   3 error meeting a marked row         errors: lvl sweep, rebuild and lvl fault pages, acceptance
//                                        watchdog on every beat
//   4 core reset during a held beat      resets: held reset pages, E3 on each edge of the wait
//   5 takes waiting on credits           workload: FIGURE take_lost_cycles
//   7 mid-line rows on sparse lines      workload: sparse mid pages, FIGURE sparse_mid_cycles
//   8 empty beat timing                  latency: zero_after_idle, zero_b2b, skip_by_line
//   10 output ready from acceptance      latency: ready_late_* pages
//   11 header fault at run 550 of 600    errors: val hdr run 550, rebuild pages
//   selection half address aliasing      latency: alias_lines_0, alias_lines_1
// Further directed cases
//   value parser level with the writer  stalls: paced values (value beats spaced out)
//   takes waiting on packer credits     stalls: credit pages, m_out_tready low in stretches
//   selection changes at fixed spacing  stalls: changes pages
//   STATUS.BUSY while a page waits      axil: late values, levels and selection, all-null pages;
//                                        every STATUS read of every run is checked against the ports
//   AXI4-Lite reset with E3 off phase   axil: read response held, then irq high
//   partial beat left by the drain rule every run while m_out_tready is high;
//                                        latency: drain_* pages
//   partial beat left by the wait rule  latency: wait_* pages, slots with skipped
//                                        value runs between them
//   value page indexed while it loads   table: header fault in run 511 raises irq while
//                                        the page before waits on its selection
// Faults found at the ports, one group of pages each in the faults run
//   value error, descriptors late       f1a_*, f1b_*: the next page closes with its slots
//   row across two level groups         f2_row255_556, f2_row255_356, f2_two_entry_514
//   first take before the values        f3_null_row0: latency held to 18 cycles
//   RLE value cut by the section end    f4_val_rle_cut, f4_lvl_rle_cut: overrun bit set
//   part of a level page accepted       f5_lvl_pause, f5_pause_ahead: STATUS.BUSY read

module harstad_skd_tb;

  import skd_pkg::LANES;

  // ------------------------------------------------------------------------
  // Sizes and codes
  // ------------------------------------------------------------------------

  localparam int MAX_BEATS    = 8192;
  localparam int MAX_EXPECTED = 131072;
  localparam int MAX_PAGES    = 128;
  localparam int STREAMS      = 3;
  localparam int LVL          = 0;
  localparam int VAL          = 1;
  localparam int SEL          = 2;

  // page flags, as the case generator writes them
  localparam int SERIAL       = 1;
  localparam int SEL_AFTER    = 2;
  localparam int VAL_FIRST    = 4;
  localparam int ERROR_PAGE   = 8;
  localparam int MEASURE      = 16;
  localparam int NO_GAPS      = 32;
  localparam int STATUS_POLL  = 128;
  localparam int INDEXED      = 256;
  localparam int EARLY        = 512;
  localparam int NO_TAKE      = 1024;
  localparam int SWEEP        = 2048;
  localparam int LEVEL_PAUSE  = 4096;
  localparam int HELD_RESET   = 8192;
  localparam int READY_LATE   = 16384;
  localparam int EMPTY_TIMED  = 32768;

  // page control fields
  localparam int F_FLAGS      = 0;
  localparam int F_SETTLE     = 1;
  localparam int F_DELAY      = 2;
  localparam int F_BEAT       = 5;
  localparam int F_SLOT       = 6;
  localparam int F_PRE_GAP    = 7;
  localparam int F_POST_GAP   = 8;
  localparam int F_TAG        = 9;
  localparam int F_RUNS       = 10;
  localparam int F_BEATS      = 11;
  localparam int F_SPACING    = 16;
  localparam int F_READY_LOW  = 19;
  localparam int F_READY_HIGH = 20;
  localparam int F_RELEASE    = 21;
  localparam int F_FIRST_WAIT = 22;
  localparam int F_GROUP      = 23;

  localparam int TAG_TAKE     = 1;
  localparam int TAG_SKIP     = 2;
  localparam int TAG_SPARSE   = 3;
  localparam int TAG_SPARSE_MID = 4;

  // registers
  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_ERROR       = 8'h04;
  localparam logic [7:0]  REG_IRQ_ENABLE  = 8'h08;
  localparam logic [7:0]  REG_STATUS      = 8'h0C;
  localparam logic [7:0]  REG_PAGE_COUNT  = 8'h10;
  localparam logic [7:0]  REG_SLOT_COUNT  = 8'h14;
  localparam logic [7:0]  REG_ERROR_PAGES = 8'h18;
  localparam logic [7:0]  REG_SCRATCH     = 8'h1C;
  localparam logic [31:0] ID_VALUE        = 32'h534B_4401;
  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXIL_RESET_CYCLES = 8;

  // partial-beat rule at the ports
  localparam int FLUSH_WAIT        = 4;
  localparam int DRAIN_GAP         = 9;
  localparam int READY_SETTLE      = 4;
  localparam int WAIT_RUNS         = 6;

  // selection latency bound less its 2 cycles of margin, and the bound of
  // the sparse phase's cycles per selection beat
  localparam int LATENCY_LIMIT     = 18;
  localparam real SPARSE_LIMIT     = 14.0;

  // Sparse lines with the row at position 128 behind value runs of 32: the
  // wait of 12 cycles for a later line's first row plus one cycle for each
  // of the 4 value runs skipped ahead of the row in its own line
  localparam real SPARSE_MID_LIMIT = 16.0;

  // Cycles lost inside the take phase's pages with m_out_tready at 1, over
  // one take of LANES slots per cycle. Below one cycle, no take waited for
  // a packer credit.
  localparam real TAKE_LOST_LIMIT  = 1.0;

  // a beat with no bit set, offered back to back or on an idle input
  localparam int EMPTY_WAIT        = 2;
  localparam int EMPTY_IDLE_WAIT   = 3;

  // longest selection wait in the error sweep and the held-beat reset sweep
  localparam int ACCEPT_WATCHDOG   = 3000;

  // faults run: longest wait for a page to close, and the STATUS read
  // after a level page is held
  localparam int CLOSE_WATCHDOG    = 4000;
  localparam int PAUSE_READ        = 20;

  // wrong slots reported one by one in a page
  localparam int WRONG_SHOWN       = 3;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         axil_phase = 1'b0;
  logic         irq;

  logic [255:0] s_val_tdata;
  logic         s_val_tvalid;
  logic         s_val_tready;
  logic         s_val_tlast;
  logic [255:0] s_lvl_tdata;
  logic         s_lvl_tvalid;
  logic         s_lvl_tready;
  logic         s_lvl_tlast;
  logic [255:0] s_sel_tdata;
  logic         s_sel_tvalid;
  logic         s_sel_tready;
  logic         s_sel_tlast;

  logic [255:0] m_out_tdata;
  logic [7:0]   m_out_tuser;
  logic [31:0]  m_out_tkeep;
  logic         m_out_tvalid;
  logic         m_out_tready = 1'b0;
  logic         m_out_tlast;

  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  harstad_skd dut (.*);

  // ------------------------------------------------------------------------
  // Run options and clock
  // ------------------------------------------------------------------------

  string        test_name;
  string        case_dir;
  int           seed = 1;
  real          period_ns = 1.176;
  realtime      half_period;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns * 0.5ns;
    forever #(half_period) clk = ~clk;
  end

  // axil_phase is 1 in every other core cycle, from the tile's divider
  always @(posedge clk)
    axil_phase <= ~axil_phase;

  // ------------------------------------------------------------------------
  // Case memories
  // ------------------------------------------------------------------------

  logic [256:0] lvl_mem  [MAX_BEATS];
  logic [256:0] val_mem  [MAX_BEATS];
  logic [256:0] sel_mem  [MAX_BEATS];
  logic [63:0]  exp_mem  [MAX_EXPECTED];
  logic [511:0] page_mem [MAX_PAGES];
  logic [159:0] meta_mem [1];

  int page_count;
  int stream_words [STREAMS];
  int expected_words;
  int page_first [STREAMS][MAX_PAGES + 1];
  int exp_first [MAX_PAGES + 1];

  function automatic logic [256:0] stream_word(int stream, int index);
    case (stream)
      LVL:     return lvl_mem[index];
      VAL:     return val_mem[index];
      default: return sel_mem[index];
    endcase
  endfunction

  // fields 16 and up lie above the page name
  function automatic int field(int page, int index);
    if (index < 16)
      return int'(page_mem[page][16 * index +: 16]);
    return int'(page_mem[page][384 + 16 * (index - 16) +: 16]);
  endfunction

  function automatic string page_name(int page);
    string name;
    int length;
    name = $sformatf("%s", page_mem[page][383:256]);
    length = name.len();
    while (length > 0 && name[length - 1] == " ")
      length--;
    return name.substr(0, length - 1);
  endfunction

  // ------------------------------------------------------------------------
  // Bench state, written only by the clocked process below
  // ------------------------------------------------------------------------

  int           cycle = 0;
  logic         src_valid [STREAMS] = '{default: 1'b0};
  logic [256:0] src_word [STREAMS] = '{default: '0};
  int           ptr [STREAMS] = '{0, 0, 0};
  int           pages_in [STREAMS] = '{0, 0, 0};
  int           start_wait [STREAMS] = '{0, 0, 0};
  int           beat_wait [STREAMS] = '{0, 0, 0};
  int unsigned  rng_state = 32'h1234_5678;
  int unsigned  thread_rng = 32'h9E37_79B9;

  int           out_pages = 0;
  int           exp_ptr = 0;
  int           page_slots = 0;
  longint       slots_total = 0;
  int           pages_total = 0;
  int           error_pages_total = 0;
  logic [6:0]   page_must [MAX_PAGES];
  logic [6:0]   page_may [MAX_PAGES];
  logic [6:0]   error_must = '0;
  logic [6:0]   error_may = '0;
  int           page_wrong = 0;
  int           last_transfer = 0;
  logic         out_held = 1'b0;
  logic [256+8+32:0] out_held_word;

  // latency
  logic         measure_armed = 1'b0;
  int           measure_page;
  int           measure_slot;
  int           measure_cycle;
  int           latency_worst = -1;
  int           latency_count = 0;
  int           measured_page = -1;
  int           page_latency [MAX_PAGES];
  int           measure_wait;
  logic         early_offer = 1'b0;
  int           latency_misses = 0;
  string        latency_missed = "";

  // selection beats from offer to acceptance
  int           offer_cycle [STREAMS] = '{0, 0, 0};
  int           sel_wait_worst = 0;
  int           no_take_pages = 0;
  int           sparse_first_offer = -1;
  int           sparse_last_accept = -1;
  int           sparse_beats = 0;
  int           sparse_mid_first_offer = -1;
  int           sparse_mid_last_accept = -1;
  int           sparse_mid_beats = 0;
  int           last_sel_transfer = -1000;
  int           sel_first_transfer = -1000;
  int           empty_timed_beats = 0;
  int           sel_ready_cycles = 0;

  // partial beats
  int           ready_low_cycle = 0;
  int           last_beat_cycle = -1000;
  logic         drain_pending = 1'b0;
  int           drain_cycle;
  int           drain_previous;
  int           drain_checks = 0;
  int           drain_gap_least = 1 << 30;
  int           wait_pairs = 0;

  // workload windows
  int           take_first_cycle = -1;
  int           take_last_cycle = -1;
  longint       take_slots = 0;
  int           take_first_slots = 0;
  int           take_page = -1;
  int           take_page_first = 0;
  int           take_page_last = 0;
  int           take_page_slots = 0;
  real          take_lost = 0.0;
  int           skip_first_cycle = -1;
  int           skip_last_cycle = -1;
  longint       skip_runs = 0;

  // AXI4-Lite master
  logic         axil_busy = 1'b0;
  logic         aw_left = 1'b0;
  logic         w_left = 1'b0;
  logic         ar_left = 1'b0;
  logic         b_left = 1'b0;
  logic         r_left = 1'b0;
  int           axil_served = 0;
  logic [1:0]   got_bresp;
  logic [1:0]   got_rresp;
  logic [31:0]  got_rdata;
  logic         got_aborted;
  logic [41:0]  axil_sample;
  logic         axil_sample_valid = 1'b0;
  logic         b_stall = 1'b0;
  logic         r_stall = 1'b0;
  logic [1:0]   b_stall_word;
  logic [34:0]  r_stall_word;

  // reset windows
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  int           core_last_low = 0;
  int           axil_low_edges = 0;
  int           axil_high_edges = 0;
  int           axil_last_low = 0;
  int           rewind_served = 0;

  // STATUS.BUSY against the pages open on the ports
  int           first_beat_cycle [MAX_PAGES + 1];
  int           last_close_cycle = -1000;
  logic         status_pending = 1'b0;
  logic         status_busy_must = 1'b0;
  logic         status_busy_never = 1'b0;
  int           status_read_cycle;
  int           status_must_reads = 0;
  int           status_never_reads = 0;

  // output ready stretches
  logic         stretch_low = 1'b0;
  int           stretch_left = 0;

  // ------------------------------------------------------------------------
  // Controls, written only by the test process at falling edges
  // ------------------------------------------------------------------------

  int           page_gate = 0;
  int           stream_gate [STREAMS] = '{MAX_PAGES, MAX_PAGES, MAX_PAGES};
  int           gap_percent = 0;
  int           stall_percent = 0;
  int           response_stall_percent = 0;
  int           ready_mode = 0;          // 0 random, 1 held low, 2 held high
  logic         source_hold = 1'b0;
  int           beat_gate [STREAMS] = '{MAX_BEATS, MAX_BEATS, MAX_BEATS};
  logic         axil_hold = 1'b0;
  logic         random_inputs = 1'b0;
  logic         monitor_on = 1'b0;
  logic         windows_on = 1'b0;
  int           rewind_request = 0;
  int           rewind_page = 0;
  int           axil_request = 0;
  logic         req_write;
  logic         req_read;
  logic [7:0]   req_waddr;
  logic [7:0]   req_raddr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;

  // ------------------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------------------

  int failures = 0;
  int fail_limit = 5;

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %s)", text, cycle, test_name);
    if (failures >= fail_limit)
      $finish;
  endtask

  // only the first few wrong slots of a page are listed
  task automatic slot_fail(string text);
    page_wrong++;
    if (page_wrong <= WRONG_SHOWN)
      fail(text);
  endtask

  function automatic int unsigned bench_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned thread_random();
    thread_rng ^= thread_rng << 13;
    thread_rng ^= thread_rng >> 17;
    thread_rng ^= thread_rng << 5;
    return thread_rng;
  endfunction

  function automatic logic chance(int percent);
    return (bench_random() % 100) < percent;
  endfunction

  // ------------------------------------------------------------------------
  // Page start rules of each source
  // ------------------------------------------------------------------------

  function automatic logic page_may_start(int stream, int page);
    int flags;
    flags = field(page, F_FLAGS);
    if (page >= page_gate || page >= stream_gate[stream])
      return 1'b0;
    if ((flags & SERIAL) != 0 && out_pages < page)
      return 1'b0;
    if ((flags & VAL_FIRST) != 0 && stream != VAL && pages_in[VAL] <= page)
      return 1'b0;
    if ((flags & SEL_AFTER) != 0 && stream == SEL && (pages_in[LVL] <= page || pages_in[VAL] <= page))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int start_delay(int stream, int page);
    int delay;
    delay = field(page, F_DELAY + stream);
    if (stream == SEL && (field(page, F_FLAGS) & SEL_AFTER) != 0)
      delay += field(page, F_SETTLE);
    return delay;
  endfunction

  function automatic int beat_gap(int stream, int page, int beat);
    int measured;
    if (stream != SEL || (field(page, F_FLAGS) & MEASURE) == 0)
      return field(page, F_SPACING + stream);
    measured = field(page, F_BEAT);
    if (beat == measured && beat > 0)
      return field(page, F_PRE_GAP);
    if (beat == measured + 1)
      return field(page, F_POST_GAP);
    return 0;
  endfunction

  // ------------------------------------------------------------------------
  // Clocked bench: sources, output monitor, AXI4-Lite master, checks
  // ------------------------------------------------------------------------

  logic src_ready [STREAMS];
  assign src_ready[LVL] = s_lvl_tready;
  assign src_ready[VAL] = s_val_tready;
  assign src_ready[SEL] = s_sel_tready;

  assign s_lvl_tvalid = src_valid[LVL];
  assign s_val_tvalid = src_valid[VAL];
  assign s_sel_tvalid = src_valid[SEL];
  assign {s_lvl_tlast, s_lvl_tdata} = src_word[LVL];
  assign {s_val_tlast, s_val_tdata} = src_word[VAL];
  assign {s_sel_tlast, s_sel_tdata} = src_word[SEL];

  // A beat with no bit set is accepted EMPTY_WAIT cycles after its offer
  // when it follows the previous beat's transfer at once, and EMPTY_WAIT or
  // EMPTY_IDLE_WAIT cycles otherwise. The page's first wait field, when set,
  // fixes the wait of its first beat.
  task automatic empty_beat_check(int page, int beat, int waited, logic back_to_back);
    int least;
    int most;
    least = EMPTY_WAIT;
    most = back_to_back ? EMPTY_WAIT : EMPTY_IDLE_WAIT;
    if (beat == 0 && field(page, F_FIRST_WAIT) != 0) begin
      least = field(page, F_FIRST_WAIT);
      most = least;
    end
    empty_timed_beats++;
    $display("empty beat %s %0d: wait %0d%s", page_name(page), beat, waited, back_to_back ? ", back to back" : "");
    if (waited < least || waited > most)
      fail($sformatf("page %0d (%s): selection beat %0d with no bit set accepted %0d cycles after its offer, not %0d to %0d",
                     page, page_name(page), beat, waited, least, most));
  endtask

  task automatic source_step(int stream);
    int page;
    int beat;
    int waited;
    int flags;
    logic accepted;
    logic offer;

    accepted = src_valid[stream] && src_ready[stream];
    if (accepted) begin
      page = pages_in[stream];
      beat = ptr[stream] - page_first[stream][page];
      flags = field(page, F_FLAGS);
      waited = cycle - offer_cycle[stream];
      if (first_beat_cycle[page] < 0)
        first_beat_cycle[page] = cycle;
      if (stream == SEL && beat == 0)
        sel_wait_worst = 0;
      if (stream == SEL && waited > sel_wait_worst)
        sel_wait_worst = waited;
      if (stream == SEL && (flags & MEASURE) != 0 && beat == field(page, F_BEAT)) begin
        if ((flags & EARLY) == 0 && (pages_in[LVL] <= page || pages_in[VAL] <= page || out_pages != page))
          fail($sformatf("page %0d (%s): measured selection beat taken before levels and values or with page %0d open",
                         page, page_name(page), out_pages));
        if ((flags & EARLY) != 0 && !early_offer)
          fail($sformatf("page %0d (%s): measured selection beat offered after its levels and values with no page open",
                         page, page_name(page)));
        if (measure_armed)
          fail($sformatf("page %0d (%s): measured beat taken before page %0d (%s) was measured", page,
                         page_name(page), measure_page, page_name(measure_page)));
        measure_armed = 1'b1;
        measure_page = page;
        measure_slot = field(page, F_SLOT);
        measure_cycle = cycle;
        measure_wait = waited;
      end
      if (stream == SEL && src_word[stream][256]) begin
        if ((flags & NO_TAKE) != 0) begin
          no_take_pages++;
          $display("no take %s: %0d selection beats accepted, longest wait %0d cycles", page_name(page),
                   beat + 1, sel_wait_worst);
        end
      end
      if (stream == SEL && field(page, F_TAG) == TAG_SPARSE) begin
        if (sparse_first_offer < 0)
          sparse_first_offer = offer_cycle[SEL];
        sparse_last_accept = cycle;
        sparse_beats++;
      end
      if (stream == SEL && field(page, F_TAG) == TAG_SPARSE_MID) begin
        if (sparse_mid_first_offer < 0)
          sparse_mid_first_offer = offer_cycle[SEL];
        sparse_mid_last_accept = cycle;
        sparse_mid_beats++;
      end
      if (stream == SEL && (flags & EMPTY_TIMED) != 0 && src_word[stream][255:0] == '0)
        empty_beat_check(page, beat, waited, offer_cycle[SEL] == last_sel_transfer);
      if (stream == SEL)
        last_sel_transfer = cycle;
      if (stream == SEL && beat == 0)
        sel_first_transfer = cycle;
      ptr[stream]++;
      beat_wait[stream] = 0;
      if (src_word[stream][256]) begin
        pages_in[stream]++;
        start_wait[stream] = 0;
      end
      last_transfer = cycle;
    end else begin
      beat_wait[stream]++;
    end

    // a core reset drops every source, which restarts its page afterwards
    if (source_hold) begin
      src_valid[stream] <= 1'b0;
      return;
    end

    // hold an offered beat until it is taken
    if (src_valid[stream] && !accepted)
      return;

    offer = 1'b0;
    page = pages_in[stream];
    if (ptr[stream] < stream_words[stream] && page < page_count) begin
      beat = ptr[stream] - page_first[stream][page];
      if (beat == 0) begin
        if (page_may_start(stream, page)) begin
          if (start_wait[stream] >= start_delay(stream, page))
            offer = 1'b1;
          start_wait[stream]++;
        end
      end else if (beat_wait[stream] >= beat_gap(stream, page, beat)) begin
        offer = 1'b1;
      end
      if (offer && (field(page, F_FLAGS) & NO_GAPS) == 0 && chance(gap_percent))
        offer = 1'b0;
      if (ptr[stream] >= beat_gate[stream])
        offer = 1'b0;
    end
    src_valid[stream] <= offer;
    if (offer) begin
      src_word[stream] <= stream_word(stream, ptr[stream]);
      offer_cycle[stream] = cycle;
      if (stream == SEL && beat == field(page, F_BEAT))
        early_offer = out_pages < page || pages_in[LVL] <= page || pages_in[VAL] <= page;
    end
  endtask

  // cycles a take page's beats spent over LANES slots per cycle, from its
  // first beat with slots to its last
  task automatic take_page_close();
    if (take_page >= 0)
      take_lost += real'(take_page_last - take_page_first) - real'(take_page_slots) / real'(LANES);
  endtask

  task automatic monitor_beat();
    int filled;
    logic gap;
    logic [63:0] expected;
    logic [31:0] value;
    logic null_bit;
    logic checked;
    logic wait_judged;
    int flags;
    int latency;

    filled = 0;
    gap = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      case (m_out_tkeep[4 * slot +: 4])
        4'hF: begin
          if (gap)
            fail($sformatf("page %0d: filled slot %0d above an empty one, tkeep %h", out_pages, slot, m_out_tkeep));
          filled++;
        end
        4'h0: gap = 1'b1;
        default: fail($sformatf("page %0d: tkeep %h splits slot %0d", out_pages, m_out_tkeep, slot));
      endcase
    end
    for (int slot = filled; slot < 8; slot++)
      if (m_out_tuser[slot])
        fail($sformatf("page %0d: null bit of unfilled slot %0d set", out_pages, slot));
    if (filled == 0 && !m_out_tlast)
      fail($sformatf("page %0d: empty beat without TLAST", out_pages));
    if (out_pages >= page_count) begin
      fail($sformatf("output beat after the last page (%0d pages)", page_count));
      return;
    end

    flags = field(out_pages, F_FLAGS);
    checked = exp_mem[exp_first[out_pages + 1] - 1][62];

    // Each value run skipped between two slots costs the skip path a cycle,
    // so with WAIT_RUNS or more between them the earlier slot has waited out
    // the wait rule before the later one reaches the packer.
    wait_judged = (flags & SERIAL) != 0 && (flags & SEL_AFTER) != 0
                  && ready_low_cycle < first_beat_cycle[out_pages];
    for (int slot = 0; slot < filled; slot++) begin
      value = m_out_tdata[32 * slot +: 32];
      null_bit = m_out_tuser[slot];
      if (null_bit && value != 0)
        fail($sformatf("page %0d slot %0d: null slot carries %h", out_pages, page_slots, value));
      if (checked) begin
        expected = exp_mem[exp_ptr];
        if (expected[63]) begin
          slot_fail($sformatf("page %0d (%s): extra slot %0d, value %h null %0d", out_pages,
                              page_name(out_pages), page_slots, value, null_bit));
        end else begin
          if (expected[32] != null_bit || expected[31:0] != value)
            slot_fail($sformatf("page %0d (%s) slot %0d: got %h null %0d, expected %h null %0d", out_pages,
                                page_name(out_pages), page_slots, value, null_bit, expected[31:0], expected[32]));
          if (wait_judged && int'(expected[48:33]) >= WAIT_RUNS) begin
            wait_pairs++;
            if (slot > 0)
              fail($sformatf("page %0d (%s): slot %0d shares a beat with the slot before it across %0d skipped value runs",
                             out_pages, page_name(out_pages), page_slots, expected[48:33]));
          end
          exp_ptr++;
        end
      end
      page_slots++;
    end
    slots_total += longint'(filled);

    // With m_out_tready held high, a partial beat sooner than FLUSH_WAIT after
    // the previous beat can only be a drain, since its slots arrived after that
    // beat left. The page's next slot must then pass the whole pipeline again.
    if (drain_pending && filled > 0) begin
      drain_checks++;
      if (cycle - drain_cycle < drain_gap_least)
        drain_gap_least = cycle - drain_cycle;
      if (cycle - drain_cycle < DRAIN_GAP)
        fail($sformatf("page %0d (%s): partial beat at cycle %0d left %0d cycles after the previous beat, next slot %0d cycles after it",
                       out_pages, page_name(out_pages), drain_cycle, drain_cycle - drain_previous, cycle - drain_cycle));
      drain_pending = 1'b0;
    end
    if (filled > 0 && filled < 8 && !m_out_tlast && ready_low_cycle < last_beat_cycle - READY_SETTLE
        && cycle - last_beat_cycle < FLUSH_WAIT) begin
      drain_pending = 1'b1;
      drain_cycle = cycle;
      drain_previous = last_beat_cycle;
    end
    if (m_out_tlast)
      drain_pending = 1'b0;
    last_beat_cycle = cycle;

    // latency from the measured selection beat
    if (measure_armed && measure_page == out_pages && filled > 0
        && measure_slot >= page_slots - filled && measure_slot < page_slots) begin
      if ((ready_low_cycle > measure_cycle || ready_low_cycle == measure_cycle && (flags & READY_LATE) == 0)
          && test_name == "latency")
        fail($sformatf("page %0d (%s): m_out_tready low during the latency measurement", out_pages,
                       page_name(out_pages)));
      latency = cycle - measure_cycle;
      if (latency <= LATENCY_LIMIT) begin
        $display("latency %s %0d wait %0d", page_name(out_pages), latency, measure_wait);
      end else begin
        $display("latency %s %0d wait %0d, over %0d", page_name(out_pages), latency, measure_wait, LATENCY_LIMIT);
        latency_misses++;
        latency_missed = {latency_missed, " ", page_name(out_pages)};
      end
      if (latency > latency_worst)
        latency_worst = latency;
      page_latency[out_pages] = latency;
      latency_count++;
      measured_page = out_pages;
      measure_armed = 1'b0;
    end

    // Workload windows, taken at the output port. The take window opens at the
    // first take-phase beat that carries slots and closes at the last one, and
    // take_rate divides the slots after the opening beat by LANES times the
    // cycles between the two beats. The skip window opens at the TLAST beat of
    // the first skip page and closes at the TLAST beat of the last, and
    // skip_cost divides its cycles by the value runs of the skip pages after
    // the first, so that the fill of the first page is left out.
    if (field(out_pages, F_TAG) == TAG_TAKE && filled > 0) begin
      if (take_page != out_pages) begin
        take_page_close();
        take_page = out_pages;
        take_page_first = cycle;
        take_page_slots = -filled;
      end
      take_page_last = cycle;
      take_page_slots += filled;
      if (take_first_cycle < 0) begin
        take_first_cycle = cycle;
        take_first_slots = filled;
      end
      take_last_cycle = cycle;
      take_slots += longint'(filled);
    end

    if (m_out_tlast) begin
      if (checked && !exp_mem[exp_ptr][63])
        fail($sformatf("page %0d (%s): TLAST after %0d slots, expected %0d", out_pages,
                       page_name(out_pages), page_slots, exp_first[out_pages + 1] - 1 - exp_first[out_pages]));
      if (page_wrong > WRONG_SHOWN)
        fail($sformatf("page %0d (%s): %0d wrong or extra slots in all", out_pages, page_name(out_pages),
                       page_wrong));
      page_wrong = 0;
      if ((flags & MEASURE) != 0 && measured_page != out_pages)
        fail($sformatf("page %0d (%s): no latency measured", out_pages, page_name(out_pages)));
      if (field(out_pages, F_TAG) == TAG_SKIP) begin
        if (skip_first_cycle < 0)
          skip_first_cycle = cycle;
        else
          skip_runs += longint'(field(out_pages, F_RUNS));
        skip_last_cycle = cycle;
      end
      page_must[out_pages] = exp_mem[exp_first[out_pages + 1] - 1][6:0];
      page_may[out_pages] = exp_mem[exp_first[out_pages + 1] - 1][14:8];
      error_must |= page_must[out_pages];
      error_may |= page_may[out_pages];
      if (page_must[out_pages] != 0)
        error_pages_total++;
      pages_total++;
      last_close_cycle = cycle;
      out_pages++;
      exp_ptr = exp_first[out_pages];
      page_slots = 0;
    end
  endtask

  // A STATUS read taken at this edge must show BUSY when the oldest open page
  // had a beat accepted 6 or more cycles before, and must not when no page
  // has a beat accepted and the last one closed 6 or more cycles before.
  task automatic status_arm();
    int open_since;
    status_pending = 1'b0;
    if (s_axil_araddr[7:2] != REG_STATUS[7:2] || random_inputs || !rst_n || !axil_rst_n
        || core_high_edges <= 12 || axil_high_edges <= 12)
      return;
    open_since = out_pages < page_count ? first_beat_cycle[out_pages] : -1;
    status_busy_must = open_since >= 0 && cycle - open_since >= 6;
    status_busy_never = open_since < 0 && cycle - last_close_cycle >= 6;
    status_read_cycle = cycle;
    status_pending = status_busy_must || status_busy_never;
  endtask

  task automatic status_check(logic busy);
    status_pending = 1'b0;
    if (status_busy_must) begin
      status_must_reads++;
      if (!busy)
        fail($sformatf("STATUS.BUSY reads 0 at cycle %0d with page %0d open since cycle %0d", status_read_cycle,
                       out_pages, first_beat_cycle[out_pages]));
    end
    if (status_busy_never) begin
      status_never_reads++;
      if (busy)
        fail($sformatf("STATUS.BUSY reads 1 at cycle %0d, no page open since cycle %0d", status_read_cycle,
                       last_close_cycle));
    end
  endtask

  task automatic axil_step();
    logic [41:0] sample;

    // outputs of the AXI4-Lite domain change only after an AXI4-Lite edge
    sample = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
              s_axil_rvalid, s_axil_rdata, s_axil_rresp, irq};
    if (axil_phase && axil_sample_valid && axil_rst_n && axil_high_edges > 4 && sample !== axil_sample)
      fail($sformatf("AXI4-Lite outputs moved at a core edge without an AXI4-Lite edge: %h -> %h",
                     axil_sample, sample));
    axil_sample = sample;
    axil_sample_valid = !axil_phase;

    if (!axil_phase)
      return;

    if (random_inputs) begin
      s_axil_awvalid <= chance(50);
      s_axil_awaddr <= 8'(bench_random());
      s_axil_wvalid <= chance(50);
      s_axil_wdata <= bench_random();
      s_axil_wstrb <= 4'(bench_random());
      s_axil_arvalid <= chance(50);
      s_axil_araddr <= 8'(bench_random());
      s_axil_bready <= chance(50);
      s_axil_rready <= chance(50);
      return;
    end
    if (!monitor_on) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      return;
    end

    // responses held until taken
    if (b_stall && (!s_axil_bvalid || s_axil_bresp !== b_stall_word) && axil_rst_n && axil_high_edges > 4)
      fail("AXI4-Lite write response changed before it was taken");
    if (r_stall && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} !== r_stall_word[33:0]) && axil_rst_n
        && axil_high_edges > 4)
      fail("AXI4-Lite read response changed before it was taken");
    b_stall = s_axil_bvalid && !s_axil_bready;
    b_stall_word = s_axil_bresp;
    r_stall = s_axil_rvalid && !s_axil_rready;
    r_stall_word = {1'b0, s_axil_rdata, s_axil_rresp};

    if (s_axil_awvalid && s_axil_awready)
      aw_left = 1'b0;
    if (s_axil_wvalid && s_axil_wready)
      w_left = 1'b0;
    if (s_axil_arvalid && s_axil_arready) begin
      ar_left = 1'b0;
      status_arm();
    end
    if (s_axil_bvalid && s_axil_bready) begin
      if (!b_left || aw_left || w_left)
        fail("AXI4-Lite write response without a write");
      got_bresp = s_axil_bresp;
      b_left = 1'b0;
      last_transfer = cycle;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      if (!r_left || ar_left)
        fail("AXI4-Lite read response without a read");
      got_rdata = s_axil_rdata;
      got_rresp = s_axil_rresp;
      r_left = 1'b0;
      if (status_pending)
        status_check(s_axil_rdata[0]);
      last_transfer = cycle;
    end

    if (axil_hold && axil_busy) begin
      {aw_left, w_left, ar_left, b_left, r_left} = '0;
      status_pending = 1'b0;
      axil_busy = 1'b0;
      got_aborted = 1'b1;
      axil_served = axil_request;
    end
    if (axil_busy && !(aw_left || w_left || ar_left || b_left || r_left)) begin
      axil_busy = 1'b0;
      axil_served = axil_request;
    end
    if (!axil_busy && !axil_hold && axil_served != axil_request) begin
      aw_left = req_write;
      w_left = req_write;
      b_left = req_write;
      ar_left = req_read;
      r_left = req_read;
      got_aborted = 1'b0;
      axil_busy = 1'b1;
    end

    s_axil_awvalid <= aw_left;
    s_axil_awaddr <= req_waddr;
    s_axil_wvalid <= w_left;
    s_axil_wdata <= req_wdata;
    s_axil_wstrb <= req_wstrb;
    s_axil_arvalid <= ar_left;
    s_axil_araddr <= req_raddr;
    s_axil_bready <= !axil_hold && !chance(response_stall_percent);
    s_axil_rready <= !axil_hold && !chance(response_stall_percent);
  endtask

  // m_out_tready stays low on a READY_LATE page until its measured beat is
  // accepted, and rises at that edge
  function automatic logic ready_held_late();
    if (out_pages >= page_count || (field(out_pages, F_FLAGS) & READY_LATE) == 0)
      return 1'b0;
    return measured_page != out_pages && !(measure_armed && measure_page == out_pages);
  endfunction

  always @(posedge clk) begin
    logic output_accepted;

    // reset windows: ports closed from E3 of a reset to R4 of its release
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges != 0)
        core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    if (!axil_rst_n) begin
      axil_low_edges++;
      axil_high_edges = 0;
    end else begin
      if (axil_low_edges != 0)
        axil_last_low = axil_low_edges;
      axil_low_edges = 0;
      axil_high_edges++;
    end
    if (windows_on && (core_low_edges >= 4 || rst_n && core_high_edges <= 4 && core_last_low >= 4)) begin
      if (s_lvl_tready || s_val_tready || s_sel_tready || m_out_tvalid)
        fail($sformatf("core port open during reset: ready %b%b%b out valid %b",
                       s_lvl_tready, s_val_tready, s_sel_tready, m_out_tvalid));
    end
    if (windows_on && (axil_low_edges >= 4 || axil_rst_n && axil_high_edges <= 4 && axil_last_low >= 4)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq)
        fail($sformatf("AXI4-Lite port or irq open during reset: aw %b w %b ar %b b %b r %b irq %b, %0d edges low, %0d high",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq,
                       axil_low_edges, axil_high_edges));
    end

    if (rst_n && s_sel_tready)
      sel_ready_cycles++;

    // output beats
    if (!m_out_tready)
      ready_low_cycle = cycle;
    output_accepted = m_out_tvalid && m_out_tready;
    if (monitor_on && out_held && rst_n && core_high_edges > 2) begin
      if (!m_out_tvalid || {m_out_tlast, m_out_tuser, m_out_tkeep, m_out_tdata} !== out_held_word)
        fail("output beat changed before it was taken");
    end
    out_held = m_out_tvalid && !m_out_tready;
    out_held_word = {m_out_tlast, m_out_tuser, m_out_tkeep, m_out_tdata};
    if (monitor_on && output_accepted) begin
      monitor_beat();
      last_transfer = cycle;
    end

    // restart of every page after a core reset
    if (rewind_served != rewind_request) begin
      rewind_served = rewind_request;
      if (rewind_page > out_pages)
        out_pages = rewind_page;
      page_wrong = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        ptr[stream] = page_first[stream][out_pages];
        pages_in[stream] = out_pages;
        start_wait[stream] = 0;
        beat_wait[stream] = 0;
      end
      exp_ptr = exp_first[out_pages];
      page_slots = 0;
      measure_armed = 1'b0;
      drain_pending = 1'b0;
      last_beat_cycle = -1000;
      for (int page = out_pages; page <= MAX_PAGES; page++)
        first_beat_cycle[page] = -1;
    end

    // sources
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (random_inputs) begin
        src_valid[stream] <= chance(50);
        src_word[stream] <= {1'(bench_random()), {8{bench_random()}}};
      end else begin
        source_step(stream);
      end
    end

    // output ready, in long stretches for the pages that ask for them
    case (ready_mode)
      1:       m_out_tready <= 1'b0;
      2:       m_out_tready <= 1'b1;
      default: begin
        if (ready_held_late()) begin
          m_out_tready <= 1'b0;
        end else if (out_pages < page_count && field(out_pages, F_READY_LOW) != 0) begin
          if (stretch_left == 0) begin
            stretch_low = !stretch_low;
            stretch_left = 1 + int'(bench_random() % 32'(field(out_pages, stretch_low ? F_READY_LOW : F_READY_HIGH)));
          end
          stretch_left--;
          m_out_tready <= !stretch_low;
        end else begin
          m_out_tready <= !chance(stall_percent);
        end
      end
    endcase
    if (random_inputs)
      m_out_tready <= chance(50);

    axil_step();
    cycle++;
  end

  // ------------------------------------------------------------------------
  // Test process tasks, all at falling edges
  // ------------------------------------------------------------------------

  logic        traffic_on = 1'b0;
  logic        traffic_running = 1'b0;
  logic [31:0] scratch_model = '0;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pages(int count, int limit = 200000);
    int start;
    start = cycle;
    while (out_pages < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %0d of %0d pages closed after %0d cycles", out_pages, count, limit));
        $finish;
      end
    end
  endtask

  task automatic axil_access(input logic do_write, input logic [7:0] waddr, input logic [31:0] wdata,
                             input logic [3:0] wstrb, input logic do_read, input logic [7:0] raddr,
                             output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp,
                             output logic aborted);
    int start;
    @(negedge clk);
    req_write = do_write;
    req_waddr = waddr;
    req_wdata = wdata;
    req_wstrb = wstrb;
    req_read = do_read;
    req_raddr = raddr;
    axil_request++;
    start = cycle;
    while (axil_served != axil_request) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("watchdog: AXI4-Lite access to %h not answered", do_write ? waddr : raddr));
        $finish;
      end
    end
    bresp = got_bresp;
    rdata = got_rdata;
    rresp = got_rresp;
    aborted = got_aborted;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic aborted;
    axil_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, addr, bresp, data, rresp, aborted);
    if (rresp != OKAY)
      fail($sformatf("read of %h answered %b", addr, rresp));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic aborted;
    axil_access(1'b1, addr, data, strobes, 1'b0, 8'h0, bresp, rdata, rresp, aborted);
    if (bresp != OKAY)
      fail($sformatf("write of %h answered %b", addr, bresp));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic check_reset_values(string what);
    expect_reg(REG_ID, ID_VALUE, what);
    expect_reg(REG_ERROR, 32'h0, what);
    expect_reg(REG_IRQ_ENABLE, 32'h0, what);
    expect_reg(REG_STATUS, 32'h0, what);
    expect_reg(REG_PAGE_COUNT, 32'h0, what);
    expect_reg(REG_SLOT_COUNT, 32'h0, what);
    expect_reg(REG_ERROR_PAGES, 32'h0, what);
    expect_reg(REG_SCRATCH, 32'h0, what);
  endtask

  // error register against the pages closed since it was last cleared
  task automatic check_error_register(string what);
    logic [31:0] data;
    reg_read(REG_ERROR, data);
    if ((data[6:0] & error_must) != error_must || (data & ~{25'b0, error_must | error_may}) != 0)
      fail($sformatf("%s: ERROR reads %h, must hold %h, may hold %h", what, data, error_must, error_may));
    if (data != 0)
      reg_write(REG_ERROR, data);
    error_must = '0;
    error_may = '0;
  endtask

  // counters since a snapshot
  logic [31:0] snap_pages;
  logic [31:0] snap_slots;
  logic [31:0] snap_errors;
  int          snap_bench_pages;
  longint      snap_bench_slots;
  int          snap_bench_errors;

  task automatic take_snapshot();
    wait_cycles(24);
    reg_read(REG_PAGE_COUNT, snap_pages);
    reg_read(REG_SLOT_COUNT, snap_slots);
    reg_read(REG_ERROR_PAGES, snap_errors);
    snap_bench_pages = pages_total;
    snap_bench_slots = slots_total;
    snap_bench_errors = error_pages_total;
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    wait_cycles(24);
    reg_read(REG_PAGE_COUNT, data);
    if (data - snap_pages != 32'(pages_total - snap_bench_pages))
      fail($sformatf("%s: PAGE_COUNT moved by %0d, %0d pages closed", what, data - snap_pages,
                     pages_total - snap_bench_pages));
    reg_read(REG_SLOT_COUNT, data);
    if (data - snap_slots != 32'(slots_total - snap_bench_slots))
      fail($sformatf("%s: SLOT_COUNT moved by %0d, %0d slots sent", what, data - snap_slots,
                     slots_total - snap_bench_slots));
    reg_read(REG_ERROR_PAGES, data);
    if (data - snap_errors != 32'(error_pages_total - snap_bench_errors))
      fail($sformatf("%s: ERROR_PAGE_COUNT moved by %0d, %0d error pages closed", what, data - snap_errors,
                     error_pages_total - snap_bench_errors));
  endtask

  // the pin falls in the middle of a cycle; it is low at exactly `length` rising edges
  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    source_hold = 1'b1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    source_hold = 1'b0;
    rewind_request++;
  endtask

  task automatic axil_reset_pulse(int length);
    axil_rst_n = 1'b0;
    axil_hold = 1'b1;
    repeat (length) @(negedge clk);
    axil_rst_n = 1'b1;
    axil_hold = 1'b0;
    scratch_model = '0;
  endtask

  task automatic both_reset_pulse();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    source_hold = 1'b1;
    axil_hold = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    source_hold = 1'b0;
    rewind_request++;
    repeat (AXIL_RESET_CYCLES - CORE_RESET_CYCLES) @(negedge clk);
    axil_rst_n = 1'b1;
    axil_hold = 1'b0;
    scratch_model = '0;
  endtask

  // Output beats are judged only once the reset has reached the ports, at
  // its third edge, since the netlist may start in any state.
  task automatic start_run();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    windows_on = 1'b1;
    wait_cycles(4);
    monitor_on = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic finish_run();
    wait_pages(page_count);
    for (int stream = 0; stream < STREAMS; stream++)
      if (ptr[stream] != stream_words[stream])
        fail($sformatf("input %0d: %0d of %0d beats taken", stream, ptr[stream], stream_words[stream]));
    wait_cycles(16);
    check_error_register("end of run");
    check_counters("end of run");
  endtask

  // ------------------------------------------------------------------------
  // Background AXI4-Lite traffic
  // ------------------------------------------------------------------------

  // Keep the traffic state in module variables, because the locals of a forked
  // automatic task were seen to go wrong in Verilator 5.046. One copy runs at a time.
  int          traffic_choice;
  logic [31:0] traffic_wdata;
  logic [31:0] traffic_rdata;
  logic [1:0]  traffic_bresp;
  logic [1:0]  traffic_rresp;
  logic        traffic_aborted;

  task traffic();
    traffic_running = 1'b1;
    while (traffic_on) begin
      traffic_choice = int'(thread_random() >> 16) % 4;
      traffic_wdata = thread_random();
      if (traffic_choice == 0) begin
        axil_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, REG_ID, traffic_bresp, traffic_rdata, traffic_rresp,
                    traffic_aborted);
        if (!traffic_aborted && (traffic_rdata != ID_VALUE || traffic_rresp != OKAY))
          fail($sformatf("ID reads %h (%b)", traffic_rdata, traffic_rresp));
      end else if (traffic_choice == 1) begin
        axil_access(1'b1, REG_SCRATCH, traffic_wdata, 4'hF, 1'b0, 8'h0, traffic_bresp, traffic_rdata,
                    traffic_rresp, traffic_aborted);
        if (!traffic_aborted)
          scratch_model = traffic_wdata;
      end else if (traffic_choice == 2) begin
        axil_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, REG_SCRATCH, traffic_bresp, traffic_rdata, traffic_rresp,
                    traffic_aborted);
        if (!traffic_aborted && traffic_rdata != scratch_model)
          fail($sformatf("SCRATCH reads %h, expected %h", traffic_rdata, scratch_model));
      end else begin
        axil_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, REG_STATUS, traffic_bresp, traffic_rdata, traffic_rresp,
                    traffic_aborted);
        if (!traffic_aborted && (traffic_rdata[31:2] != 0 || traffic_rresp != OKAY))
          fail($sformatf("STATUS reads %h", traffic_rdata));
      end
      wait_cycles(int'(thread_random() >> 16) % 5);
    end
    traffic_running = 1'b0;
  endtask

  // one read whose response the master does not take
  task held_read();
    traffic_running = 1'b1;
    axil_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, REG_SCRATCH, traffic_bresp, traffic_rdata, traffic_rresp,
                traffic_aborted);
    if (!traffic_aborted)
      fail("read held by rready low was answered before the AXI4-Lite reset");
    traffic_running = 1'b0;
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_cycles(1);
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (traffic_running)
      @(negedge clk);
  endtask

  // wait, at a falling edge, for a cycle in which valid and ready of a port are both high
  task automatic wait_handshake(int port, string what);
    int start;
    start = cycle;
    forever begin
      @(negedge clk);
      case (port)
        0: if (s_lvl_tvalid && s_lvl_tready) return;
        1: if (s_val_tvalid && s_val_tready) return;
        2: if (s_sel_tvalid && s_sel_tready) return;
        3: if (m_out_tvalid && m_out_tready) return;
        4: if (axil_phase && s_axil_arvalid && s_axil_arready) return;
        5: if (axil_phase && s_axil_awvalid && s_axil_awready) return;
        6: if (axil_phase && s_axil_rvalid && s_axil_rready) return;
        default: if (axil_phase && s_axil_bvalid && s_axil_bready) return;
      endcase
      if (cycle - start > 20000) begin
        fail($sformatf("no handshake on %s (port %0d) to reset against", what, port));
        $finish;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic run_free(int gaps, int stalls);
    gap_percent = gaps;
    stall_percent = stalls;
    start_run();
    take_snapshot();
    page_gate = page_count;
    finish_run();
  endtask

  // Every selection beat of a sweep page must be accepted. When the page
  // has a release offset, its last level beat, which holds its error, is
  // held back until that offset from the offer of its first selection beat,
  // so that the error meets the beat at a different stage on each page.
  task automatic sweep_page(int page);
    int offset;
    int start;
    int offer;

    page_gate = page + 1;
    offer = -1;
    if (field(page, F_RELEASE) != 0) begin
      offset = field(page, F_RELEASE) - 100;
      stream_gate[SEL] = page;
      beat_gate[LVL] = page_first[LVL][page + 1] - 1;
      start = cycle;
      while (ptr[LVL] < beat_gate[LVL] || pages_in[VAL] <= page) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("page %0d (%s): beats ahead of the held level beat not taken", page, page_name(page)));
          $finish;
        end
      end
      wait_cycles(40);
      offer = cycle + 20;
      while (cycle <= offer) begin
        if (cycle == offer + offset)
          beat_gate[LVL] = MAX_BEATS;
        if (cycle == offer)
          stream_gate[SEL] = MAX_PAGES;
        @(negedge clk);
      end
      if (!(src_valid[SEL] && offer_cycle[SEL] == offer))
        fail($sformatf("page %0d (%s): selection beat 0 not offered at cycle %0d", page, page_name(page), offer));
    end

    start = cycle;
    while (pages_in[SEL] <= page) begin
      if (offer >= 0 && cycle == offer + offset)
        beat_gate[LVL] = MAX_BEATS;
      @(negedge clk);
      if (cycle - start > ACCEPT_WATCHDOG) begin
        fail($sformatf("page %0d (%s): selection beat %0d not accepted, offered %0d cycles ago", page,
                       page_name(page), ptr[SEL] - page_first[SEL][page], cycle - offer_cycle[SEL]));
        $finish;
      end
    end
    beat_gate[LVL] = MAX_BEATS;
    if (offer >= 0)
      $display("sweep %s: level beat offered at %0d, selection beat 0 accepted at %0d", page_name(page), offset,
               sel_first_transfer - offer);
    else
      $display("sweep %s: longest selection wait %0d cycles", page_name(page), sel_wait_worst);
  endtask

  task automatic run_errors();
    logic [31:0] data;
    gap_percent = 10;
    stall_percent = 10;
    start_run();
    take_snapshot();
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    for (int page = 0; page < page_count; page++) begin
      if ((field(page, F_FLAGS) & SWEEP) != 0)
        sweep_page(page);
      else
        page_gate = page + 1;
      wait_pages(page + 1);
      wait_cycles(24);
      reg_read(REG_ERROR, data);
      if (page_must[page] != 0) begin
        if ((data[6:0] & page_must[page]) != page_must[page] || (data & ~{25'b0, page_must[page] | page_may[page]}) != 0)
          fail($sformatf("page %0d (%s): ERROR reads %h, must hold %h, may hold %h", page, page_name(page),
                         data, page_must[page], page_may[page]));
        if (!irq)
          fail($sformatf("page %0d (%s): irq low after an error", page, page_name(page)));
        reg_write(REG_ERROR, data);
        expect_reg(REG_ERROR, 32'h0, "after clearing");
        wait_cycles(6);
        if (irq)
          fail($sformatf("page %0d (%s): irq high after clearing", page, page_name(page)));
      end else begin
        if (data != 0)
          fail($sformatf("page %0d (%s): ERROR reads %h after a good page", page, page_name(page), data));
        if (irq)
          fail($sformatf("page %0d (%s): irq high after a good page", page, page_name(page)));
      end
      expect_reg(REG_ERROR_PAGES, 32'(error_pages_total - snap_bench_errors) + snap_errors, "error pages");
    end
    error_must = '0;
    error_may = '0;
    finish_run();
  endtask

  task automatic run_axil();
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] merged;
    logic aborted;
    int busy_seen;
    int page;
    int irq_cycle;
    int base;

    gap_percent = 0;
    stall_percent = 0;
    response_stall_percent = 30;
    start_run();
    check_reset_values("after reset");

    // byte strobes
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    merged = 32'hFFFF_FFFF;
    for (int strobes = 0; strobes < 16; strobes++) begin
      data = {4{8'(strobes * 17 + 3)}};
      reg_write(REG_SCRATCH, data, 4'(strobes));
      for (int lane = 0; lane < 4; lane++)
        if (strobes[lane])
          merged[8 * lane +: 8] = data[8 * lane +: 8];
      expect_reg(REG_SCRATCH, merged, $sformatf("strobes %b", 4'(strobes)));
    end

    // read-only registers keep their values and answer OKAY
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_PAGE_COUNT, 32'h1234);
    reg_write(REG_SLOT_COUNT, 32'h1234);
    reg_write(REG_ERROR_PAGES, 32'h1234);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
    expect_reg(REG_PAGE_COUNT, 32'h0, "PAGE_COUNT after a write");
    expect_reg(REG_SLOT_COUNT, 32'h0, "SLOT_COUNT after a write");
    expect_reg(REG_ERROR_PAGES, 32'h0, "ERROR_PAGE_COUNT after a write");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h7F, "IRQ_ENABLE holds bits 6:0");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // unmapped offsets
    for (int offset = 32; offset < 256; offset += 4) begin
      axil_access(1'b1, 8'(offset), 32'hFFFF_FFFF, 4'hF, 1'b0, 8'h0, bresp, rdata, rresp, aborted);
      if (bresp != SLVERR)
        fail($sformatf("write of unmapped %h answered %b", offset, bresp));
      axil_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, 8'(offset), bresp, rdata, rresp, aborted);
      if (rresp != SLVERR || rdata != 0)
        fail($sformatf("read of unmapped %h gave %h (%b)", offset, rdata, rresp));
    end
    expect_reg(REG_SCRATCH, merged, "SCRATCH after unmapped writes");

    // read and write of one register in one cycle
    axil_access(1'b1, REG_SCRATCH, 32'hA5A5_0001, 4'hF, 1'b1, REG_SCRATCH, bresp, rdata, rresp, aborted);
    if (rdata != merged || bresp != OKAY || rresp != OKAY)
      fail($sformatf("read beside a write gave %h, expected the old %h", rdata, merged));
    expect_reg(REG_SCRATCH, 32'hA5A5_0001, "SCRATCH after the paired write");

    // accesses meeting page starts, busy seen during a long page
    take_snapshot();
    scratch_model = 32'hA5A5_0001;
    traffic_start();
    page_gate = 2;
    busy_seen = 0;
    wait_cycles(80);
    traffic_stop();
    while (out_pages < 1) begin
      reg_read(REG_STATUS, data);
      if (data[0])
        busy_seen++;
    end
    if (busy_seen == 0)
      fail("STATUS.BUSY never read 1 during a 3,000-row page");
    traffic_start();
    wait_pages(2);
    traffic_stop();
    wait_cycles(30);
    expect_reg(REG_STATUS, 32'h0, "STATUS when idle");
    check_counters("after two pages");

    // irq follows ERROR and IRQ_ENABLE
    page = 2;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    page_gate = page + 1;
    wait_pages(page + 1);
    wait_cycles(24);
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    expect_reg(REG_ERROR, 32'h20, "SEL_LENGTH page");
    reg_write(REG_IRQ_ENABLE, 32'h20);
    wait_cycles(6);
    if (!irq)
      fail("irq low with the error enabled");
    axil_access(1'b1, REG_ERROR, 32'h20, 4'hF, 1'b1, REG_ERROR, bresp, rdata, rresp, aborted);
    if (rdata != 32'h20)
      fail($sformatf("ERROR read beside its clear gave %h, expected 20", rdata));
    expect_reg(REG_ERROR, 32'h0, "ERROR after the paired clear");
    wait_cycles(6);
    if (irq)
      fail("irq high after clearing");
    error_must = '0;
    error_may = '0;

    // clear meeting a new error: calibrate the irq time, then sweep the clear around it
    page = 3;
    wait_cycles(int'(axil_phase));
    base = cycle;
    page_gate = page + 1;
    irq_cycle = -1;
    while (irq_cycle < 0) begin
      @(negedge clk);
      if (irq)
        irq_cycle = cycle - base;
      if (cycle - base > 2000) begin
        fail("irq never rose on the calibration page");
        $finish;
      end
    end
    wait_pages(page + 1);
    reg_write(REG_ERROR, 32'h7F);
    $display("clear sweep: irq %0d cycles after the page start", irq_cycle);
    for (int offset = -7; offset <= 7; offset++) begin
      logic irq_seen;
      page++;
      wait_cycles(30);
      wait_cycles(int'(axil_phase));
      base = cycle;
      page_gate = page + 1;
      irq_seen = 1'b0;
      while (cycle - base < irq_cycle - 6 + offset) begin
        @(negedge clk);
        irq_seen |= irq;
      end
      fork
        reg_write(REG_ERROR, 32'h20);
        while (cycle - base < irq_cycle + 60) begin
          @(negedge clk);
          irq_seen |= irq;
        end
      join
      wait_pages(page + 1);
      wait_cycles(8);
      reg_read(REG_ERROR, data);
      if (data == 0 && !irq_seen)
        fail($sformatf("clear %0d cycles from the error lost it", offset));
      if (data != 0)
        reg_write(REG_ERROR, data);
    end
    error_must = '0;
    error_may = '0;
    page++;

    // AXI4-Lite reset released on each parity, then every register read back
    for (int parity = 0; parity < 2; parity++) begin
      while (axil_phase != 1'(parity))
        @(negedge clk);
      axil_reset_pulse(AXIL_RESET_CYCLES);
      if (axil_phase != 1'(parity))
        fail("AXI4-Lite reset released on the wrong phase");
      check_reset_values($sformatf("after the AXI4-Lite reset released on phase %0d", parity));
      reg_write(REG_SCRATCH, 32'h5A5A_0000 | parity);
      expect_reg(REG_SCRATCH, 32'h5A5A_0000 | parity, "SCRATCH after a reset");
    end

    // AXI4-Lite resets of minimum length with E3 off the phase edges, first
    // against a read response held by rready low, then with irq high
    response_stall_percent = 100;
    traffic_on = 1'b1;
    fork
      held_read();
    join_none
    while (!s_axil_rvalid)
      @(negedge clk);
    wait_cycles(4);
    while (axil_phase)
      @(negedge clk);
    axil_reset_pulse(AXIL_RESET_CYCLES);
    traffic_stop();
    response_stall_percent = 30;
    check_reset_values("after the AXI4-Lite reset with a read response held");
    reg_write(REG_SCRATCH, merged);
    scratch_model = merged;
    reg_write(REG_IRQ_ENABLE, 32'h20);
    page_gate = page + 1;
    wait_pages(page + 1);
    wait_cycles(24);
    if (!irq)
      fail("irq low after a SEL_LENGTH page with its cause enabled");
    while (axil_phase)
      @(negedge clk);
    axil_reset_pulse(AXIL_RESET_CYCLES);
    error_must = '0;
    error_may = '0;
    check_reset_values("after the AXI4-Lite reset with irq high");
    page++;

    // STATUS.BUSY polled through pages that wait on one input, and after them
    while (page < page_count && (field(page, F_FLAGS) & STATUS_POLL) != 0) begin
      page_gate = page + 1;
      while (out_pages <= page)
        reg_read(REG_STATUS, data);
      repeat (12)
        reg_read(REG_STATUS, data);
      page++;
    end
    if (status_must_reads == 0 || status_never_reads == 0)
      fail($sformatf("STATUS.BUSY polled %0d times during pages and %0d times after", status_must_reads,
                     status_never_reads));
    take_snapshot();
    page_gate = page_count;
    finish_run();
  endtask

  task automatic run_resets();
    int page;
    logic [31:0] data;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic aborted;
    logic [31:0] before_pages;
    logic [31:0] before_errors;
    int closed_before;
    int ready_at;
    int fall_at;

    gap_percent = 20;
    stall_percent = 20;
    response_stall_percent = 20;

    // random stimulus before the first reset, both resets at their minimum lengths
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    random_inputs = 1'b1;
    wait_cycles(40);
    random_inputs = 1'b0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    source_hold = 1'b1;
    axil_hold = 1'b1;
    windows_on = 1'b1;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    source_hold = 1'b0;
    rewind_request++;
    monitor_on = 1'b1;
    wait_cycles(AXIL_RESET_CYCLES - CORE_RESET_CYCLES);
    axil_rst_n = 1'b1;
    axil_hold = 1'b0;
    check_reset_values("after the first reset");
    page_gate = 40;
    traffic_start();

    // core reset against each stream handshake
    for (int port = 0; port < 4; port++) begin
      wait_cycles(150);
      wait_handshake(port, "a core port");
      core_reset_pulse(CORE_RESET_CYCLES);
    end

    // a long core reset seen in STATUS, pages held back after it
    traffic_stop();
    page_gate = out_pages;
    wait_cycles(50);
    rst_n = 1'b0;
    source_hold = 1'b1;
    wait_cycles(10);
    expect_reg(REG_STATUS, 32'h2, "STATUS during a core reset");
    wait_cycles(4);
    rst_n = 1'b1;
    source_hold = 1'b0;
    rewind_request++;
    axil_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, REG_STATUS, bresp, data, rresp, aborted);
    wait_cycles(12);
    expect_reg(REG_STATUS, 32'h0, "STATUS after a core reset");
    page_gate = 40;

    // core reset while the decoder is idle and a level page is partly loaded
    page = out_pages;
    stream_gate[VAL] = page + 1;
    stream_gate[SEL] = page + 1;
    stream_gate[LVL] = page + 2;
    wait_pages(page + 1);
    while (ptr[LVL] == page_first[LVL][page + 1])
      @(negedge clk);
    core_reset_pulse(CORE_RESET_CYCLES);
    stream_gate = '{MAX_PAGES, MAX_PAGES, MAX_PAGES};
    traffic_start();

    // AXI4-Lite reset against each channel handshake, released on both parities
    for (int port = 4; port < 8; port++) begin
      wait_cycles(60);
      wait_handshake(port, "an AXI4-Lite channel");
      axil_reset_pulse(AXIL_RESET_CYCLES + port % 2);
    end

    // both resets together
    wait_cycles(100);
    wait_handshake(1, "the value input");
    both_reset_pulse();
    wait_cycles(100);
    traffic_stop();

    // the rest of the normal pages
    wait_pages(40);
    check_error_register("after the normal pages");
    take_snapshot();

    // resets around the transfer of a page close into the AXI4-Lite domain
    page = 40;
    for (int sweep = 0; sweep < 24; sweep++) begin
      int kind;
      int offset;
      logic transferred;
      kind = sweep < 8 ? 0 : sweep < 17 ? 1 : 2;
      offset = kind == 0 ? sweep - 3 : kind == 1 ? sweep - 12 : sweep - 20;
      reg_read(REG_PAGE_COUNT, before_pages);
      reg_read(REG_ERROR_PAGES, before_errors);
      ready_mode = 1;
      page_gate = page + 1;
      for (int wait_count = 0; !(m_out_tvalid && m_out_tlast); wait_count++) begin
        @(negedge clk);
        if (wait_count > 5000) begin
          fail("sweep page never offered its TLAST beat");
          $finish;
        end
      end
      closed_before = out_pages;
      ready_at = offset < -1 ? -offset - 1 : 0;
      fall_at = ready_at + 1 + offset;
      for (int step = 0; step <= ready_at + 1 + (offset > 0 ? offset : 0); step++) begin
        if (step == ready_at)
          ready_mode = 2;
        if (step == fall_at) begin
          if (kind != 1)
            rst_n = 1'b0;
          if (kind != 0)
            axil_rst_n = 1'b0;
          source_hold = kind != 1;
          axil_hold = kind != 0;
        end
        @(negedge clk);
      end
      transferred = out_pages > closed_before;
      repeat (kind == 1 ? AXIL_RESET_CYCLES - 1 : CORE_RESET_CYCLES - 1) @(negedge clk);
      if (kind != 1) begin
        rst_n = 1'b1;
        source_hold = 1'b0;
        rewind_request++;
      end
      if (kind == 2)
        repeat (AXIL_RESET_CYCLES - CORE_RESET_CYCLES) @(negedge clk);
      if (kind != 0) begin
        axil_rst_n = 1'b1;
        axil_hold = 1'b0;
        scratch_model = '0;
      end
      ready_mode = 0;
      wait_pages(page + 1);
      wait_cycles(30);
      $display("reset sweep %s offset %0d: page closed before the reset %0d",
               kind == 0 ? "core" : kind == 1 ? "axil" : "both", offset, transferred);
      if (kind == 0) begin
        expect_reg(REG_PAGE_COUNT, before_pages + 1, $sformatf("core reset %0d cycles from a close", offset));
        expect_reg(REG_ERROR_PAGES, before_errors + 1, $sformatf("core reset %0d cycles from a close", offset));
        expect_reg(REG_ERROR, 32'h20, $sformatf("core reset %0d cycles from a close", offset));
        reg_write(REG_ERROR, 32'h7F);
      end else begin
        reg_read(REG_PAGE_COUNT, data);
        if (offset <= 0 && data != 32'(!transferred) || data > 1)
          fail($sformatf("AXI4-Lite reset %0d cycles from a close: PAGE_COUNT %0d", offset, data));
        reg_read(REG_ERROR_PAGES, data);
        if (offset <= 0 && data != 32'(!transferred) || data > 1)
          fail($sformatf("AXI4-Lite reset %0d cycles from a close: ERROR_PAGE_COUNT %0d", offset, data));
        reg_write(REG_ERROR, 32'h7F);
      end
      page++;
    end
    error_must = '0;
    error_may = '0;
    held_reset_sweep(page);
    take_snapshot();
    page_gate = page_count;
    finish_run();
  endtask

  // rst_n falls so that E3 meets each edge of a held beat's wait, from its
  // copy to the edge after its transfer. The source keeps TVALID up to E3,
  // as the stream reset rule allows. The first page times the wait with no
  // reset. Each page must restart whole, with its slots and no error.
  task automatic held_reset_sweep(inout int page);
    int wait_beat1;
    int sweep;
    int release_at;
    int reset_at;
    int restart;
    int start;

    wait_beat1 = -1;
    sweep = 0;
    while (page < page_count && (field(page, F_FLAGS) & HELD_RESET) != 0) begin
      beat_gate[SEL] = page_first[SEL][page] + 1;
      page_gate = page + 1;
      start = cycle;
      while (ptr[SEL] < beat_gate[SEL]) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("page %0d (%s): selection beat 0 not accepted", page, page_name(page)));
          $finish;
        end
      end
      release_at = cycle + 30;
      reset_at = wait_beat1 < 0 || sweep > wait_beat1 ? -1 : release_at - 1 + sweep;
      restart = -1;
      while (cycle <= release_at || (reset_at >= 0 ? restart < 0 : ptr[SEL] == page_first[SEL][page] + 1)) begin
        if (cycle == release_at)
          beat_gate[SEL] = MAX_BEATS;
        if (cycle == reset_at)
          rst_n = 1'b0;
        if (cycle == reset_at + 2)
          source_hold = 1'b1;
        if (cycle == reset_at + CORE_RESET_CYCLES) begin
          rst_n = 1'b1;
          source_hold = 1'b0;
          rewind_request++;
          restart = cycle;
        end
        @(negedge clk);
        if (cycle - release_at > ACCEPT_WATCHDOG) begin
          fail($sformatf("page %0d (%s): selection beat 1 not accepted %0d cycles after its offer", page,
                         page_name(page), ACCEPT_WATCHDOG));
          $finish;
        end
      end
      if (wait_beat1 < 0) begin
        wait_beat1 = last_sel_transfer - release_at;
        $display("held reset: beat 1 of %s accepted %0d cycles after its offer", page_name(page), wait_beat1);
      end else if (restart >= 0) begin
        while (last_sel_transfer < restart)
          @(negedge clk);
        $display("held reset: E3 %0d cycles after the offer of beat 1, first selection transfer at R%0d",
                 reset_at + 2 - release_at, last_sel_transfer - restart + 1);
        if (last_sel_transfer - restart + 1 < 5)
          fail($sformatf("page %0d (%s): selection beat accepted at R%0d of a core reset, before R5", page,
                         page_name(page), last_sel_transfer - restart + 1));
        sweep++;
      end
      wait_pages(page + 1);
      wait_cycles(30);
      expect_reg(REG_ERROR, 32'h0, $sformatf("page %0d (%s) restarted by a core reset", page, page_name(page)));
      page++;
    end
    if (wait_beat1 < 0 || sweep <= wait_beat1)
      fail($sformatf("held-beat reset sweep ended after %0d resets, the wait is %0d cycles", sweep, wait_beat1));
  endtask

  // An INDEXED page has a run header fault that the indexer must find while
  // the page loads, without waiting for the page before it to be decoded.
  // That page's selection is held back meanwhile. The bound allows one
  // cycle per run header, two per line read back, 6 cycles for the cause to
  // reach ERROR and 2 for irq.
  task automatic run_table();
    int bound;
    int last_beat;
    int irq_cycle;
    int start;

    gap_percent = 0;
    stall_percent = 0;
    start_run();
    take_snapshot();
    reg_write(REG_IRQ_ENABLE, 32'h4);

    for (int page = 1; page < page_count; page++) begin
      if ((field(page, F_FLAGS) & INDEXED) == 0)
        continue;
      if (irq)
        fail($sformatf("page %0d (%s): irq high before the page", page, page_name(page)));
      stream_gate[SEL] = page - 1;
      page_gate = page + 1;
      irq_cycle = -1;
      start = cycle;
      while (pages_in[VAL] <= page) begin
        @(negedge clk);
        if (irq && irq_cycle < 0)
          irq_cycle = cycle;
        if (cycle - start > 20000) begin
          fail($sformatf("page %0d (%s): value page not taken", page, page_name(page)));
          $finish;
        end
      end
      last_beat = cycle;
      bound = field(page, F_RUNS) + 2 * field(page, F_BEATS + VAL) + 8;
      while (irq_cycle < 0 && cycle - last_beat <= bound) begin
        @(negedge clk);
        if (irq)
          irq_cycle = cycle;
      end
      if (out_pages >= page)
        fail($sformatf("page %0d (%s): the page before closed with its selection held", page, page_name(page)));
      if (irq_cycle < 0)
        fail($sformatf("page %0d (%s): no VAL_HEADER on irq within %0d cycles of the last value beat, page %0d waiting on its selection",
                       page, page_name(page), bound, page - 1));
      else
        $display("indexed fault %s: irq at cycle %0d, last value beat at cycle %0d, bound %0d cycles after it",
                 page_name(page), irq_cycle, last_beat, bound);
      stream_gate[SEL] = MAX_PAGES;
      wait_pages(page + 1);
      wait_cycles(24);
      check_error_register($sformatf("after page %0d (%s)", page, page_name(page)));
      wait_cycles(6);
    end

    page_gate = page_count;
    finish_run();
  endtask

  // Pages whose selection yields no take are gated one at a time, so that
  // each closes alone and its error bits are read before the next starts.
  task automatic run_latency();
    logic [31:0] data;
    int start;
    int closed;
    int flags;

    gap_percent = 0;
    stall_percent = 0;
    start_run();
    take_snapshot();
    for (int page = 0; page < page_count; page++) begin
      flags = field(page, F_FLAGS);
      if ((flags & (ERROR_PAGE | NO_TAKE)) == 0)
        continue;
      page_gate = page + 1;
      start = cycle;
      closed = out_pages;
      while (out_pages <= page) begin
        @(negedge clk);
        if (out_pages != closed) begin
          start = cycle;
          closed = out_pages;
        end
        if (cycle - start > 10000) begin
          fail($sformatf("page %0d (%s) not closed, selection input at page %0d beat %0d, offered %0d cycles ago",
                         page, page_name(page), pages_in[SEL], ptr[SEL] - page_first[SEL][pages_in[SEL]],
                         src_valid[SEL] ? cycle - offer_cycle[SEL] : 0));
          $finish;
        end
      end
      // The output may close an error page before its selection is offered,
      // so the selection page is awaited after the close.
      if (pages_in[SEL] <= page)
        $display("page %0d (%s) closed on the output before its selection page was accepted", page,
                 page_name(page));
      start = cycle;
      while (pages_in[SEL] <= page) begin
        @(negedge clk);
        if (cycle - start > 10000) begin
          fail($sformatf("page %0d (%s): selection beat %0d not accepted, offered %0d cycles ago", page,
                         page_name(page), ptr[SEL] - page_first[SEL][page], src_valid[SEL] ? cycle - offer_cycle[SEL] : 0));
          $finish;
        end
      end
      wait_cycles(24);
      reg_read(REG_ERROR, data);
      $display("outcome %s: ERROR %h, must hold %h", page_name(page), data, page_must[page]);
      if ((data[6:0] & page_must[page]) != page_must[page] || (data & ~{25'b0, page_must[page] | page_may[page]}) != 0)
        fail($sformatf("page %0d (%s): ERROR reads %h, must hold %h, may hold %h", page, page_name(page), data,
                       page_must[page], page_may[page]));
      if (data != 0)
        reg_write(REG_ERROR, data);
      error_must = '0;
      error_may = '0;
    end
    page_gate = page_count;
    finish_run();
  endtask

  function automatic string cause_names(logic [6:0] bits);
    string text;
    text = "";
    for (int index = 0; index < 7; index++) begin
      if (!bits[index])
        continue;
      if (text != "")
        text = {text, " "};
      case (index)
        0:       text = {text, "LVL_HEADER"};
        1:       text = {text, "LVL_OVERRUN"};
        2:       text = {text, "VAL_HEADER"};
        3:       text = {text, "VAL_OVERRUN"};
        4:       text = {text, "VAL_COUNT"};
        5:       text = {text, "SEL_LENGTH"};
        default: text = {text, "LIMIT"};
      endcase
    end
    return text;
  endfunction

  // pages up to last close, each within CLOSE_WATCHDOG cycles of the one before
  task automatic group_wait(input int last, output logic closed);
    int start;
    int seen;
    string waiting;
    start = cycle;
    seen = out_pages;
    closed = 1'b1;
    while (out_pages < last) begin
      @(negedge clk);
      if (out_pages != seen) begin
        seen = out_pages;
        start = cycle;
      end
      if (cycle - start > CLOSE_WATCHDOG) begin
        waiting = "";
        if (src_valid[SEL])
          waiting = $sformatf(", selection beat %0d of page %0d offered %0d cycles ago and not accepted",
                              ptr[SEL] - page_first[SEL][pages_in[SEL]], pages_in[SEL], cycle - offer_cycle[SEL]);
        fail($sformatf("page %0d (%s) never closed: none for %0d cycles, %0d slots out, inputs at pages %0d %0d %0d%s",
                       out_pages, page_name(out_pages), CLOSE_WATCHDOG, page_slots, pages_in[LVL], pages_in[VAL],
                       pages_in[SEL], waiting));
        closed = 1'b0;
        return;
      end
    end
  endtask

  // The level input stops after the page's first beat, and nothing else of
  // the page is sent. STATUS is read PAUSE_READ cycles after that beat, or
  // after the close of the page before when that is later, and status_check
  // judges BUSY.
  task automatic level_pause(int first, int page);
    int start;
    int since;
    int judged;
    logic [31:0] data;
    start = cycle;
    while (ptr[LVL] < beat_gate[LVL] || out_pages < page) begin
      @(negedge clk);
      if (cycle - start > CLOSE_WATCHDOG) begin
        fail($sformatf("page %0d (%s): first level beat not accepted or the pages before not closed", page,
                       page_name(page)));
        return;
      end
    end
    since = first_beat_cycle[page];
    if (page > first && last_close_cycle > since)
      since = last_close_cycle;
    while (cycle < since + PAUSE_READ)
      @(negedge clk);
    judged = status_must_reads;
    reg_read(REG_STATUS, data);
    $display("level pause %s: STATUS %h read at cycle %0d, first level beat at %0d", page_name(page), data,
             status_read_cycle, first_beat_cycle[page]);
    if (status_must_reads == judged)
      fail($sformatf("page %0d (%s): STATUS read during the level pause was not judged", page, page_name(page)));
  endtask

  // Each group of pages starts after a core reset, so that a group that
  // stops the block fails alone. A page that never closes ends its group,
  // and a second reset moves the sources on to the next group.
  task automatic run_faults();
    int last;
    int pause;
    int ready_before;
    int beats;
    int start;
    logic closed;
    logic [6:0] must;
    logic [6:0] may;
    logic [31:0] data;

    gap_percent = 0;
    stall_percent = 0;
    ready_mode = 2;
    fail_limit = 40;
    start_run();
    take_snapshot();
    for (int first = 0; first < page_count; first = last) begin
      last = first + field(first, F_GROUP);
      if (last <= first || last > page_count) begin
        fail($sformatf("page %0d (%s): group of %0d pages", first, page_name(first), field(first, F_GROUP)));
        $finish;
      end
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(8);

      // sources
      pause = -1;
      for (int page = first; page < last; page++)
        if ((field(page, F_FLAGS) & LEVEL_PAUSE) != 0)
          pause = page;
      if (pause >= 0) begin
        beat_gate[LVL] = page_first[LVL][pause] + 1;
        stream_gate[VAL] = pause;
        stream_gate[SEL] = pause;
      end
      ready_before = sel_ready_cycles;
      page_gate = last;
      if (pause >= 0) begin
        level_pause(first, pause);
        beat_gate = '{MAX_BEATS, MAX_BEATS, MAX_BEATS};
        stream_gate = '{MAX_PAGES, MAX_PAGES, MAX_PAGES};
      end

      // close, or reset past the group
      group_wait(last, closed);
      if (!closed) begin
        rewind_page = last;
        core_reset_pulse(CORE_RESET_CYCLES);
        wait_cycles(24);
        reg_read(REG_ERROR, data);
        if (data != 0)
          reg_write(REG_ERROR, data);
        error_must = '0;
        error_may = '0;
        continue;
      end

      // every beat taken, one s_sel_tready cycle per selection beat
      start = cycle;
      while (ptr[LVL] < page_first[LVL][last] || ptr[VAL] < page_first[VAL][last]
             || ptr[SEL] < page_first[SEL][last]) begin
        @(negedge clk);
        if (cycle - start > CLOSE_WATCHDOG) begin
          fail($sformatf("page %0d (%s): inputs at beats %0d %0d %0d after the close, not %0d %0d %0d", last - 1,
                         page_name(last - 1), ptr[LVL], ptr[VAL], ptr[SEL], page_first[LVL][last],
                         page_first[VAL][last], page_first[SEL][last]));
          break;
        end
      end
      beats = page_first[SEL][last] - page_first[SEL][first];
      if (sel_ready_cycles - ready_before != beats)
        fail($sformatf("page %0d (%s): s_sel_tready high in %0d cycles for %0d selection beats", first,
                       page_name(first), sel_ready_cycles - ready_before, beats));

      // latency of the measured beats
      for (int page = first; page < last; page++)
        if ((field(page, F_FLAGS) & MEASURE) != 0 && page_latency[page] > LATENCY_LIMIT)
          fail($sformatf("page %0d (%s): selection latency %0d cycles from the acceptance of beat %0d, over %0d",
                         page, page_name(page), page_latency[page], field(page, F_BEAT), LATENCY_LIMIT));

      // error causes of the group
      must = '0;
      may = '0;
      for (int page = first; page < last; page++) begin
        must |= page_must[page];
        may |= page_may[page];
      end
      wait_cycles(24);
      reg_read(REG_ERROR, data);
      $display("group %s: ERROR %h, must hold %h", page_name(first), data, must);
      if ((data[6:0] & must) != must)
        fail($sformatf("page %0d (%s): ERROR reads %h, %s missing", first, page_name(first), data,
                       cause_names(must & ~data[6:0])));
      if ((data & ~{25'b0, must | may}) != 0)
        fail($sformatf("page %0d (%s): ERROR reads %h, %s not allowed", first, page_name(first), data,
                       cause_names(data[6:0] & ~(must | may))));
      if (data != 0)
        reg_write(REG_ERROR, data);
      error_must = '0;
      error_may = '0;
    end
    page_gate = page_count;
    finish_run();
  endtask

  task automatic print_latency();
    if (latency_count == 0)
      fail("no latency measured");
    else
      $display("FIGURE select_latency %0d", latency_worst);
  endtask

  task automatic print_workload();
    real rate;
    real cost;
    real sparse;
    if (take_first_cycle < 0 || take_last_cycle <= take_first_cycle || skip_runs == 0) begin
      fail("workload windows not seen");
      return;
    end
    rate = real'(take_slots - longint'(take_first_slots)) / (real'(LANES) * real'(take_last_cycle - take_first_cycle));
    cost = real'(skip_last_cycle - skip_first_cycle) / real'(skip_runs);
    $display("take phase: %0d slots from cycle %0d to %0d", take_slots, take_first_cycle, take_last_cycle);
    $display("skip phase: %0d runs from cycle %0d to %0d", skip_runs, skip_first_cycle, skip_last_cycle);
    $display("FIGURE take_rate %0.3f", rate);
    $display("FIGURE skip_cost %0.3f", cost);
    if (sparse_beats == 0) begin
      fail("sparse phase not seen");
      return;
    end
    sparse = real'(sparse_last_accept - sparse_first_offer) / real'(sparse_beats);
    $display("sparse phase: %0d selection beats from cycle %0d to %0d", sparse_beats, sparse_first_offer,
             sparse_last_accept);
    $display("FIGURE sparse_cycles %0.2f", sparse);
    if (sparse > SPARSE_LIMIT)
      fail($sformatf("sparse phase takes %0.2f cycles per selection beat, over %0.1f", sparse, SPARSE_LIMIT));

    take_page_close();
    take_page = -1;
    $display("take phase: %0.1f cycles lost inside its pages, against %0d slots per cycle", take_lost, LANES);
    $display("FIGURE take_lost_cycles %0.1f", take_lost);
    if (take_lost >= TAKE_LOST_LIMIT)
      fail($sformatf("take phase loses %0.1f cycles inside its pages with m_out_tready at 1", take_lost));

    if (sparse_mid_beats == 0) begin
      fail("sparse phase with mid-line rows not seen");
      return;
    end
    sparse = real'(sparse_mid_last_accept - sparse_mid_first_offer) / real'(sparse_mid_beats);
    $display("sparse phase, row 128 of each line: %0d selection beats from cycle %0d to %0d", sparse_mid_beats,
             sparse_mid_first_offer, sparse_mid_last_accept);
    $display("FIGURE sparse_mid_cycles %0.2f", sparse);
    if (sparse > SPARSE_MID_LIMIT)
      fail($sformatf("sparse phase with mid-line rows takes %0.2f cycles per selection beat, over %0.1f", sparse,
                     SPARSE_MID_LIMIT));
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  task automatic load_cases();
    int page;
    $readmemh({case_dir, "/lvl.hex"}, lvl_mem);
    $readmemh({case_dir, "/val.hex"}, val_mem);
    $readmemh({case_dir, "/sel.hex"}, sel_mem);
    $readmemh({case_dir, "/exp.hex"}, exp_mem);
    $readmemh({case_dir, "/pages.hex"}, page_mem);
    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    page_count = int'(meta_mem[0][31:0]);
    stream_words[LVL] = int'(meta_mem[0][63:32]);
    stream_words[VAL] = int'(meta_mem[0][95:64]);
    stream_words[SEL] = int'(meta_mem[0][127:96]);
    expected_words = int'(meta_mem[0][159:128]);
    if (page_count <= 0 || page_count > MAX_PAGES || expected_words > MAX_EXPECTED
        || stream_words[LVL] > MAX_BEATS || stream_words[VAL] > MAX_BEATS || stream_words[SEL] > MAX_BEATS) begin
      fail($sformatf("case folder %s unreadable or too large", case_dir));
      $finish;
    end

    // page boundaries from TLAST and the page-end words
    for (int stream = 0; stream < STREAMS; stream++) begin
      page = 0;
      page_first[stream][0] = 0;
      for (int index = 0; index < stream_words[stream]; index++)
        if (stream_word(stream, index)[256]) begin
          page++;
          page_first[stream][page] = index + 1;
        end
      if (page != page_count) begin
        fail($sformatf("case folder %s: input %0d holds %0d pages, not %0d", case_dir, stream, page, page_count));
        $finish;
      end
      for (int index = 0; index < page_count; index++)
        if (page_first[stream][index + 1] - page_first[stream][index] != field(index, F_BEATS + stream)) begin
          fail($sformatf("case folder %s: page %0d of input %0d has the wrong length", case_dir, index, stream));
          $finish;
        end
    end
    for (int index = 0; index <= MAX_PAGES; index++)
      first_beat_cycle[index] = -1;
    for (int index = 0; index < MAX_PAGES; index++)
      page_latency[index] = -1;
    page = 0;
    exp_first[0] = 0;
    for (int index = 0; index < expected_words; index++)
      if (exp_mem[index][63]) begin
        page++;
        exp_first[page] = index + 1;
      end
    if (page != page_count) begin
      fail($sformatf("case folder %s: %0d page ends expected, not %0d", case_dir, page, page_count));
      $finish;
    end
  endtask

  initial begin
    @(negedge clk);
    case (test_name)
      "stalls": case_dir = $sformatf("tests/cases/stalls_seed%0d", seed);
      default:  case_dir = {"tests/cases/", test_name};
    endcase
    rng_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    load_cases();
    $display("test %s, seed %0d, %0d pages from %s, LANES %0d, period %0.3f ns", test_name, seed, page_count,
             case_dir, LANES, period_ns);

    case (test_name)
      "smoke":    run_free(10, 10);
      "stalls":   run_free(35, 40);
      "errors":   run_errors();
      "axil":     run_axil();
      "resets":   run_resets();
      "latency": begin
        run_latency();
        print_latency();
        if (drain_checks == 0)
          fail("no partial beat left by the drain rule, so its check never ran");
        if (wait_pairs == 0)
          fail("no slot pair with skipped value runs between them, so the wait rule check never ran");
        if (no_take_pages == 0)
          fail("no page without a take was seen");
        if (latency_misses > 0)
          fail($sformatf("%0d of %0d measured pages over %0d cycles:%s", latency_misses, latency_count,
                         LATENCY_LIMIT, latency_missed));
      end
      "workload": begin
        run_free(0, 0);
        print_workload();
      end
      "ahead":    run_free(5, 5);
      "review":   run_free(5, 5);
      "table":    run_table();
      "faults":   run_faults();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("partial beats: %0d drains followed by a slot, least gap %0d cycles", drain_checks,
             drain_checks > 0 ? drain_gap_least : 0);
    $display("wait rule: %0d slot pairs with %0d or more skipped value runs between them", wait_pairs, WAIT_RUNS);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  // no port moves for 20,000 cycles while pages are open
  always @(posedge clk)
    if (monitor_on && out_pages < page_count && cycle - last_transfer > 20000) begin
      fail($sformatf("watchdog: no transfer for 20000 cycles, %0d of %0d pages closed, inputs at %0d %0d %0d",
                     out_pages, page_count, pages_in[LVL], pages_in[VAL], pages_in[SEL]));
      $finish;
    end

  // whole-run limit
  always @(posedge clk)
    if (cycle > 400000) begin
      fail("watchdog: run longer than 400,000 cycles");
      $finish;
    end

endmodule
