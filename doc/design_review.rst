=============================
Harstad-SKD Design Review
=============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
reviewers who worked concrete cases through it. Each finding is given below
with its failing case, severity, the fix as the design stands, and the run
or check that covers it. Sections cited are those of the Harstad-SKD
Specification. Bench runs are plusargs of the testbench, and the sign-off
configuration is that of revision A.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 64-beat selection page with row 0 selected could be decoded only
       after its last beat, so the first value left near cycle 80.
     - serious
     - A selection half is read from its first line while it loads, with
       the line being written forwarded and the read winning the macro
       (sections 3.4, 8.1).
     - ``+test=latency``
   * - 2
     - A beat whose only selected row is 255, over bit-packed levels, took
       about 43 cycles while the level decoder walked the groups.
     - serious
     - A beat is accepted only once the walk has reached its first
       selected row (deferred acceptance, sections 3.3, 3.4 and 8.1), so
       the level groups ahead of the row lengthen the wait before the
       transfer and not the latency. The decoder's lead of 256 entries in
       release 1.0 is no longer needed (case 5 of section 2).
     - ``+test=latency``, page ``f2_packed_levels``, 8 cycles in run r33
       after a wait of 41
   * - 3
     - With no row selected, window edges ended segments and one long RLE
       run took 256 steps, so ``skip_cost`` reached 1.5.
     - serious
     - A stretch without a selection change is one segment, and the
       summary bits cross uniform lines (section 3.4).
     - ``+test=workload`` (skip phase)
   * - 4
     - Back-to-back pages of short runs needed a read and a write per run
       on one single-port table, so ``skip_cost`` was 2.0.
     - serious
     - Each value half has its own run table of two descriptors per word,
       RLE values come from the page line, and level runs stay in flop
       queues (sections 3.2, 3.3, 4).
     - ``+test=workload``, and the port assertions of the memory owners in
       every run
   * - 5
     - A page of 1,024 runs overflowed the run table, and values a page
       ahead of their levels filled a shared queue and deadlocked.
     - serious
     - One run table per value half, the page accepted in full with the
       descriptors beyond 512 rebuilt from the buffer (section 3.2), and
       the source rule (Harstad-SKD Interface, section 2.3).
     - ``+test=ahead``
   * - 6
     - A value page of width 10 sent before its level page was parsed at
       the previous page's width 32.
     - serious
     - Settings travel in band with each page, and each buffer half keeps
       its own page's settings (section 2.1).
     - ``+test=ahead`` (widths 32, 10, 1, 32)
   * - 7
     - The divider's phase depended on the release of ``axil_rst_n``, so on
       one parity an AXI4-Lite input had 46 ps instead of 1,222 ps.
     - serious
     - Input ``axil_phase`` loads the divider's toggle flop every cycle
       (section 5.2), adding a north pin (103 in all).
     - ``+test=axil``, ``make floorplan`` and the CI floorplan check
   * - 8
     - A registered ``m_out_tready`` duplicated or lost a beat, or halved
       the rate.
     - serious
     - ``m_out_tready`` drives the output register's load enable and a
       two-beat skid buffer (section 7.1).
     - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``,
       ``+test=workload``
   * - 9
     - With idle units, their clock gates stayed closed through a reset, so
       read pointers kept stale values.
     - serious
     - The logic reset is part of every unit gate's enable (section 5.3).
     - ``+test=resets``, ``signoff run signoff/harstad_skd.toml --only
       gatesim``, the four-state Icarus simulation
   * - 10
     - The level column ended 0.6 um outside the core, B's band was
       misstated, and a vertical layer was named for crossing macros.
     - medium
     - Columns are placed from the east edge with 12 um channels, B's band
       is 19.5 um, and M6 crosses the columns (sections 9.2, 9.4).
     - ``make floorplan`` and the CI floorplan check
   * - 11
     - A reset falling mid-cycle with valid and ready high lost a beat that
       the source had counted.
     - medium
     - Resets are asserted synchronously, and the ports close one edge
       before the logic (section 6.1).
     - ``+test=resets``
   * - 12
     - Partial beats made beat boundaries depend on timing, while the
       testbench compared beats.
     - medium
     - The testbench compares each page's slot sequence, and the packer
       asserts its own flush rule (section 11.1).
     - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
   * - 13
     - With ``scan_en`` at 1, OpenSTA passes no edge through an ASAP7 clock
       gate, so the flow's shift timing misses gated registers.
     - note
     - Stated in section 5.4; the flow's SDC leaves ``scan_en`` free and
       sign-off holds it by case analysis.
     - ``signoff run signoff/harstad_skd.toml --only timing``, mode
       ``shift``

2 Second Review
===============

A second review worked further cases through the plan. They are given below
with their status as the design stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Status
     - Fix
     - Covered by
   * - 1
     - A value page of 600 runs sent whole before its levels and selection
       filled the run table and stalled the value input, while decoding
       waited for the other inputs, so the block hung.
     - fixed
     - The value input accepts the whole page, and the descriptors beyond
       512 are rebuilt from the buffer as decoding frees them (section
       3.2).
     - ``+test=review``, ``+test=ahead``
   * - 2
     - Rows 200 to 255 selected in one beat, with the next beat 100 cycles
       later, formed a segment that could not end before the next beat, so
       the first value waited for it, or the block hung if the sender waited
       for that value.
     - fixed
     - A segment also ends at the last row received when the finder has
       nothing else to give (section 3.4).
     - ``+test=review``, ``+test=latency``
   * - 3
     - A reset asserted asynchronously reached some output data flops before
       an edge and the valid flop after it, so a corrupt beat left, and
       ready outputs fell inside the switch's budget.
     - fixed
     - The pin is sampled as data through the synchronizer, and the port
       flops are cleared one edge before the logic (section 6.1).
     - ``+test=resets``
   * - 4
     - With every other row selected, further takes were always in flight,
       so the packer held the first slot for the eighth and the first value
       left at cycle 29.
     - fixed
     - A partly filled beat also leaves when its oldest slot has waited
       4 cycles (sections 3.8, 8.1).
     - ``+test=latency``
   * - 5
     - With four entries per row, a first selected row at 250 lies beyond
       the 256 entries counted ahead, so the decoder walks about 93 cycles.
     - closed
     - Closed by deferred acceptance (section 8.1), which was built in
       place of the redesign of section 3. A beat is accepted only once the
       level decoder, mapper and skip engine have walked to its first
       selected row, so the entries ahead of row 250 cost waiting time
       before the transfer and no latency. Release 1.0 took 115 cycles.
     - ``+test=latency``, pages ``r2_rep4_row250`` and ``rep4_rle_row250``
       (section 11.3), 11 cycles each in run r33 after waits of 133 and
       511
   * - 6
     - A selected row behind several empty windows and many value runs
       costs one cycle per window and per run, 22 cycles with runs of 50
       and 43 with runs of 8.
     - closed
     - Closed by deferred acceptance (section 8.1). Empty stretches cost no
       window cycles, and the value runs ahead of the row are skipped
       before the beat is accepted, so each adds a cycle to the wait and
       none to the latency. Release 1.0 took 24 cycles with runs of 50 and
       45 with runs of 8.
     - ``+test=latency``, pages ``r2_rle50_row200`` and ``r2_rle8_row200``
       (section 11.3), 8 cycles each in run r33 after waits of 14 and 35,
       and ``runs1_bp_row255`` and ``runs1_rle_row255`` behind 255 value
       runs, 9 cycles each

3 Selection Path Redesign, First Review
=======================================

The redesign of the selection path (Harstad-SKD Selection Path Redesign)
was reviewed by working concrete cases through the requirements and the
proposal. The first review read its first version, in which the row index
built a record for every row of a line before the line's beat was
accepted. The findings are given below with the fix as the proposal now
stands and the case that must cover each. The named cases are not yet
written. Sections cited in this section and the next are those of the
Harstad-SKD Selection Path Redesign.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Line 0 of a 512-row page selects rows 0 to 199 (12,800 slots) and
       line 1, sent right behind it, selects row 256 only. Line 1 was
       accepted once its records were built, about 3,100 cycles before its
       first slot could leave. The bound also carried a condition on the
       last row of line L - 1 that the requirements do not name.
     - serious
     - A beat with a selected row is accepted only when the earlier lines
       have at most two ranges left in the mapper, and its head part is
       formed while it waits. The condition on line L - 1 is dropped
       (sections 2.1, 4.1).
     - ``+test=latency``, case ``earlier_line_busy``, with rows 0 to 199
       and with rows 200 to 255 selected in line 0
   * - 2
     - A repeated column of 4 entries per row in 1,024 one-value RLE runs,
       only row 250 selected. Its record lay 488 runs past the full run
       table, so the first slot took about 506 cycles against a stated
       worst case of 18.
     - serious
     - Every record carries its own landing (run, kind, bit address,
       values left, next header), and runs past a full table come from the
       indexer's far walk. The head take lands past any number of runs
       without a descriptor (sections 3.1, 3.4, 3.6, 4.2).
     - ``+test=latency``, case ``far_landing_1024_runs``
   * - 3
     - (a) 1,024 one-entry rows with one RLE value run of 100, row 150
       selected. (b) A 1,000-row page whose selection ends after 2 beats.
       Both errors needed page totals that were never reached, so the page
       never closed and every input stopped at page k+2.
     - serious
     - The row index raises VAL_COUNT when a row's D exceeds V, or equals V
       with its first entry defined, and SEL_LENGTH when it passes row 256N
       after the selection's TLAST. The skip engine raises VAL_COUNT when a
       range needs a run after the last. The finder's last request of a
       page is row 256N or the end (sections 3.2, 3.6, 3.8).
     - ``+test=errors``, cases ``value_count_short`` and
       ``selection_short``
   * - 4
     - (a) Page k+1's first selection beat, row 0 selected, sent at the
       start of a page k of 16,384 selected rows, was accepted at once and
       its first slot left about 4,100 cycles later. (b) A beat sent before
       its page's values was accepted at once, and its records were built
       inside the counted time. (c) A waiting beat could be held for about
       6,200 cycles with no stated limit.
     - serious
     - A beat with a selected row waits until its page is decoded with its
       levels and values in, so the bound needs no condition but the
       output's back-pressure. The conditions, the longest wait of 163,838
       cycles and the source rule are stated (sections 2.1 to 2.3, 4.1).
     - ``+test=ahead``, cases ``selection_page_ahead`` and
       ``selection_before_values``, each holding the wait to the bound of
       section 2.2
   * - 5
     - Only row 250 of a repeated column selected. A 64-row encoder needs
       four passes, three more than the stage table gave, so 21 cycles.
     - medium
     - The search is made on the waiting beat, outside the latency. The
       loop is the one-hot change register with a prefix OR over 256 rows
       and the encoder outside it, as placed and timed in the design as
       built (runs r03, r09) (sections 3.2, 6).
     - ``+test=latency``, the repeated-column cases with row 250
   * - 6
     - Every row selected, 4 slots per take. No section gave the credit
       loop, and one register in it would give 8 takes in 9 cycles
       (``take_rate`` 0.89).
     - medium
     - The loop is stated cycle by cycle. It is 8 cycles, with the empty
       packer queue bypassed and ``slot_credit`` a few gates from flops,
       so 8 credits sustain one take per cycle, as the ``take_rate`` of
       0.992 in run r09 shows. A register added to the loop adds a credit
       and a queue entry (section 3.6).
     - ``+test=workload``, take phase with the selection sent ahead, and
       case ``take_line_by_line``
   * - 7
     - 2,048 one-entry rows, values in 32 RLE runs of 64, no row selected,
       the selection sent one beat per cycle right behind the values. Each
       beat waited for 256 records, about 9 cycles per dropped run.
     - medium
     - A beat with no selected row is accepted once read, an unselected
       stretch is one segment to the page's end, and the page needs only
       its end record, so the indexer's rate sets ``skip_cost``. The input
       takes one beat per three cycles, enough while a page has 3 runs per
       line (sections 2.1, 5).
     - ``+test=workload``, skip phase, case ``skip_line_by_line``
   * - 8
     - 257 records of 43 bits put the estimate at 99,935 placed cells, 65
       under the ceiling, with about 700 cells and the read multiplexer's
       select loads left out.
     - medium
     - The 256-record array is replaced by a two-entry record queue filled
       on request. About 1,000 flops are added in all, and the estimate is
       about 83,000 placed cells (section 7). The RTL trial of the first
       version later synthesized 117,771 cells (run r15).
     - ``make synth-units`` on the row index, definition walker and
       mapper, then the cell count of the next placement against the
       ceiling of 100,000
   * - 9
     - Only row 250 of a repeated column selected, one bit-packed run of
       1,024 values at width 10. The landing needs (1,024 - 24) x 10 =
       10,000 bits, which the landing hint could not deliver in time.
     - note
     - The row index forms the bit address in a two-stage landing stage
       before the beat is accepted, and the hint is removed (sections 3.1,
       6).
     - ``+test=latency``, case ``landing_packed_width10``
   * - 10
     - 16,384 rows over one RLE value run of 16,384 at width 8, only row
       10,000 selected. One landing formula for both kinds gave 80,000
       bits, past the value half.
     - note
     - An RLE landing keeps the bit address at the run's data offset
       (section 3.1).
     - ``+test=latency``, case ``landing_rle_deep``
   * - 11
     - A group piece with defined bits 1, 0, 1, 1, 0, 1, 1, 1 meets a run
       with 3 values left. The take must end after entry 3, which one
       subtraction cannot find.
     - note
     - Group pieces carry their defined-entry prefix counts, and the loop
       compares the values left with those of the next ``LANES`` entries
       before the subtraction. Trial synthesis checks it (sections 3.3,
       3.5, 6).
     - ``+test=latency``, case ``take_cut_at_run_end``
   * - 12
     - Row 0 selected. The stage table held 2 untraced cycles and named no
       register, so the 2-cycle margin rested on them.
     - note
     - The register loaded at each edge of the head take is named, and
       the 2 unlocated cycles of the design as built are counted in full.
       The worst case is 14 cycles within a page and 17 for a page's first
       line (sections 4.1, 4.2).
     - ``+test=latency``, case ``row0_trace``, which prints the edge of
       each register

4 Selection Path Redesign, Second Review
========================================

The second version of the proposal, which answers section 3, was reviewed
in the same way. Its cost table, ``skip_cost`` in both selection orders and
the timing of its loops were worked through without fault except where
given below. The redesign was not built, and deferred acceptance with the
existing walk (Harstad-SKD Specification, section 8.1, and sections 5 and 6
below) was chosen in its place. A finding is closed where deferred
acceptance meets its case, and withdrawn where the fault lay in a part of
the redesign that was not built. Every case is a page of the latency run
(Harstad-SKD Specification, section 11.3), and the figures are those of
that run in the sign-off of run r33, which passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 9 29 20

   * - No.
     - Failing case
     - Severity
     - Status
     - Outcome
     - Covered by
   * - 1
     - A value page of 4,000 one-value RLE runs, 2 entries per row, only
       rows 511 and 512 selected, beats back to back. Row 511 lands far at
       run 1,022 and its second entry needs run 1,023 from the rebuild.
       The flag is set with one entry left, so beat 2 is accepted, and the
       far walk for rows 513 to 768 goes ahead of the rebuild. Row 512's
       first slot leaves more than 500 cycles after acceptance.
     - serious
     - withdrawn
     - Found in the redesign's far landing, whose flag and rebuild order are
       not built. Deferred acceptance accepts beat 2 only once the skip
       engine has taken row 512's first operation, so the runs ahead of it
       and their rebuild from the buffer lie in the wait, not in the
       latency.
     - ``+test=latency``, page ``far_landing_next``, 9 cycles after a wait
       of 11
   * - 2
     - A flat column of 10 entries with definition levels (1 x 5)(0 x 5),
       one RLE value run of 5, only row 7 selected. D = V = 5 with a null
       first entry is legal, but no run holds value 5, so record 7 is never
       returned, beat 0 waits forever and the page never closes. A page
       with no defined entry fails in the same way.
     - serious
     - withdrawn
     - Found in the redesign's landing records, which are not built.
       Deferred acceptance returns no landing. The walk reaches row 7 as it
       reaches any other row, and the beat is accepted once the row's take
       is issued. A page with no defined entry closes like any other.
     - ``+test=latency``, pages ``null_past_values`` and ``all_null_page``,
       11 cycles each
   * - 3
     - One row of 65,535 entries and a value page of two RLE runs of
       65,535 and 1 at width 8, so V is 65,536, which is legal. The 16-bit
       counts wrap, and VAL_COUNT is raised on a legal page.
     - medium
     - withdrawn
     - Found in the 16-bit counts of the redesign's row index and records,
       which are not built. The design as built closes the page with no
       error.
     - ``+test=latency``, page ``values_65536``, closed with ERROR 0. Its
       beat has no bit set, so it measures no latency
   * - 4
     - 4,092 one-value RLE runs at width 8 (8,184 bytes, 256 beats), a
       flat level page of 4,092 entries, row 4,000 selected. The end
       landing needs ``next`` 8,192 and ``bit`` 65,536, which wrap to 0 in
       13 and 16 bits, and the rebuild resumes at byte 0 and parses the
       width byte as a header.
     - medium
     - withdrawn
     - Found in the redesign's end landing and its rebuild start, which are
       not built. Deferred acceptance keeps no end landing, and the walk
       reaches row 4,000 over its 4,000 runs before the beat is accepted.
     - ``+test=latency``, page ``end_landing_4092``, 11 cycles after a wait
       of 3,981
   * - 5
     - A flat column of 32 entries, width 10, one bit-packed run of 4
       groups from byte 9, only row 18 selected. Value 18 lies at bits 252
       to 261, across the edge of line 0. After a landing the funnel
       shifter's previous-line register holds an unrelated line, so the
       head take needs a second read and one more cycle. A 4-byte RLE
       value at byte 30 does the same.
     - medium
     - closed
     - Closed by deferred acceptance. A take that spans two lines of which
       neither is held pays one line fill, which the stage table of the
       Harstad-SKD Specification, section 8.1, counts within its worst
       latency of 14 cycles. A page's first take is such a take.
     - ``+test=latency``, pages ``landing_edge_bp`` and
       ``landing_edge_rle``, 11 cycles each
   * - 6
     - Take phase at width 32, one bit-packed run of 255 groups (2,040
       values) over 2,040 one-entry rows with packed repetition levels,
       all selected. The page switch idles the mapper for about 35 cycles
       and each line for one, about 561 cycles for 2,040 slots, so
       ``take_rate`` is about 0.91.
     - medium
     - withdrawn, rate open
     - The 35-cycle page switch belongs to the redesign's record request,
       which is not built. On the design as built the rate over such pages
       is neither stated nor measured. ``take_short_b`` measures only its
       latency, and ``take_lost_cycles`` leaves page switches out. The
       workload's take phase, five pages of 4,088 to 4,096 entries at
       widths 16 and 12, took 5,152 cycles for 20,456 slots in run r33
       (``take_rate`` 0.992) with no cycle lost inside a page, so its four
       page switches cost about 38 cycles. At that cost a page of 2,040
       slots would give about 0.98, which no run has checked.
     - ``+test=latency``, pages ``take_short_a`` and ``take_short_b``,
       8 cycles after a wait of 95. The rate on such pages is open
   * - 7
     - Runs 0 to 511 are one-value RLE runs, followed by 110 bit-packed
       runs of 8 groups at width 8 (65 bytes each). Each far-walk step
       reads the line of the next header through the address register,
       the macro and the read register, so it takes at least 3 cycles per
       run (330 cycles, not 110).
     - note
     - withdrawn
     - Found in the redesign's far walk of the run table, which is not built.
       Deferred acceptance skips the runs ahead of row 7,000 with the
       existing skip engine before the beat is accepted, so they lengthen
       the wait and not the latency.
     - ``+test=latency``, page ``far_walk_long``, 11 cycles after a wait of
       736
   * - 8
     - A flat page of 1,000 entries with a value page of 100 values.
       VAL_COUNT is raised at the record for row 200, and the error jump's
       landing, freed count, rebuild and far-walk state are undefined.
     - note
     - withdrawn
     - Found in the redesign's error jump, which is not built. On the design
       as built a page with VAL_COUNT drains and closes, and the next page
       in the same value half is decoded normally (Harstad-SKD
       Specification, section 2.9).
     - ``+test=latency``, page ``err_val_cnt_r200``, closed with VAL_COUNT
       alone, and ``after_count_600``, 600 runs in the same half, 11 cycles
       after a wait of 11
   * - 9
     - A repeated column of 64 entries per row over bit-packed repetition
       levels, only row 250 selected. The row index walks 16,000 entries
       (2,000 chunks) before acceptance, so ``s_sel_tready`` is low for
       about 2,000 cycles before the 14 that are counted. When the first
       entry is null, the slot counted carries no value.
     - note
     - closed
     - Closed by deferred acceptance, which has the same wait. The bound
       counts from the acceptance, and the wait from offer to transfer is
       given beside it (Harstad-SKD Specification, section 8.1, Harstad-SKD
       Interface, section 2.1, and Harstad-SKD Integration Notes, section
       4). The bound ends at the first slot of the row, and a null slot is
       a filled slot (Harstad-SKD Interface, section 2.2).
     - ``+test=latency``, pages ``rep64_bp_row250``, 8 cycles, and
       ``rep64_null_r250`` with a null first entry, 11 cycles, each after a
       wait of 2,009. The run prints every page's wait
   * - 10
     - A page of 100 rows whose one selection beat is all zero with TLAST,
       sent while the page before is decoded. The beat is to be accepted
       once read, and bits past the last row also count as set, which
       holds it until its page is decoded. R is not known when the beat is
       judged.
     - note
     - closed
     - Closed by deferred acceptance, which keeps one rule (Harstad-SKD
       Specification, section 3.4). A beat with no bit set is transferred
       one edge after its copy, and a beat with bits set only in the
       padding is transferred when the walk of its page ends, so no page
       total is needed to judge a beat. The skip phase's beats have no bit
       set.
     - ``+test=latency``, pages ``empty_last_ahead`` and ``pad_only_ahead``,
       accepted after 2 and 6 cycles with ERROR 0, and ``skip_by_line``,
       2 cycles a beat back to back

5 Deferred Acceptance Review
============================

The specification of deferred acceptance was reviewed from the requirements
and the specification alone, at commit b2eadf1, by working concrete cases
through it. The reviewer did not read the RTL, the testbench or any run.
Each finding is given below with its failing case, the conclusion and the
change, and the check that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Conclusion and change
     - Covered by
   * - 1
     - 16,384 flat rows in one RLE value run, row 0 of every line
       selected, beats back to back, cost about 12 cycles per line, 768
       in all against about 130. With no row selected, a beat with no bit
       set cost 3 cycles, so runs of 256 values cost 3 cycles each.
     - serious
     - A deviation of the chosen design, with its one-beat look-ahead, and
       no fault. The rates are stated with figures (sections 3.9, 8.1).
       A beat with no bit set now passes in 2 cycles, the ready flop taking
       the OR of the input bus at the copy (commit 1661893), so such runs
       cost 2 cycles.
     - ``+test=workload``, ``sparse_cycles`` 12.70. The two phases of the
       case with no row selected, over runs of 100 and 256 values, are not
       in the testbench, and their rate is derived only.
   * - 2
     - Page k decodes for about 2,000 cycles, page k+1 is one beat with no
       bit set, and page k+2's first beat, also with no bit set, follows.
       Three texts gave its time, and it would be written over a loaded
       half.
     - medium
     - A fault of the text. The RTL never writes a loaded half, since the
       write waits while both halves hold pages the finder has not closed.
       One rule now stands: a beat is copied when the skid register is
       empty and, with no bit set, transferred one edge after the copy,
       whatever its page. Page k+2's first beat therefore waits in the skid
       register, and its next beat is not copied until page k closes
       (sections 2.10, 3.4, Interface 2.1 and 5.4). A copy of the testbench
       outside the repository ran the case on commit 936550d (page k with
       row 0 selected and about 2,000 cycles of walk behind it). Page
       k+1's beat and page k+2's first beat passed 2 cycles apart, page
       k+2's second beat 2,044 cycles later as page k closed, and every
       slot matched the model.
     - ``+test=latency``, pages ``halves_k``, ``halves_k1_empty`` and
       ``halves_k2``, and ``err_sel_xzero`` for an all-zero beat past a
       page's end
   * - 3
     - An abort while the held beat's marked piece is in the finder's
       stage 2 or segment register would leave no pulse, and the beat would
       never be accepted.
     - medium
     - Not a fault of the RTL. An error never clears the finder's
       registers, a level error lies behind any mark already made, and the
       mapper drops a marked segment with its pulse in an abort. Assertions
       now check that the mark lies in exactly one register until its
       pulse, that a marked piece never waits with stage 2 free, and that
       an abort drops a marked segment at once (commit c643835, section
       3.4). Each failed on an altered copy of the RTL.
     - The assertions, in every run, and ``+test=errors``, the sweeps
       ``lvl sweep``, ``rebuild 530`` to ``552`` and ``lvl fault 1180`` to
       ``1203``, each with a watchdog on the acceptance. Only
       ``rebuild 550`` drops a marked segment in an abort.
   * - 4
     - A core reset while a beat is held, with the source still offering
       it after the release, would copy it as rows 0 to 255 of the
       restarted page.
     - medium
     - A gap in the text. The held beat is never accepted, the source must
       withdraw it, no selection beat is copied before R5, and the first
       transfer is at R6 (section 6.2, Interface 5.3).
     - ``+test=resets``, the 30 ``held reset`` pages, whose reset moves
       one edge a page from the copy to one edge past the transfer
   * - 5
     - With a 3-cycle value read the credit loop seemed to need 9 cycles,
       so 8 credits would give 0.89 takes per cycle.
     - medium
     - Not a fault. The packer takes an entry on arrival when its queue is
       empty, so the loop is 8 cycles and 8 credits sustain one take per
       cycle. The loop is derived in section 3.6, and no take waited for a
       credit over the take phase.
     - ``+test=workload``, ``take_rate`` 0.992
   * - 6
     - The verification section excluded measurements taken while an
       earlier page is open, carried release 1.0 figures, and section 3.4
       cited figures that section 8.2 lacked.
     - medium
     - Section 8.2 now gives the measured figures with 4 chunks. Section
       11 is left to the testbench's author.
     - ``+test=workload``, ``+test=latency``
   * - 7
     - The bound of 14 on ``sparse_cycles`` fails for a row at position
       128 over value runs of 32 values (about 16 cycles).
     - note
     - A fault of the text. The sparse phase's pages are defined in
       section 8.2, and the bound is stated for them alone.
     - ``+test=workload``, ``sparse_cycles`` 12.70, and the two pages of
       the case, ``sparse_mid_cycles`` 14.05 against 16
   * - 8
     - "3 cycles after TVALID rises" could not be checked on an idle input,
       behind a held write, or for back-to-back beats.
     - note
     - A fault of the text. The wait counts from the first cycle in which
       the beat can be copied, with 1 cycle more on an idle input
       (sections 3.4, 5.3, 8.1).
     - ``+test=latency``, pages flagged EMPTY_TIMED (``zero_after_idle``,
       ``zero_b2b``, ``skip_by_line`` and the three halves pages). The
       testbench cannot see an idle input, so it allows one cycle more on
       any offer that does not follow a transfer.
   * - 9
     - Rows 250 to 260 selected across a line edge give a beat of 6 slots
       by the drain rule, against the text.
     - note
     - A fault of the text, which now gives the case (section 3.8).
     - ``+test=latency``, drain check
   * - 10
     - An output stalled until the acceptance edge can hold earlier takes
       in the packer's queue, giving about 16 to 17 cycles.
     - note
     - A fault of the text. ``m_out_tready`` must be 1 from 12 cycles
       before the acceptance, derived from the credit loop (section 8.1).
       A copy of the testbench that stalled the output until each
       acceptance measured 8 to 11 cycles, and showed that a sink must not
       hold the output for a selection acceptance (Interface 2.3).
     - ``+test=latency``, the four ``ready_late`` pages, with the output
       released at the acceptance edge
   * - 11
     - The acceptance of a beat of a page in error was stated three ways,
       which differ for a bad value run header at run 550 of 600.
     - note
     - A fault of the text. One rule stands: a beat with a bit set is
       accepted after its mark's pulse, or when the finder leaves the
       page's walk. A value error does not end the walk (section 3.4,
       Interface 2.1 and 5.4).
     - ``+test=latency``, no-take pages, and ``+test=errors``, page
       ``val hdr run 550``
   * - 12
     - "The builder drops it in one cycle" read as if the held line's
       segment end were dropped, so no segment would start at the row.
     - note
     - A fault of the text. The end is kept without a change of value,
       and stage 2 never merges a marked piece, which an assertion checks
       (section 3.4).
     - The assertion, in every run
   * - 13
     - The bound is met by moving the wait before the handshake, so the
       time from offer to output is unchanged (about 1,990 cycles for
       ``rep64_bp_row250``).
     - note
     - The specification now states that the bound counts from the
       acceptance and that the wait moves to the source (section 8.1).
     - ``+test=latency`` prints each wait

6 Deferred Acceptance, Review of the Direction
==============================================

Before the specification of section 5 was written, the direction itself
was reviewed by reading the requirements, the specification as built, the
Selection Path Redesign with its two reviews, the RTL and the testbench.
Nothing was run. The review found that the direction can meet the bound
with a counted path of 12 to 16 cycles, and it found the faults below,
which the specification answers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A beat that never yields a take would never be accepted: a page
       with a level header error and a selected row behind it, a legal
       300-row page with padding bit 144 of beat 1 set, and a selection
       beat past the page's end with a bit set.
     - serious
     - A beat with no bit set passes at once, and a beat with a bit set
       passes after its mark's pulse or when the walk of its page ends
       (section 3.4, Interface 2.1 and 5.4). Padding bits give no slot
       and no error.
     - ``+test=latency``, the 15 no-take pages, each held to close and to
       have its selection accepted, with ERROR as stated
   * - D2
     - One beat is visible at a time, so on sparse lines each beat with a
       selected row pays the search, the walk and the handshake, about
       580 cycles for 64 lines against about 130.
     - serious
     - A deviation of the design, stated with its figures: about 12
       cycles per beat with a selected row and 2 per beat with no bit set
       (sections 3.9, 8.1, 8.2).
     - ``+test=workload``, ``sparse_cycles`` 12.70 against 14
   * - D3
     - A drain check that fails the next slot sooner than the drain gap
       would reject the partial beat carrying a line's first slot.
     - medium
     - No operation is held for an acceptance, so no such beat arises
       beyond the line-edge case of section 3.8, and the drain check is
       unchanged.
     - ``+test=latency`` and ``+test=workload``, drain check
   * - D4
     - Holding each line's first take for the ready would cost 2 cycles
       per line edge (``take_rate`` 0.96), and a segment across a line
       edge could deadlock a rule keyed to a take that starts in the beat.
     - medium
     - No take waits for the ready. The held line's first selected row
       starts a segment of its own where the row before it is selected
       (section 3.4).
     - ``+test=workload``, ``take_rate`` 0.992, and the latency pages
       ``landing_edge_bp`` and ``landing_edge_rle``
   * - D5
     - With only row 250 of a repeated column selected, ``s_sel_tready``
       is low for about 1,975 cycles, and the wait was stated nowhere.
     - note
     - The wait from offer to transfer, and the source and sink rules,
       stand beside the bound (section 8.1, Interface 2.1 and 2.3, and the
       integration notes).
     - ``+test=latency`` prints each page's wait
   * - D6
     - The counted path is 12 to 16 cycles, not 9, once the 3-cycle value
       read and the ready register are counted.
     - note
     - The count is derived stage by stage with the ready registers, a
       page's first line and the partial-beat wait: at most 14 cycles,
       against the 18 that the latency run allows (section 8.1).
     - ``+test=latency``, worst page 11 cycles

7 Clock Gating Review
=====================

The clock gates of the SRAMs and register groups (Harstad-SKD
Specification, sections 5.3.1 to 5.3.4) were reviewed before their RTL is
written, by working concrete cases through the text. The review read the
requirements and the specification only, at commit 8b48c26, namely
sections 4, 5.1 to 5.4, 6 and 7, and sections 2.10, 3, 8.1, 9.2, 9.4, 10.2
and 11.3 to 11.5 where these rely on them. Cell figures are taken from the
platform's RVT Liberty views of the ICG and buffer cells and from the
macros' views, at 26 fF of load and 50 ps of input slew unless stated.
The findings are given below, each with its status after the RTL of the
SRAM and register group gates and the specification that describes it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Conclusion
     - Status
   * - 1
     - Each SRAM gate is tapped on the net that drives the register leaf
       buffer nearest the macro's clock pin. The registers next to the
       pins are the read data and interface registers of the macro's
       owner, and this change moves many of them behind ``u_read0_gate``,
       ``u_table_gate``, ``u_data_gate`` and ``u_copy_gate``. If the tap
       is chosen by distance, as the sentence allows, the gate of
       ``u_select_buf0`` can hang below ``u_copy_gate`` (16.4% duty),
       which is closed while a beat is held. A line read back from the
       buffer during that wait (``b2b_beat3``, section 11.3) then gets no
       edge, and ``pending`` takes the line read before it. Likewise ``u_level_buf0`` below
       ``u_data_gate`` (1.05%) loses a line write, because that enable
       has no write term. The 100% duty now and the 22.87 mW of section
       5.3.4 also hold only if every tap of release 1.1 is free-running
       (level buffers below ``u_cg_level`` would draw 2.70 mW, not 4.57).
     - serious
     - The tap must be a net of the free-running tree with no gate above
       it, and the flow must fail where a macro's clock pin has any gate
       in its fan-in but its own. The tap, its distance and the arrival
       against the launching registers are to be given for each macro
       and revision, with the tap of release 1.1 that the power figures
       assume.
     - Open for the flow. The specification requires the tap on the
       free-running tree with no gate above it (sections 5.3.1, 5.3.3).
       The flow's check that fails on any other gate in a macro pin's
       fan-in, and the tap of each macro and revision, remain with the
       clock-tree scripts
   * - 2
     - At 26 fF ``ICGx5`` gives 82 ps of clock-pin slew at SS at any input
       slew, against 57 ps from today's ``BUFx8``. This is over both the
       60 ps of sign-off and the 55 ps of the flow. The requirements ask
       that the tree meet its clock-path slew limit at the slow corner, at
       every pin of the tree, clock pins included. Of the RVT gates only
       ``ICGx8DC`` meets 60 ps at SS (52 ps), with an enable setup of 115
       to 128 ps against 68 to 81 ps. The LVT ``ICGx8DC`` gives 42 ps with
       90 to 98 ps. Both load the tap net with about 5.6 fF (0.8 fF for
       ``BUFx8``). The value buffers' enable then falls to -97 to +5 ps
       (RVT) or -67 to +30 ps (LVT), and the selection buffers' to -26 to
       +45 ps or +4 to +70 ps. ``ICGx5`` followed by a buffer instead
       adds one buffer of lead on the enable, or its delay to the macro's
       clock, which hold at the macro pins (20 ps at FF) cannot take.
       The new register gates (``ICGx2``, kept from the repair tools)
       reach 60 ps at SS with about 7.7 fF of load.
     - serious
     - State the slew limit that applies at SS to macro clock pins. Use
       ``ICGx8DC`` (the LVT cell, if section 7.2 allows it for clock gates)
       and register the value buffers' read request one cycle earlier now,
       reviewed as a change of the indexer's timing, rather than as a
       fallback after repair. Re-derive the selection buffers' enable. Give each register gate a load under 7 fF (one nearby
       buffer) or a larger cell.
     - Closed by the RTL: the wrapper's ``DRIVE`` parameter gives the SRAM
       gates ``ICGx5`` in the netlist, 52 ps at the pin at TT against
       sign-off's 60 ps at TT, and the flow swaps nothing. The constraints
       set no clock-path maximum transition, so the slow-corner clause does
       not apply, and the 82 ps at SS is stated (section 5.3.1).
       ``ICGx8DC`` is not used, because its setup would cost the value
       buffers' enable about 50 ps. The register gates' first load is left
       to the tree builder
   * - 3
     - ``u_held_gate`` opens on ``take_valid and take_read``, while section
       3.6 has the skip cycle read the line of the new position. Take a
       bit-packed run of width 32. A skip of 15 values lands at bit 480,
       and its cycle reads line 1. The next take of 4 values covers bits
       480 to 607 and reads line 2, so it needs line 1 in ``held``. With
       loads on takes alone, ``held`` still holds the line of the last
       take (line 0), and the slot at bit 480 is wrong. The enables of
       the skid entries, ``line_data`` and ``fifo_entry`` are likewise
       given without the load conditions that they replace, so none of
       them can be checked from the text.
     - serious
     - For each group, state the present load condition in the terms of
       sections 3.2 to 3.7 beside its enable. The enable of ``held`` must
       include every line read that reaches the funnel shifter (the skip
       cycle's read and any line fill). Each group gate is to be proved
       as section 11.5 proves the unit gates, against the unit clocked in
       every cycle. The testbench gets a page with a skip into a line
       and a take that spans into the next, at widths 32 and 10.
     - Open for the testbench page with a skip into a line and a take
       into the next, at widths 32 and 10, because the testbench is
       locked in this release. The rest is answered in section 5.3.2,
       which gives each group's load condition from the RTL beside its
       enable. ``held`` loads on ``take_valid`` and ``take_read``, which
       the skip cycle's fill read sets, so the case loads line 1 as
       before. Assertions check the enables in every testbench run, and
       the mutant proofs model each group gate as the clock enable it
       gives
   * - 4
     - Section 5.3 takes no enable from deep logic, yet the value buffers'
       ``ce`` passes about 23 cells and the selection buffers' 19 to 24.
       The stated loss at ``ENA`` is 86 to 115 ps. The expected column
       subtracts about 86 ps for the value buffers (67 ps to -20 ps), 100
       and 84 ps for the selection buffers, and at most about 94 ps for the
       level buffers and run tables. With 115 ps the value buffers reach -48 ps, not
       -20. When ``ce`` of a parser read-back is late at ``ENA``, the latch
       closes at 0 or resolves late, so ``u_value_buf2`` gets no edge or a
       narrow late one, while ``ce_in`` still meets its own check by
       67 ps. The parser then takes the line of the previous read.
     - serious
     - Give the loss for each macro (its lead and input slew), or use
       115 ps throughout. Restate the rule of section 5.3 as a slack at the
       gate's ``CLK`` at SS that every gate enable must meet after
       synthesis. Together with finding 2 the registered read request is
       the plan, decided before the RTL.
     - Closed by sections 5.3 and 5.3.1: every enable must meet the gate's
       setup at its ``CLK`` at SS after repair, and the table counts
       115 ps throughout (value buffers -48 to +24 ps), left to the flow's
       setup repair. The read request is not registered, because a flop
       with the same cycles of ``ce``, ``we`` and ``addr`` would need the
       parse step at its input. The slack at ``ENA`` is read in the next
       full run
   * - 5
     - The enable of ``u_line_gate`` (18 cells from ``parse_half_q``, 42 ps
       at the registers in run r33) loses about 100 ps at the gate, so it
       is near -58 ps. The gate is kept only if repair closes it. The RTL
       (gate or hold multiplexers), the equivalence with it and the
       0.74 mW of section 5.3.4 would then be settled only after layout.
     - medium
     - Decide before the RTL. Either the line registers stay on the
       free-running clock and the estimate becomes about 32.3 mW, or
       ``capture_cur`` and ``capture_nxt`` are registered a cycle ahead as
       a reviewed change of the indexer.
     - Closed by the RTL: ``u_line_gate`` is not built, and ``line_data``
       stays on the free-running clock (section 5.3.2), since
       ``capture_cur`` and ``capture_nxt`` cannot be registered a cycle
       ahead, as for finding 4
   * - 6
     - Section 6.1 clears every flop but the port flops with the logic
       reset, and section 5.3.2 says that no register of the twelve groups
       has a reset. Take a core reset alone with the value input idle.
       ``s_val_tready`` is cleared at E3, so the skid gates pass no edge at
       E4, and ``line_read_done`` and ``desc_read_done`` are 0, so the
       read gates pass none either. The registers keep their values
       through the reset, which section 6.1 forbids. If any of them has a
       reset in the RTL, its gate drops it, as the unit gates once did
       (section 1, finding 9).
     - medium
     - Section 6.1 must list the registers without a reset (the twelve
       groups and the packer's data), and the RTL gives them none. A
       register of a gated group that needs a reset brings the logic reset
       into its gate's enable. The four-state simulation then shows that no
       control output depends on them.
     - Closed: no register of the seven groups built has a reset in the
       RTL, so no enable needs the reset term, and section 6.1 now lists
       the data registers without a reset. The skid gates of the case are
       not built. The four-state simulation (``make xprop``) passes with
       the gates
   * - 7
     - The hold slack at the macro pins (20 to 61 ps at FF, run r33) was
       measured with the launching registers on the branches of release
       1.1. By sections 3.4 and 9.4, ``head_data`` drives the selection
       buffers' write data, and it moves behind ``u_copy_gate``. As a port
       register that branch may lie up to 58.8 ps from the mean. A branch
       25 ps early at FF against the selection gate's output leaves about
       -5 ps at ``wd_in`` if the least slack is there, and a selection line
       is written wrongly.
     - medium
     - State the launching registers of each macro and their gates. The
       tree must place them no earlier than the macro's clock at FF, and
       the hold figures are to be re-derived after the tree, for both
       revisions.
     - Closed by section 5.3.1, which lists the launching registers of
       every macro: none is behind a new gate, and ``head_data`` stays
       ungated as a port register. The hold at the macro pins is read
       again after the tree in the next full run, on both revisions
   * - 8
     - Section 7.1 clocks the port registers of an interface from one
       balanced branch, within 59 ps of their own mean. Section 5.3.2 asks
       58.8 ps from the core clock's mean. After the change ``s_sel`` has
       port registers below ``u_copy_gate``, ``u_cg_mapper`` and the
       free-running tree. With the copy registers at +55 ps and
       ``select_port_open`` at -55 ps, section 5.3.2 passes, while the
       port mean is about +53 ps and the open flop lies 108 ps from it.
       Where the skid entries and the level beat keep a load enable from
       ``s_val_tvalid`` (514 flops) and ``s_lvl_tvalid`` (257), as section
       5.3.2 provides, these pins also have logic ahead of their flops,
       which section 7.1 does not list.
     - medium
     - One definition, that of section 7.1, over every flop that a port
       reaches or leaves, gated or not, at each corner that sign-off
       times. The budgets of ``s_val_tvalid`` and ``s_lvl_tvalid`` are to
       be derived as that of ``m_out_tready`` is.
     - Closed: no port register is behind a group gate (section 5.3.2),
       section 7.1 gives the one definition of port skew, over every flop
       that a port reaches or leaves at every corner and mode, and it
       lists the ``tvalid`` load enables with their slacks of run r33
       (52.3 and 29.5 ps at SS)
   * - 9
     - The budget of ``m_out_tready`` in section 7.1 (about 250 of 671 ps)
       counts from the port registers' clock. The output register's gate
       receives its clock about 155 ps earlier (section 5.3.2), so from
       that clock the path uses about 405 of its 671 ps.
     - note
     - Count the gate's lead in every budget that ends at a gate enable.
     - Closed by section 7.1, which counts the output gate's lead (about
       405 of 671 ps) and applies it to every budget that ends at a gate
       enable
   * - 10
     - Six group gates lie below unit gates, and none is required to open
       only while its unit gate is open. For example page k+2's first beat,
       with no bit set, waits in the skid register until page k closes in
       the finder (section 2.10), with ``s_sel_tvalid`` low after its
       transfer. Its ``summary_write`` then falls in the cycle after the
       close, where ``u_cg_mapper`` is open only if the finder counted as
       busy in the cycle before.
     - note
     - State that the enable of each of ``u_beat_gate``, ``u_data_gate``,
       ``u_copy_gate``, ``u_summary_gate``, ``u_queue_gate`` and
       ``u_held_gate`` implies that of its unit gate, and assert it in the
       RTL.
     - Closed by the RTL: top-level assertions check that the enables of
       ``u_data_gate``, ``u_summary_gate``, ``u_queue_gate`` and
       ``u_held_gate`` imply their unit gates' in every testbench run,
       the case's page included. ``u_beat_gate`` and ``u_copy_gate`` are
       not built
   * - 11
     - The flow's own shift timing passes no edge through a gate
       (section 1, finding 13). With the change it sees only the 525
       free-running registers, against 2,183 registers and the ten macros
       before, so hold across the new branches in shift is first timed at
       sign-off. ``scan_en`` is held constant in both modes, so its change
       at the 39 gates, where it is latched, is never timed. A ``scan_en``
       that falls close to an edge with ``clk`` already at 850 MHz can
       give a runt pulse at a gate's output.
     - note
     - State that ``scan_en`` changes only at the shift rate, and time the
       shift mode of the flow with ``scan_en`` set as sign-off sets it, or
       give a written reason for leaving it.
     - Closed by section 5.4: ``scan_en`` changes only at the shift rate
       or with the clock stopped, and the flow keeps ``scan_en`` free in
       shift because OpenSTA passes no edge through a gate with SE at 1,
       so the gated branches are first timed in shift at sign-off
   * - 12
     - The expected 31.5 mW is 56.70 less the two savings (20.49 and
       4.57 mW) and the buffers (0.14 mW), plus the gates. By the method of
       section 5.3.4 (Liberty at TT), it holds 2.38 mW of macro clock power
       and no term for the stated 18.0 mW of macro power, so "of which
       18.0 mW" does not follow. The 20.5 mW saving comes from the
       abstract views, which charge 1.345 pJ per edge whatever ``ce_in``.
     - note
     - Say what sign-off's figure holds, and that the silicon saving
       depends on the macro's clock energy without an access. The
       workload run is to report each gate's duty, since no port shows a
       gate left open.
     - Closed by section 5.3.4: sign-off adds the stated 18.0 mW to the
       Liberty power, the 20.5 mW saving rests on the abstract views, and
       the silicon saving depends on the macro's clock energy without an
       access. The duties come from a probe bound to the testbench's
       workload run, since the locked testbench cannot print them

Findings 2 to 6 and 10 were answered before the register group gates were
written, and the RTL follows those answers. Findings 7 and 8 are answered
in the specification, and finding 1 stays open until the clock-tree
scripts enforce its rule. Findings 9, 11 and 12 are corrections of the
text and are made.
