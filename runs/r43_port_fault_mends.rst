==================================================================
r43 Five Port Faults Mended, and the New Freeze Laid Out Clean
==================================================================

The block was driven at its ports with cases that follow the source and
sink rules of the Harstad-SKD Interface, section 2.3, on the RTL of commit
41c9671. Five faults showed, two of which stop the block. Each was traced
to its cause, mended in the RTL, and given a test in a new testbench run,
``+test=faults``, whose groups fail on 41c9671 and pass after the mends.
The mends make a new RTL freeze, which a clean clone of commit 1c94fa3
then laid out for both revisions (section 3).

1 Faults and Mends
==================

The table gives each fault, its cause and its mend. The commit messages
give each trace in full.

.. list-table:: Faults found at the ports
   :header-rows: 1
   :widths: 18 42 40

   * - Fault
     - Cause
     - Mend (commit)
   * - Runs of a value page in error reach the next page, which stops or
       comes out wrong
     - The skip engine sent the page's run-end marker when its runs sent
       equalled the indexer's committed count, but the indexer still
       committed the seek run's descriptor in its error cycle, a table
       write pending at the error, or a result beside a load-side error.
       ``fetch_avail`` had no term for the marker already sent.
     - No descriptor is fetched once the marker is out (9bd28d3).
   * - A held line's first selected row after a selected row spanning two
       level chunks starts no segment, so the block stops or the latency
       reaches 20
     - Stage 1 took the kept end at any chunk whose row end equalled the
       line's first row, although the row before could go on into the next
       chunk, and stage 2's ``merge`` had no term for a marked piece.
     - The kept end is taken only at the entry that starts the line's
       first row, and a marked piece is never merged (c9396d1).
   * - The first-take pulse comes before the skip engine takes the
       operation, so a null first row waits 162 cycles for late values
     - The mapper registered the pulse at the handshake into the skip
       engine's skid register, whose operation stage waits for the page's
       values.
     - The skip engine registers the pulse when its operation stage takes
       the marked operation (eb6c3b6).
   * - An RLE run whose value passes its section's end reports a header
       error and no overrun
     - The RLE value was checked on bytes past the end, and the overrun
       was reported only without a header error, on both inputs.
     - The overrun is reported from the run's extent beside any header bit
       (45f117d).
   * - STATUS.BUSY reads 0 while part of a level page has been accepted
     - The level decoder's ``busy`` did not count a half that holds part
       of a page.
     - ``busy`` also holds while the half has beats written or its count
       has wrapped (b4da1fe).

2 Tests
=======

The faults run (commits 739fbdc and d5b9887) sends one group of pages for
each case, each after a core reset, and holds every group to its slots,
its page closes, one ``s_sel_tready`` cycle per selection beat, the
latency limit of 18 cycles on its measured beats, its error bits and the
BUSY bit read over AXI4-Lite (tests/cases/faults/README.rst). The results
below were read from the run on the RTL of 41c9671 and with each mend
merged alone.

.. list-table:: Faults run on the faulty RTL and after each mend
   :header-rows: 1
   :widths: 24 46 30

   * - Group
     - On 41c9671
     - With its mend
   * - ``f1a``, ``f1b`` (fault 1)
     - next page never closed, 2 slots out; next RLE page: slot 2 got
       ``79``, expected ``b5``, then never closed; next bit-packed page
       never closed
     - pass
   * - ``f2_row255_556``, ``f2_row255_356``, ``f2_two_entry_514``
       (fault 2)
     - never closed, 389 slots out, selection beat 1 never accepted;
       latency 20 cycles, over 18; assertion "marked piece merged into the
       segment before it"
     - pass, latency 11
   * - ``f3_null_row0`` (fault 3)
     - latency 166 cycles from the acceptance of beat 0, over 18
     - pass, latency 11
   * - ``f4_val_rle_cut``, ``f4_lvl_rle_cut`` (fault 4)
     - ERROR reads ``04``, VAL_OVERRUN missing; ERROR reads ``01``,
       LVL_OVERRUN missing
     - pass, ERROR reads ``0c`` and ``03``
   * - ``f5_lvl_pause``, ``f5_pause_ahead`` (fault 5)
     - STATUS.BUSY reads 0 with the page open
     - pass, BUSY reads 1

With all mends merged (commit 1c94fa3), ``signoff run --only
lock,design,bench,coverage,mutants`` passed every item: the twelve runs
in 3.5 s of simulation with unchanged figures (``select_latency`` 11,
``take_rate`` 0.992, ``skip_cost`` 1.023, ``sparse_cycles`` 12.70), lines
98.8% and branches 98.6%, and mutants 29 of 30 and 18 of 20 in control
logic. The three survivors are those that ``make proof-mutants`` proves
equivalent (``level_head_shift``, ``level_stop_sides`` and
``packer_page_open``), and its 10 proofs passed.

The mends were also checked outside the repository, on copies of the
bench and RTL that are not kept: the eleven earlier runs at ``LANES`` 8,
the 8-lane case of fault 2 (600 flat rows with 4-bit definition levels),
30 seeds of about 70 pages each with value errors of five kinds (5 failed
before the skip engine's mend), 180 random pages with values 30 to 300
cycles late (latency up to 32 before the pulse's mend, 12 after), and
2,000 random cut or corrupted value and level sections against the model
(no error-bit mismatch from the overrun mend). The testbench cannot set
``LANES``, so no committed run covers 8 lanes.

``make proof-packer`` had stopped before its first proof since commit
c5a820f, because the proofs' text reader took the release 1.1 packer's
file name under ``rtl/``. With that mended (commit 47615de) its 5 proofs
pass and its 6 broken variants fail on the mended RTL.

Not changed, and left as found: the reference model does not check an
RLE count above 65,535 (a header error by the specification), names a
later bad header where the level count passes E+7 first, and gives
LVL_OVERRUN where the RTL gives LVL_HEADER for a definition section that
passes the page's end. No committed case reaches these.

3 Layout
========

A clean clone of commit 1c94fa3, with an empty build folder and an empty
HOME, ran ``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from 22:08
to 02:17 (4 h 9 min; the first 40 minutes beside the function checks and proofs of the mended RTL). The flow is that of commit ce8a2ea (the LVT tree, the clock
driver sizing until a round changes nothing, and the ECO's own hold cells
and slew repair by the timer's instance), which had not run clean before.
Then ``signoff run --release`` ran on each revision.

.. list-table:: Revision A and B by stage (slack in ps, setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Synthesized cells
     - 65,546
     - A's netlist
   * - Tree stage: branch target, leaf mean and skew (estimate)
     - 543.6, 537.1, 63.7
     - 554.1, 549.0, 63.5
   * - Clock driver sizing rounds, the last that changed a driver
     - 6 (still one upsized)
     - 4
   * - Setup and hold after the tree repair
     - +0.3, +7.9
     - +4.8, +7.2
   * - Global route: overflow, setup
     - 0, -26.5
     - 0, -26.7
   * - Detailed route
     - 0 violations, 2,468 s
     - 0 violations
   * - Extracted, before the ECO: setup, hold
     - -45.0, -8.2
     - -49.9, -1.9
   * - Routed leaf balance, buffers swapped to a faster Vt, rounds 1 and 2
     - 97, 7
     - 11, 2
   * - ECO's own hold cells, round 1
     - 2 (HB3xp67)
     - 2 (HB3xp67)
   * - After round 1 and round 2 (routed): setup, hold
     - -62.0, +4.6; +30.7, +5.2
     - +25.6, +3.8; +30.3, +5.2
   * - Final (flow session): setup, hold at FF
     - +30.7, +5.2
     - +30.3, +5.2

On A the first round's own hold cell before
``u_value_buf3.u_macro/addr_in[0]`` (11.8 ps short on the extraction)
was an HB3xp67 that the session read as adding 59.0 ps, and the route
left that pin at -62.0 ps of setup. The second round mended it by one Vt
swap. The ECO's setup check on its own hold cell reads the same estimates
as its choice of cell, so it cannot see this (a listed weakness).

.. list-table:: Sign-off and the project's checks against release 1.2 (run r39)
   :header-rows: 1

   * - Figure
     - A r39
     - A r43
     - B r39
     - B r43
   * - Verdict
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (28)
   * - With ``--release``
     - PASS (29)
     - PASS (28)
     - PASS (30)
     - PASS (29)
   * - Setup at SS, hold at FF (ps)
     - +31.0, +5.4
     - +30.7, +5.2
     - +30.0, +1.8 (SS)
     - +30.3, +5.4
   * - Scan shift setup at SS (ps)
     - +511.1
     - +520.6
     - +542.7
     - +541.3
   * - Power at TT (mW)
     - 34.05
     - 34.52
     - 33.63
     - 33.96
   * - Placed cells
     - 73,026
     - 73,468
     - 73,151
     - 72,727
   * - Drop VDD, VSS
     - 1.70%, 1.87%
     - 1.63%, 2.15%
     - 1.15%, 1.25%
     - 0.90%, 1.25%
   * - Clock-pin slew at TT (ps)
     - 48.5
     - 46.7
     - 49.7
     - 37.7
   * - Port-register spread (ps, limit 58.8)
     - 32.0
     - 25.0
     - 31.6
     - 19.7
   * - Mean insertion at SS, clock-tree script (goal 505.7 and 502.5 ps)
     - 585.1
     - 473.0
     - 600.5
     - 479.3
   * - Core-clock skew at SS, clock-tree script (limit 80 ps)
     - 66.4
     - 51.2
     - 69.5
     - 51.8
   * - Tree hold cells (limit 2,000)
     - 1,278
     - 1,240
     - 1,268
     - 845
   * - Die (um)
     - 167.778 x 268.380
     - 167.832 x 268.650
     - 146.934 x 268.380
     - 146.934 x 268.650

The project's eight steps passed on both revisions (views and their
read-back, ``xprop``, ``scan-sim``, ``vt-mix`` with 2.35% and 1.56% SLVT,
the clock-tree script at SS, TT and FF in both modes, and the final
floorplan). ``lock`` read as not applicable in the clone, which has no
locked folder beside it. The die follows the synthesized cell area, which
the mends moved across a row: A's is release 1.1's again.

This run is release 1.3. It meets every goal of release 1.2, the mean
insertion at SS included, which release 1.2 missed.
