=============================================
r45 Later Pieces of the Marked Segment
=============================================

The documents at commit 470e78e priced the wait of a beat whose first
selected row has nothing ahead of it as the page's start plus one cycle for
each piece of the selected rows that follow the row in its line. That
leaves out the first row's own later pieces. This run measured the wait on
the RTL of the freeze (1c94fa3, unchanged at 470e78e), traced the rule in
the segment finder, and set the words that the specification, the
interface, the integration notes and the README now give. No RTL, testbench
or layout changed.

1 Method
========

The bench of run r44 (outside the repository, Verilator 5.046, behavioural
clock gates, the repository's SRAM models) resets both domains before each
page, sends the value page, waits 20 cycles after its TLAST, sends the level
page and offers the first selection beat in the cycle after the level TLAST
transfer, with ``m_out_tready`` at 1. The figure is the cycle of the first
selection beat's transfer, counted from the level TLAST transfer. Every page
below returned the slots of its selected rows with no error.

2 Rule in the Segment Finder
============================

Stage 1 of the segment builder makes one piece per cycle: a level chunk, or
the part of one up to the next selection change. The piece that starts at
the held beat's first selected row carries the mark and opens a segment in
stage 2. A piece closes its segment when it ends at a selection change. If
the row after the first selected row is an unselected row of its line, the
marked piece ends there (its chunk's row end or the change itself bounds
it), so the segment leaves at once and the row's later entries form
segments of their own that the transfer does not wait for. Otherwise the
marked piece does not close. Stage 2 then merges every following piece
that arrives back to back with the same selection and the same
definedness, one per cycle: first the row's own later pieces, whose chunks
start no row and are taken whole, then those of the selected rows after
it. The segment leaves with the piece that ends at the next unselected row,
in the same cycle, or one cycle after its last piece when a change of
definedness, a gap in the pieces or the line's end stops it. The next line
cannot be walked first, since its beat is offered only after this
transfer. The first selected row at a line's last row therefore takes its
own later pieces in as well, whatever the next line holds.

3 Directed Pages
================

The level pages hold every level in an RLE run of its own, with a
repetition section (RW 1) and, where given, a definition section (DW 1, MD
1).

.. list-table:: Transfer after the last level beat
   :header-rows: 1
   :widths: 52 16 16 16

   * - Page and selection
     - k = 32
     - k = 100
     - later pieces
   * - row 0 of k entries, rows 1 to 40 of one; row 0 alone
     - 21
     - 21
     - none
   * - the same, rows 0 and 1
     - 53
     - 121
     - k - 1, then 1
   * - the same, rows 0 to 3
     - 55
     - 123
     - k - 1, then 3
   * - the same, rows 0, 2 and 3
     - 21
     - 21
     - none

.. list-table:: Transfer after the last level beat, further pages
   :header-rows: 1
   :widths: 70 30

   * - Page and selection
     - Transfer (cycles)
   * - 255 rows of one, then row 255 of 1 entry; row 255 alone
     - 277
   * - the same with row 255 of 32 entries, 256 rows or 300 in two lines,
       with or without row 256 selected
     - 308
   * - 300 rows of one with row 254 of 32 entries; row 254 alone
     - 275
   * - the same, rows 254 and 255
     - 308
   * - row 0 of 26 entries, the first 12 defined, DW 1; row 0 alone
     - 25
   * - the same, rows 0 to 3
     - 37
   * - 300 rows of two entries; row 0 alone
     - 21
   * - the same, every row selected
     - 533
   * - 300 rows of one entry, rows 0 to 255 selected
     - 277

Each joining page is the page start plus one cycle per later piece up to
the segment's end, plus one cycle when the segment ends other than at an
unselected row: 53 and 55 are 21 + 31 + 1 and 21 + 31 + 3; 37 is 25 + 11 +
1, the definedness change at entry 12 ending the segment; 533 is 21 + 511 +
1, the line's 512 chunks ending at the line's end. Row 255 of 32 entries
adds its 31 later pieces to the 277 of a one-entry row 255.

4 Random Pages
==============

12,000 random pages (E up to 3,000, every level width, RLE, bit-packed and
mixed runs, rows of one, two, random and long lengths, a long first row, 0
to 7 levels past the last entry) ran twice: with row 0 alone, giving the
page start, and with rows 0 to j, j drawn from 1, 3, the last row and
random. 558 pairs over a size limit closed with LIMIT and are left out.
For each pair the bench outside counted the level units (RLE runs and
bit-packed groups of eight, on either section) that start after entry 0
and before the end of the stretch: the first unselected row, the line's
end or the first change of definedness, whichever comes first. On all
11,442 pairs the wait with rows 0 to j was at most the page start plus
that count plus 1, and equal to it or one less on 9,525. The largest
addition was 1,813 cycles.

5 Not Checked
=============

The bench is not committed, and no testbench run covers these figures.
Pages with rows ahead of the first selected row, pages behind an earlier
page in flight, ``m_out_tready`` at 0 and ``LANES`` other than 4 were not
measured. The bound rests on the rule of section 2 and these pages, not on
a proof.
