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
     - The level decoder runs ahead and keeps running counts at every chunk
       for at least 256 entries (section 3.3). This holds for about one
       entry per row; case 5 below is open.
     - ``+test=latency``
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
     - open
     - Needs running counts for the next 256 rows however many entries they
       hold. Not built; the 32-chunk crossing queue brings the case from
       145 to 115 cycles.
     - ``+test=latency`` measures it; ``select_latency`` is on the pending
       list
   * - 6
     - A selected row behind several empty windows and many value runs
       costs one cycle per window and per run, 22 cycles with runs of 50
       and 43 with runs of 8.
     - open
     - Partly fixed: the finder now searches the whole 256-row line at
       once, so empty stretches cost no window cycles. The value run index
       by cumulative count is not built, so each skipped run still costs a
       cycle (24 cycles with runs of 50, 45 with runs of 8).
     - ``+test=latency`` measures it; ``select_latency`` is on the pending
       list
