===================================================================
r44 Level Page Start and STATUS.BUSY after a Short Selection Page
===================================================================

Two statements of the documents at commit f780c8b were false of the
block. The wait before a selection beat's transfer was given as at least 23
cycles after the page's last level beat, with the level decoder's page start
at 15 or more cycles, and STATUS.BUSY was given as 0 once a page has closed
on the output. This run measured both on the RTL of the freeze (1c94fa3,
unchanged at f780c8b), traced the cause in the level decoder, and set the
figures that the specification, the interface and the integration notes now
give. No RTL, testbench or layout changed.

1 Method
========

A bench outside the repository (Verilator 5.046, behavioural clock gates,
the repository's SRAM models) resets both domains before each page, sends
the value page, waits 20 cycles after its TLAST, sends the level page and
offers the first selection beat in the cycle after the level TLAST
transfer, with ``m_out_tready`` at 1. It records the edge of each transfer,
the edge at which the level decoder's chunk register first holds a chunk,
and the busy flag of every unit after the output TLAST. Three further sets
ran without the resets between pages, with 0, 3 and 40 idle cycles
between a page's output TLAST and the next value page. The selection holds
row 0 alone unless the table says otherwise.

Four directed pages of 16 entries, with repetition levels only (rows of
two), no levels, definition levels only and both (rows of two), gave 22,
23, 26 and 27 cycles:

.. code-block:: text

   PAGE 0 run 8 chunk0 14 chunklast 16 ... d_lvl 22 ... err 00
   PAGE 1 run 8 chunk0 15 chunklast 15 ... d_lvl 23 ... err 00
   PAGE 2 run 8 chunk0 18 chunklast 19 ... d_lvl 26 ... err 00
   PAGE 3 run 8 chunk0 19 chunklast 20 ... d_lvl 27 ... err 00

2 Level Page Start
==================

The level decoder starts a page only once its last beat is written, so the
first 7 edges after the TLAST transfer are fixed: two line writes, the
half's full flag, the page state, the header line's read (request, macro,
register) and the header check. The repetition parser holds the header's
lines and makes its first piece at edge 8 (RLE) or 9 (bit-packed). The
definition parser learns its section's place only at the check, reads the
length word's lines at edges 10 and 11, and takes the word at edge 11, or
12 when the word spans the two lines, and its first piece follows 1 or 2
edges later. A zipper head takes each piece one edge after it is made, the
zipper's chunk register, the four-entry queue and the output register add
3 edges, and the chunk enters the segment finder one edge later. A first chunk that is also the page's last waits for both
parsers to settle at their section ends, and each section may hold up to
7 levels past the page's last entry in runs of one level. The transfer
followed the chunk register by 9 edges in every page measured, which is the
finder's chunk register and the 8 stages that the specification lists after
the forwarded line.

.. list-table:: Transfer after the last level beat, row 0 alone
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level sections
     - Pages
     - Transfer (cycles)
     - First chunk not the last
   * - none
     - 3,691
     - 23
     - (one chunk)
   * - repetition only
     - 14,962
     - 21 to 29
     - 21 to 22
   * - definition only
     - 15,175
     - 25 to 33
     - 25 to 26
   * - both
     - 83,692
     - 25 to 34
     - 25 to 27

The pages are 80,000 drawn at random (E up to 9,000, every width, RLE,
bit-packed and mixed runs, 0 to 7 levels past the last entry), 27,659 that
enumerate the longest family (first runs covering the page, 0 to 7 runs of
one level past its end on each side, every width pair, E of 1, 2, 5, 7, 8,
9, 63, 64, 200, 8,191 and 8,192) and 14,000 without resets between pages. 4,139
pages over a size limit closed with LIMIT and are left out. Every other page
returned the slots of row 0. The longest, 34 cycles, is a page whose
definition length word spans two lines, whose definition section is one
bit-packed group and seven runs of one level, and whose first chunk is its
last. The enumerated set and the first 20,000 random pages gave the same
figures on a copy of the RTL with ``LANES`` at 8.

The specification now gives the page start as 13 to 26 cycles, by section
layout, and the transfer as 21 to 34 cycles after the last level beat.
With a selected row 1 to 255 and row 0 unselected in the same chunk, a flat
page gave 24 cycles: the unselected piece ahead of the row, which the
builder row of the table already counts.

3 Rows That Join the Marked Segment
===================================

With row 0 and the rows after it selected, stage 2 adds each following
piece to the marked segment while the pieces arrive back to back and stay
alike in definedness, and the segment leaves only at the first change. This
is not a page-start effect, but it made the same sentence false, so the
table of the specification's section 8.1 now lists it. A level page of 600
single-entry rows, each level in its own RLE run, gave:

.. list-table:: Transfer after the last level beat, rows 0 to n-1 selected
   :header-rows: 1
   :widths: 40 20 20 20

   * - Definition levels
     - n = 1
     - n = 50
     - n = 256
   * - none
     - 21
     - 70
     - 277
   * - every entry defined, runs of one
     - 25
     - 74
     - 281
   * - every third entry null
     - 25
     - 26
     - 26

Run r45 later found that the first row's own later pieces join the segment
too whenever the row after it is selected, which these single-entry rows
did not show.

4 STATUS.BUSY after a Short Selection Page
==========================================

A page of flat entries with DW 2, MD 3, about 30% nulls in mixed runs and
every row selected closed with SEL_LENGTH at the selection's TLAST. The
level decoder's busy then stayed 1 while it read the rest of the page, and
the segment finder's for 3 cycles more, taking the page's remaining chunks.
No other unit was busy after the close.

.. list-table:: Busy after the output TLAST
   :header-rows: 1
   :widths: 40 20 20 20

   * - Page
     - Level decoder
     - Segment finder
     - Other units
   * - 2,000 entries, 2 of 8 selection beats
     - 106 cycles
     - 109 cycles
     - 0
   * - 16,000 entries, 1 of 63 selection beats
     - 1,297 cycles
     - 1,300 cycles
     - 0
   * - Both pages with their full selection
     - 0
     - 0
     - 0

The interface's STATUS.BUSY row now includes this case.

5 Not Checked
=============

The bench is not committed, and no testbench run covers these figures.
Pages behind an earlier page in flight, value pages that end after the
level page and ``m_out_tready`` at 0 were not measured. The 26-cycle bound
rests on the trace above and the enumerated family, not on a proof.
