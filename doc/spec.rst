=====================================================
Harstad-SKD Selective Skip Decoder: Specification
=====================================================

1 Design
========

Harstad-SKD is the selective skip decoder of one decode tile of a columnar
scan accelerator. It takes a column page on three 256-bit AXI4-Stream inputs
(levels, values and a row-selection bitmap) and returns, in order, only the
entries of the selected rows as 32-bit values with a null mask. Rows that are
not selected cost time by the run and not by the value, because the decoder
never expands a level or value run that it does not deliver.

The block is one flat level, ``harstad_skd``, built in ASAP7 at 850 MHz with
about 50,000 placed cells and ten SRAM macros. It is delivered twice.
Revision A has its own outline, and revision B takes the same scan-inserted
netlist into an outline that is narrower by a full-height strip on the east
side, with every west, north and south pin where A has it.

Figures marked as estimates rest on the cell area before synthesis or on the
typical-only SRAM views. They are replaced by measured figures as the flow
produces them.

2 Function
==========

2.1 Page model
--------------

A page arrives on all three inputs, and each input ends the page with TLAST.
Page k of the output is formed from page k of each input. The terms below
are used throughout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Term
     - Meaning
   * - entry
     - One position of the level streams. A page has E entries (1 to 65,535).
   * - row
     - A row starts at each entry whose repetition level is 0 and holds the
       entries up to the next row start. The page's first entry must start
       a row.
   * - defined
     - An entry is defined when its definition level equals the page's
       maximum definition level MD. With a definition level width of 0 every
       entry is defined.
   * - value index
     - Defined entry number v (from 0) takes value v of the value section.
   * - slot
     - Every entry of a selected row gives one output slot in entry order.
       The slot holds the entry's value, zero-extended to 32 bits, when the
       entry is defined, and otherwise value 0 with its null bit set.

Every page carries its own settings in band (level widths and MD in the
level page header, the value width in the value page), so no column setting
is a register, and each buffer half keeps the settings of the page that it
holds. The reference for every check is the full decode of the page,
filtered by the selection.

2.2 Byte and bit order
----------------------

Byte k of a beat is ``tdata[8k+7:8k]``. A page's byte stream is bytes 0 to
31 of beat 0, then bytes 0 to 31 of beat 1, and so on. Multi-byte integers
are little-endian. Bytes after the last byte that a page uses are padding
and are ignored, and the page's size limit counts them. The inputs have no
TKEEP.

2.3 Hybrid encoding
-------------------

Levels and values use the RLE/bit-packed hybrid encoding. A section is a
sequence of runs of width w, and every run starts with a header, an unsigned
LEB128 varint of at most 3 bytes (7 bits per byte, bit 7 set on every byte
but the last). The two kinds of run are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Header bit 0
     - Run
     - Contents after the header
   * - 0
     - RLE
     - count = header >> 1 (1 to 65,535), then the repeated value in
       ceil(w/8) bytes, little-endian
   * - 1
     - bit-packed
     - groups = header >> 1 (1 to 8,191), then groups x 8 values of w bits
       in groups x w bytes

Bit-packed values are packed LSB first. Value i of a run occupies bits
[i*w + w-1 : i*w] of the run's data taken as one little-endian bit string,
in which bit b is bit (b mod 8) of data byte (b div 8). A level of width 1 to
4 is held in one byte in an RLE run.

The following are header errors of the input concerned: a varint longer
than 3 bytes, a count or group count of 0 or above its range, and an RLE
value with bits set above w. A run whose bytes pass the end of its section
is an overrun error.

2.4 Level page
--------------

The level input (``s_lvl_``) carries an 8-byte header word, then the
repetition section and the definition section, each preceded by its byte
length. The layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bytes
     - Field
   * - 0 to 1
     - entry count E (1 to 65,535)
   * - 2
     - repetition level width RW in bits 3:0 (0 to 4), bits 7:4 zero
   * - 3
     - definition level width DW in bits 3:0 (0 to 4), bits 7:4 zero
   * - 4
     - maximum definition level MD (0 to 15, below 2^DW, 0 when DW is 0)
   * - 5 to 7
     - zero
   * - 8 to 11
     - repetition section length LR in bytes (32 bits)
   * - 12 to 11+LR
     - repetition levels, hybrid encoding, width RW
   * - next 4
     - definition section length LD in bytes (32 bits)
   * - next LD
     - definition levels, hybrid encoding, width DW

A width of 0 means that every level of that kind is 0, and the section's
length must then be 0 (LVL_HEADER otherwise). A section length that passes
the level page's last beat is a LVL_HEADER error. A section of width above
0 must hold at least E levels and fewer than E+8 (the count rule alone
decides, and the excess may lie in any run).
The header is in error when E is 0, a reserved field is not zero, RW or DW
is above 4, MD is out of range or the first entry's repetition level is not
0.

2.5 Value page
--------------

The value input (``s_val_``) carries one width byte and the encoded values,
as a dictionary-index page does. The layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bytes
     - Field
   * - 0
     - value width VW (1 to 32)
   * - 1 to 3
     - zero
   * - 4 to 7
     - encoded length LV in bytes (32 bits)
   * - 8 to 7+LV
     - values, hybrid encoding, width VW

The section holds V values (the RLE counts plus 8 per bit-packed group). A
page with D defined entries must have D <= V < D+8. Value v of the page is
the v-th value of the section. An LV that passes the value page's last beat
is a VAL_OVERRUN error.

2.6 Selection page
------------------

The selection input (``s_sel_``) carries one bit per row. Row r is bit
(r mod 256) of beat (r div 256), and a 1 selects the row. A page of R rows
has exactly ceil(R/256) beats, and the bits past row R-1 are padding.

2.7 Output
----------

The output (``m_out_``) carries eight slots per beat. Slot j is
``tdata[32j+31:32j]``, its null bit is ``tuser[j]`` and its byte enables are
``tkeep[4j+3:4j]``, all four equal. The filled slots of a beat are always
its lowest. Every page ends with exactly one TLAST beat, which may carry
slots and carries none (TKEEP all zero) when the page has no selected entry
or its slots have all been sent. A beat with TKEEP all zero is always a
TLAST beat.

A beat can leave partly filled before the TLAST beat (section 3.8), so beat
boundaries depend on timing while the slot sequence does not.

2.8 Limits
----------

The buffers set the page limits given below. A page over a limit is a limit
error.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Item
     - Limit
     - Set by
   * - Level page, header included
     - 4,096 bytes (128 beats)
     - one level buffer half
   * - Value page, header included
     - 8,192 bytes (256 beats)
     - one value buffer half
   * - Rows
     - 16,384 (64 selection beats)
     - one selection buffer half
   * - Entries
     - 65,535
     - 16-bit entry count

2.9 Errors
----------

The error causes are given below. Each sets its bit of the ERROR register
(Harstad-SKD Interface, section 4).

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Cause
   * - 0
     - LVL_HEADER
     - level page header malformed, bad run header in a level section, or
       first entry not a row start
   * - 1
     - LVL_OVERRUN
     - a level run passes its section's end, or a section holds a wrong
       number of levels
   * - 2
     - VAL_HEADER
     - value width out of range, reserved bytes not zero, or bad run header
   * - 3
     - VAL_OVERRUN
     - a value run passes the end of the encoded length
   * - 4
     - VAL_COUNT
     - value count V outside D to D+7
   * - 5
     - SEL_LENGTH
     - selection page has too few or too many beats, whatever its length,
       also past 64 beats
   * - 6
     - LIMIT
     - a page over a limit of section 2.8

On an error the page is drained to TLAST on every input and closed on the
output with one TLAST beat, the cause is held in the ERROR register, the
interrupt is raised when enabled, and the next page is decoded normally.
After a level error the selection input may be drained after the close
(section 2.10).
Slots already sent for that page stay sent. They are a prefix of the page's
slot sequence for the entries before the first run in error of either level
section and of the value section (or before value V when V < D), up to which
the page is well formed, and undefined after them. No input sequence stalls
the block, provided that the sources follow the rule of section 2.10.

2.10 Pages ahead
----------------

The three inputs are independent streams. The level and value inputs each
accept page k+1 in full while page k is decoded, without waiting for the
other inputs, and may hold page k+2 until page k has closed on the output.
The selection input holds one beat at a time and accepts it as given in
section 3.4, so a selection beat of page k+1 with a selected row waits
until page k has been walked and page k+1 has been walked up to that row.
The two selection halves hold two pages. While page k is walked and page
k+1 is loaded, the first beat of page k+2 is copied but stays in the skid
register, and no later beat is copied until page k has closed in the
segment finder.

A page closes on the output once its TLAST has been accepted on the level
and value inputs and the segment finder has ended its walk of the page. When
the selection page is not too long, a walk that reaches the page's end waits
for the selection's TLAST, because it checks the selection's beat count, so
such a page closes after its TLAST has been accepted on every input. A page
whose selection has too many beats closes once the walk has reached its end
and the first extra beat has arrived, and the remaining beats are accepted
and discarded up to the selection's TLAST. The level decoder ends a page in
error with an error chunk in place of its remaining chunks (section 3.3),
and the walk ends there, so the page closes without waiting for the
selection beats of rows past the error. Its remaining selection beats are
accepted as they arrive and discarded, and the selection's length is no
longer checked, so SEL_LENGTH is reported for such a page only when it was
found before the level error. The rule that the sources must follow is given
in the Harstad-SKD Interface, section 2.3.

3 Units
=======

3.1 Overview
------------

The block has six units, listed below in data-flow order. The input skid
registers belong to the unit that each input feeds.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Unit
     - Modules
     - Inputs, outputs and memories
   * - Value run indexer
     - ``skd_value_indexer``
     - ``s_val_``, value buffers, run tables
   * - Level decoder
     - ``skd_level_decoder``
     - ``s_lvl_``, level buffers, chunk queue
   * - Row-to-value mapper
     - ``skd_segment_finder``, ``skd_row_mapper``
     - ``s_sel_``, selection buffers and summary bits
   * - Skip engine
     - ``skd_skip_engine``
     - run descriptors, value buffer reads
   * - Unpack array
     - ``skd_funnel_shifter``, ``skd_unpack_array``
     - 512-bit window, ``LANES`` lanes
   * - Output packer
     - ``skd_output_packer``, ``skd_axil_regs``
     - ``m_out_``, ``s_axil_``, ``irq``

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``skd_sram_256x128``, ``skd_sram_64x256``, ``skd_sram_256x64``,
``skd_clock_gate``, ``skd_clock_divider``, ``skd_reset_sync``).

3.2 Value run indexer
---------------------

The indexer takes one value beat per cycle into its skid register and writes
it as one 256-bit line to the free value half. It parses the run headers at
one run per cycle behind the writer. When the parser falls behind, the
input is not held back: the parser reads the lines it has not yet parsed
back from the buffer, and ``s_val_tready`` is low only in the cycles in
which such a read takes the macro. For each run it writes a 32-bit
descriptor (kind, value count and the byte offset of the run's data) to the
half's run table, two descriptors per 64-bit word. The header offset loop
needs no multiplier, because a run that reaches past the beat ends the
beat's parsing.

A parsed run enters a result stage, which checks it and forms its
descriptor. The result stage registers the six bytes that follow the
header's first byte, as the window shifter delivers them, together with the
header length, and selects the RLE value from them by that length. The
value is read only by the check that an RLE value has no bit set above the
page width. The parse step's path thus ends at the window shifter, and no
cycle is added.

A run table holds 512 descriptors. The indexer registers each table's
space and marks a table as having space only while two entries are free,
so a page's 512th descriptor is written before decoding only when the
parser reaches its header without a pause. A page with more runs is still accepted
in full, so the value input never waits for decoding. The indexer keeps
writing the page into the buffer and records where the first run without a
descriptor starts. Once that half is decoded and the skip engine frees table
entries, the indexer parses the following headers again from the buffer and
writes their descriptors in the freed words. The skip engine's reads win the
value half's macros, and the rebuild reads them in the other cycles.

A value half is decoded only when its page has been written in full, so its
macros see writes while it loads and reads while it is decoded.

3.3 Level decoder
-----------------

The level decoder takes one level beat per two cycles, because the level
half is 128 bits wide, and writes each beat as two lines. Once the page is
written in full, two parsers walk the repetition and definition sections at
one RLE run or bit-packed group of eight per cycle without expanding them.
The decoder merges the two into chunks. A uniform chunk covers entries that
are all alike, where both sections are in RLE runs. Any other chunk is a
group of one to eight entries with a row-start bit and a defined bit for
each. Every chunk carries the number of rows started and of defined entries
before it in the page.

The chunks wait in a four-entry flop queue and then in the segment
finder's four-chunk queue. The decoder needs no further lead, because a
selection beat is accepted only once the walk has reached it
(section 3.4). The level header, section lengths and
level counts are checked here, as is the page's row count. A section that
holds fewer levels than the page's entries raises LVL_OVERRUN as soon as it
has been parsed, without waiting for the merge to reach its end. On any
level error the decoder sends one error chunk, marked as the page's last,
behind the chunks already queued, and sends no further chunk of the page.

3.4 Segment finder
------------------

The segment finder searches a selection beat before it accepts it. A source
holds TDATA and TLAST stable while TVALID is 1 until the handshake, as
AXI4-Stream requires, so the finder copies the offered beat into its skid
register with ``s_sel_tready`` low, writes it as one 256-row line to the
half that its page loads, sets the line's two summary bits (some row
selected, every row selected) and searches it. The level decoder, mapper
and skip engine walk towards the beat's first selected row as they do for
any other row. The skid register holds one beat, and a beat is copied in
the first cycle in which TVALID is 1, the port is open (section 5.3) and
the skid register is empty. The skid register empties at the edge at which
its beat is written to its half, normally the edge after the copy. The
write waits in a cycle in which a read of the same half takes the macro,
and it waits while both halves hold pages that the finder has not closed,
so a beat is never written over a loaded half. ``s_sel_tready`` comes from
a register and is 1 for one cycle per beat.

The held beat is accepted as given below. Except for a beat with no bit
set, ready rises at the edge after the event, and the beat is transferred
at the edge after that. A beat with a
selected row is accepted on the first of the events in the table to occur,
except that a beat whose mark is in flight always waits for the mark's
pulse.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Held beat
     - Event
   * - No bit set
     - the copy itself: the ready flop takes the OR of the input bus at
       the copy edge, so the beat is transferred one edge after its copy,
       whatever its page
   * - First selected row inside the page
     - the first-take pulse for the marked segment, registered when the
       skip engine's operation stage takes the segment's first operation or
       when the mapper drops the segment in an abort (section 3.5)
   * - Any beat with a bit set and no mark in flight
     - the finder leaves its walk of the beat's page, or the page has
       already closed in the finder

The finder leaves the walk of a page at the page's last chunk, where it
checks the selection's beat count, at a level error chunk (section 3.3), or
when it finds the selection too short. This one rule covers every beat that
yields no take. Bits set only in the padding past the page's last row, and
a beat past the page's last beat, are accepted at the walk's end. A beat of
a page with a level error is accepted when the walk reaches the error
chunk, and at once when the page has already closed. A value error does not
end the walk. The mapper drops the page's segments as the finder hands them
over (section 3.5), so a beat of a page with a value error is accepted when
the walk reaches its first selected row, whose mark the mapper drops, or
the page's end, whichever comes first. A beat of a page after the one
walked waits until the earlier page has closed in the finder.

The finder marks the piece that starts at the held beat's first selected
row, and the mark stays with the segment that the piece begins through
stage 2 and the mapper. One mark is in flight at a time, and it lies in
exactly one of the piece register, the accumulator, the segment register,
the mapper's segment and operation registers and the skip engine's skid
register until its pulse. A level
or value error never removes a mark from these registers. An abort in the
mapper drops the marked segment with its pulse as soon as it reaches the
mapper, and a level error is found by the walk in row order, so it lies
behind any mark already made. A held beat whose mark is in flight waits for
the pulse even when its page ends first, so its latency never counts
operations that are still ahead of the take. Assertions check that the mark
is never lost or doubled, that a marked piece never waits while stage 2 is
free, and that an abort drops a marked segment in the cycle in which it is
the mapper's current segment. The flight from the mark to the pulse has no
fixed length, because the operations of earlier rows that are still in the
mapper and skip engine go first, and these can wait for value runs and for
the output. The skip engine takes no operation of a page before the page's
value TLAST has been written to its buffer half.

The first selected row of the held beat must start a segment. When the last
row before the held line and the line's first row are both selected, the
search therefore queues an end at the line's first row that keeps the
selection value. The builder takes this end at the entry that starts the
line's first row, never at a chunk's row end, because the chunk's last row
can go on into the next chunk. It ends the piece before it there, as at a
change, and does not flip the value, so the marked piece starts at the
line's first row. Stage 2 never merges a marked piece into the segment
before it, even one left open, which an assertion checks. Only the held line gets this end, so
a selected stretch over lines already accepted stays one segment. Each such
edge costs the builder at most one cycle and the mapper at most one take of
fewer than ``LANES`` slots. In the take phase the held line is searched
while the mapper still takes the line before it, so the edges cost the
output nothing, and ``take_rate`` stays at 0.992 (section 8.2).

A segment is a stretch of rows with one selection value. The finder keeps
the selection changes of the current 256-row line in a register, and finds
the first change after the current row with a prefix OR and a direct
position encoder, one line per cycle. A selection half is read from its
first line while it loads. The line being written is forwarded from the
skid register, the reader stays below the writer, and a read wins the
macro's cycle, so the write waits in that cycle. A line whose summary bits
show every row equal to the current value is crossed in one cycle without
being read, unless it is the held line and its segment end has not been
queued. A segment ends at the following points only:

- a selection change;
- the first row of the held line, as given above;
- the page's last row;
- the last row received so far, when no later line has been written and the
  mapper is ready for a segment, in which case the next segment continues
  with the same value.

A line edge never ends a segment otherwise, so a stretch with no selection
change is one segment however many rows it spans. The finder keeps up to 4
chunks, each with its end row and the defined entries before it. Every
queued chunk that ends before the next selection change is compared with
that row in parallel, so an unselected stretch of queued chunks is crossed
in two cycles. The finder turns each segment's rows into entries and
defined entries in three cycles and hands the segment to the mapper. A
selected segment is handed over in parts that are either alike in
definedness or at most eight entries long with a defined bit for each, from
which the mapper forms the null masks.

The chunk queue held 32 chunks while the input accepted beats on arrival,
so that the walk could run ahead of the selection. With deferred acceptance
the walk reaches each beat before the beat is accepted, and the queue is
cut to 4 chunks. The workload run measured ``take_rate`` 0.992 and
``skip_cost`` 1.023 both with 32 chunks (commit 99bb3ba) and with 4
(commit 89b67a9), and the latency run's figures did not change. The
32-chunk queue's count was the worst setup path of revision B in run r23.

3.5 Row-to-value mapper
-----------------------

The mapper holds two counts, the values left in the current value run and
the defined entries left in the current segment. Each cycle it emits the
smaller as a range and subtracts it from both, and the sign of the
difference says whether the run, the segment or both end. A range of an
unselected segment becomes one skip. A range of a selected segment becomes
takes of up to ``LANES`` slots each, in which null entries give null slots
and consume no value. Ranges never cross a value run boundary. The loop
holds one subtraction and its sign, because the segment finder supplies
every count. Every value run of a page ends with an operation that ends the
run, the runs left over at the page's end or after an error included, so
that the skip engine frees each descriptor.

A segment that carries the segment finder's mark (section 3.4) marks its
first operation. The skip engine registers a one-cycle pulse when its
operation stage takes that operation, and the mapper registers one when it
drops the segment without one in an abort. The mapper passes either pulse
to the segment finder.

3.6 Skip engine
---------------

The skip engine reads the run descriptors, sends each run's value count to
the mapper, and tracks the current run and the position in it. A skip drops
the rest of an RLE run, or any number of values of a bit-packed run, in one
cycle. The bit pointer loop holds one adder, because the product of count
and width is formed a stage earlier. The skip cycle reads the value line of
the new position.

The engine sends a page's run-end marker once it has sent every
descriptor that the indexer has committed and the page is parsed or in
error. It fetches no descriptor of the page after the marker, because a
page in error can still commit descriptors after its error.

A take sends its bit address, slot count and null mask down the value
pipeline. An RLE take reads the run's value from the page line at the
descriptor's offset. A take with no defined slot needs no read. The engine
holds 8 credits after reset (``PACKER_QUEUE_DEPTH``) and issues a take or a
page end only against a credit returned by the packer, so the pipeline
behind it has a fixed latency and never stalls.

The credit loop is derived below. The packer takes an entry straight from
its input when its queue is empty and its skid register is free, and it
returns the credit in the cycle in which it takes the entry.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Stage, from the cycle C in which a take spends its credit
     - Cycles
   * - Value buffer read (request register, macro and read register)
     - 3
   * - Funnel shifter
     - 2
   * - Unpack and null insertion, entry at the packer's input in cycle C+7
     - 2
   * - Credit registered in the skip engine, usable in cycle C+8
     - 1
   * - Loop
     - 8

Eight credits therefore sustain one take per cycle with none to spare. A
copy of the RTL of commit c5fb8e9 outside the repository that counts the
cycles in which a take waited for a credit counted none over the workload run's take phase,
whose ``take_rate`` was 0.992 (section 8.2), and the first credit came back
7 cycles after the first take was issued. Credits run short only while the
packer's queue holds entries, which happens after ``m_out_tready`` has been
0. The credit count equals the queue's depth, so the queue never
overflows.

3.7 Funnel shifter and unpack array
-----------------------------------

The funnel shifter keeps the previous 256-bit line in a register, so one
line read per cycle feeds a 512-bit window, and it moves a take's first bit
to position 0 in two stages. The unpack array has ``LANES`` lanes (4, set
in ``skd_pkg``, where 4 to 8 are allowed; section 9.1 gives the choice). Lane i takes bits
[i*w + w-1 : i*w] of the aligned window, so its field positions are fixed
for the page. The array zero-extends each field to 32 bits, broadcasts the
run value on an RLE take and inserts null slots, in one or two stages.

3.8 Output packer
-----------------

The output packer compacts the slots of each take into eight-slot beats in
order. ``m_out_tready`` drives the enable of the output register's clock
gate directly, backed by a two-beat skid buffer, and only a registered copy
of it stalls the compaction. The TUSER bits of unfilled slots are cleared,
and their TDATA bits are left as they were. A beat leaves as soon as it holds eight slots. A partly
filled beat leaves in either of these cases:

- the packer's input queue is empty and no operation of the page is in
  flight in the mapper, skip engine, funnel shifter or unpack array;
- the oldest slot held has waited 4 cycles.

The second rule bounds the wait of a slot that further takes follow
(section 8.1). The end of the page leaves as the TLAST beat with any slots
still held. The page end reaches the packer as an entry without slots
(section 3.6), so that beat always has room for them, and the packer
asserts this in simulation. The packer returns a credit to the skip engine for every entry
that leaves its input queue. The AXI4-Lite registers, counters and
interrupt (``skd_axil_regs``) belong to this unit.

The acceptance of a selection beat holds back no operation of its own
rows, so the first slot of a line passes the packer like any other slot.
A selected stretch that runs into a line whose beat has not yet been
copied is different. The next beat is copied only after the held one has
been accepted, 2 cycles after the take of its first selected row, and its
first take follows about 10 cycles later (section 8.1). The takes of the
earlier line's last rows reach the packer in that gap, nothing of the page
is in flight behind them, and the drain rule sends them as a partly filled
beat of at most 7 slots. With beats back to back this happens at a line
edge inside a selected stretch when the earlier line's takes, from its
first selected row on, end before the next line's first take, and their
slots do not fill whole beats. Rows 250 to 260 selected across the edge of
lines 0 and 1 give a beat of the 6 slots of rows 250 to 255. In the take
phase every line takes 64 cycles, so no such beat arises there.

3.9 Rates
---------

The sustained rate of each stage is given below. A skipped run costs one
cycle whatever its length, and so does each level run or group of eight.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Stage
     - Rate
   * - Value input
     - 1 beat per cycle, less one cycle for each line that the parser
       reads back from the buffer (lines past the encoded length are never
       read back)
   * - Level input
     - 1 beat per 2 cycles
   * - Selection input
     - 1 beat per 2 cycles with no bit set, and 1 beat with a selected row
       per 12 cycles where nothing lies ahead of the row, more where
       level runs, value runs or takes lie ahead of it (section 8.1)
   * - Level decoder
     - 1 RLE run or bit-packed group of eight per cycle
   * - Segment finder
     - 1 segment per cycle, crossing 64 rows per cycle in a mixed line and a
       uniform line per cycle
   * - Mapper, skip engine
     - 1 range per cycle (a skip, or a take of up to ``LANES`` slots)
   * - Unpack array
     - 1 take per cycle, so 1 selected value per lane per cycle
   * - Output
     - 1 beat of 8 slots per cycle

3.10 Streams between units
--------------------------

The units exchange the streams given below, all on the core clock with
valid and ready unless stated.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Stream
     - From, to
     - Contents
   * - ``chunk_*``
     - level decoder, segment finder
     - a uniform chunk or a group of 1 to 8 entries, with its row-start and
       defined bits and the rows and defined entries before it
   * - ``seg_*``
     - segment finder, mapper
     - a segment's selection, entry count and defined count
   * - ``run_*``
     - skip engine, mapper
     - each value run's count in page order
   * - ``op_*``
     - mapper, skip engine
     - a skip or a take, with values, slots and null mask
   * - ``slot_*``
     - unpack array, output packer
     - up to ``LANES`` slots with their null bits, no ready
   * - ``slot_credit``
     - output packer, skip engine
     - one pulse for each entry leaving the packer's queue
   * - ``decode_idle``
     - decode units, output packer
     - no operation of the page in flight
   * - ``error_event``
     - every unit, registers
     - one-cycle pulse for each error cause

Every page ends on each stream with a last marker, which carries an error
flag when the page closes with an error.

4 Memories
==========

The ten SRAMs are the ASAP7 platform's abstract macros, listed below. Every
buffer is ping-pong, so a page loads into one half while the other half is
decoded.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - Instances
     - Macro
     - Size (um)
     - Role
   * - ``u_value_buf0`` to ``u_value_buf3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - value halves, buffers 0 and 1 forming half A and buffers 2 and 3
       half B, each 256 lines of 256 bits (8 KB)
   * - ``u_level_buf0``, ``u_level_buf1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - level halves A and B, 256 lines of 128 bits (4 KB)
   * - ``u_select_buf0``, ``u_select_buf1``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - selection halves A and B, 64 lines of 256 rows (16,384 rows)
   * - ``u_value_runs0``, ``u_value_runs1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - run tables of value halves A and B, 512 descriptors each

The macros are single-port (``addr_in``, ``we_in``, ``ce_in``, ``wd_in``,
``rd_out``) with one cycle of read latency, and their read data are
registered next to the pins. A run table word holds two descriptors, so a
table that is written and read at once (section 3.2) needs the port only
every other cycle on each side. The unit that owns a macro arbitrates its
port and asserts that a read and a write are never granted together.

Each macro is clocked only in the cycles in which it is read or written,
through a clock gate of its own (section 5.3.1).

The platform's behavioral models of ``fakeram_256x128`` and
``fakeram_256x64`` OR a write into the old word, and ``fakeram7_64x256``
ships as an empty stub. The project therefore simulates with its own model
of each macro, which overwrites and holds the read data until the next read.
The Liberty views are typical-only (218 ps clock to output, 50 ps setup and
hold), so every path through a macro is an estimate and carries a 10%
derate.

5 Clocks and Modes
==================

5.1 Clocks
----------

The clocks are given below. None is asynchronous to another.

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 18 10

   * - Clock
     - Source
     - Period
     - Uncertainty setup, hold
     - Mode
   * - ``core_clk``
     - port ``clk``, 850 MHz
     - 1,176 ps
     - 35 ps, 8 ps
     - ``func``
   * - ``axil_clk``
     - output of the divider's clock gate, edges 1, 2 and 5 of ``core_clk``
     - 2,352 ps
     - 70 ps, 8 ps
     - ``func``
   * - ``scan_clk``
     - port ``clk``, 100 MHz
     - 10 ns
     - 35 ps, 8 ps
     - ``shift``

Paths between ``core_clk`` and ``axil_clk`` are ordinary synchronous paths
and are timed over one core period.

5.2 AXI4-Lite clock divider
---------------------------

``skd_clock_divider`` holds a toggle flop ``t``, clocked by ``clk``, that
loads the inverse of ``axil_phase`` every cycle, and a clock gate whose
enable is ``t`` or the AXI4-Lite reset (section 6.1). The tile's own divider
drives ``axil_phase`` high in exactly the core cycles that end in an
AXI4-Lite edge, alternating 1 and 0. Because ``t`` in each cycle is the
inverse of ``axil_phase`` in the cycle before, it equals ``axil_phase``, and
the gate passes the edge that ends every cycle in which ``axil_phase`` is 1.
The phase is reloaded every cycle, so it survives every reset and scan
shift. The waveform is shown below (cycle n ends at core edge n+1).

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Core cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``axil_phase``
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``t``, gate enable
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - AXI4-Lite edge at the cycle's end
     - yes
     - no
     - yes
     - no
     - yes
     - no
   * - ``axil_clk`` high
     - no
     - first half
     - no
     - first half
     - no
     - first half

``axil_clk`` is thus a 425 MHz train of 588 ps pulses aligned to the core
clock, in the tile's phase. The AXI4-Lite master in the tile launches and
samples only at these edges.

5.3 Clock gates
---------------

Every clock gate is a ``skd_clock_gate``, whose parameter ``DRIVE`` selects
the cell, ``ICGx2_ASAP7_75t_R`` by default and ``ICGx5_ASAP7_75t_R`` for the
SRAM gates (section 5.3.1). Synthesis names the cell after the wrapper
instance (``u_cg_level.u_icg``, ``u_value_buf0.u_clock_gate.u_icg``), without
the generate block that selects it, and the flow swaps no gate cell. The
test enable of every gate, the divider's included, is ``scan_en``.

Unit clock gates stop the level decoder, segment finder, mapper, skip
engine, unpack pipeline and packer datapath when they have no work. Each
gate's enable is its unit's activity or the core logic reset, so the
synchronous reset behind the gate always takes effect. Inside the units,
register groups that hold their value for many cycles have gates of their
own (section 5.3.2), and every macro is clocked through a gate of its own
(section 5.3.1).

Every gate enable must meet the gate's setup at its ``CLK`` pin at SS after
the flow's repair. A unit or group gate receives its clock ahead of the
registers behind it (about 350 ps at SS for a unit gate in run r09, about
155 ps for a group gate), so these enables are taken from flops or from a
decode of a few flops, and never from a pin. An SRAM gate's enable is the
macro's ``ce``, which for the value buffers passes about 23 cells, and its
slack is given in section 5.3.1. The enables that need an input are
registered a cycle ahead, as given below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Gate
     - Registered term
     - Condition
   * - ``u_cg_level``
     - ``level_port_open``
     - ``s_lvl_tvalid`` or the level decoder busy in the previous cycle
   * - ``u_cg_mapper``
     - ``select_port_open``
     - ``s_sel_tvalid`` or the segment finder busy in the previous cycle
   * - ``u_cg_packer``
     - ``packer_gate_open``
     - the packer's activity in the previous cycle, ORed after the flop
       with ``slot_valid``, the one input that wakes an idle packer

A beat reaches the level decoder or the segment finder, and its ready
reaches the pin, only while the port's flop is set, so no beat is accepted
while its gate is closed. The port stays open while its unit is busy, so a
page streams at the full rate of section 3.9. The first level beat after
the unit has been idle is accepted one cycle after its ``tvalid`` rises,
and the first selection beat is copied one cycle later than on an open
port, which adds one cycle to its wait (section 8.1). The selection latency
of section 8.1 counts from the accepted beat and does not change.

5.3.1 SRAM clock gates
~~~~~~~~~~~~~~~~~~~~~~

Each of the ten macros is clocked through its own ``skd_clock_gate``
inside its SRAM wrapper (``u_clock_gate``, ``DRIVE`` 5). The gate's enable
is the macro's ``ce``, which is high exactly in the cycles in which the
macro is read or written, and its test enable is the wrapper's
``test_enable``, tied to ``scan_en`` at the top. A macro therefore receives
a clock edge only at the end of a cycle in which it is accessed, and in
every cycle of scan shift. The macro's ``ce_in`` stays connected to ``ce``,
so that in shift, where the gate passes every edge, the macro still acts
only in a cycle with ``ce``. The cycles of ``ce``, ``we`` and ``addr`` are
those of release 1.1.

Read data stay valid without the clock. The macro models hold ``rd_out``
from one read to the next, a write leaves it unchanged (section 4), and
every consumer takes the read data exactly one cycle after its read, as
listed below. No consumer relies on an edge in a cycle without ``ce``.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Macros
     - Read data register
     - Load
   * - ``u_value_buf0`` to ``u_value_buf3``
     - ``u_value_indexer.line_q[h]``
     - the cycle after a read of the half (``line_read_done[h]``), used
       there by the skip engine (``skip_line_half``) and the parser
       (``fetch_valid[1]``)
   * - ``u_value_runs0``, ``u_value_runs1``
     - ``u_value_indexer.desc_q[h]``
     - the cycle after a table read (``desc_read_done``), used there by the
       skip engine (``skip_desc_half``, ``fetch_valid[2]``)
   * - ``u_level_buf0``, ``u_level_buf1``
     - ``u_level_decoder.line_q[h]``
     - ``pending_valid``, the cycle after a granted read
   * - ``u_select_buf0``, ``u_select_buf1``
     - ``u_segment_finder.pending``
     - ``read_pending[h]``, the cycle after the read

The gate drives the macro's 25 fF clock pin on its own. ``ICGx2`` would
give that pin 117 ps of slew at TT, so the wrappers select ``ICGx5``, which
has the same pins, function and enable setup. Its figures at 26 fF of load,
from the platform's Liberty views, are given below, with the
``BUFx8_ASAP7_75t_R`` that drove the pin in release 1.1 (run r33).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``ICGx5``, clock to ``GCLK``
     - 71
     - 51
     - 37
   * - ``ICGx5``, ``GCLK`` slew
     - 82
     - 52
     - 36
   * - ``ICGx5``, ``ENA`` setup, 20 to 75 ps input slew
     - 66 to 79
     -
     - 37 to 41
   * - ``ICGx5``, ``ENA`` hold, 20 to 75 ps input slew
     - -30 to -46
     -
     - -17 to -26
   * - ``BUFx8`` at the pin in run r33, input to pin, late
     - 69 to 86
     -
     - 34 to 47
   * - Macro ``ce_in`` setup (typical view)
     - 50
     - 50
     - 50

The slew at the macro's pin is 52 ps at TT, against the 60 ps at TT that
sign-off allows at every clock pin. The constraints set no maximum
transition on clock paths, so the requirement that such a limit be met at
the slow corner does not apply. At SS the slew is 82 ps, above the 55 ps to
which the flow sizes the drivers of register clock pins, a target that the
flow applies to ``CLK`` pins only. ``ICGx8DC``, which meets 60 ps at SS, is
not used, because its enable setup of 115 to 128 ps at SS would leave the
value buffers' enable about 50 ps worse than the table below.

The gate takes the place of that buffer. Its ``CLK`` is a sink of the
free-running core-clock tree, on a net with no clock gate above it. It is
never hung below a unit or group gate, because such a gate is closed in
cycles in which the macro is accessed (a selection line read back while
``u_cg_mapper`` is open and a group gate below it is not, a level line
written in a cycle without a line move), and the macro would lose those
edges. Within that rule the tap is the net that drives the free-running
register leaf buffer nearest the macro's clock pin, one level above the
register leaves, as the flow's ``attach_sram_clocks`` connects the buffer
now. The gate is placed beside the clock pin, which lies at the top of the
macro's west edge on M4 just above ``ce_in``, and its gated net is one
short wire to that pin and nothing else. The gate is left out of the tree
builder's view and joined after the tree is built, like the macro pin in
release 1.1. Because the gate's delay matches the buffer's within 15 ps at
SS and 10 ps at FF, the macro's clock arrives where it does in release 1.1,
within about 20 ps of the registers that launch into its pins (run r20),
and its input pins keep their hold slack of 20 to 61 ps at FF (run r33).
The registers that launch into the macro pins, given below, stay on the
branches of release 1.1, because none of them is in a group of section
5.3.2.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Macros
     - Launching registers
     - Clock
   * - value buffers
     - ``u_value_indexer`` skid entries (``wd_in``), parser and port state
       (``ce_in``, ``addr_in``), ``u_skip_engine.line_rd_req``,
       ``line_rd_addr``
     - free-running, ``skip_clk``
   * - run tables
     - ``u_value_indexer.write_data``, ``write_addr``,
       ``u_skip_engine.desc_rd_req``, ``desc_rd_addr``
     - free-running, ``skip_clk``
   * - level buffers
     - ``u_level_decoder.beat_data`` and its write and read state
     - ``level_clk``
   * - selection buffers
     - ``u_segment_finder.head_data`` and its write and read state
     - ``mapper_clk``

Hold into the macro's inputs (50 ps at every corner) needs the macro's
clock no later than its launching registers', since hold delay on the
address pins costs setup there (run r20). A gate hung one level higher
would clock the macro about 50 ps earlier, which hold would gain and the
enable and the address setup would lose in full, so the gate keeps the
buffer's place. The read data registers capture 218 ps (typical view)
after the macro's edge and keep their margin.

The enable must settle before the rising edge at the gate's ``CLK`` less
the gate's setup. The gate's ``CLK`` is one buffer delay ahead of the
macro's clock, so against the macro's own ``ce_in`` check the enable loses
that delay and the difference of the two setups, 86 to 115 ps at SS. The
sources of ``ce`` and their setup slack at ``ce_in`` at SS on the final
database of run r33 are given below, with the slack expected at the gate
before any repair, counted with the full 115 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 42 19 19

   * - Macros
     - Source of ``ce`` (path class)
     - Slack at ``ce_in`` (r33, ps)
     - Expected at ``ENA`` (ps)
   * - value buffers
     - indexer's parser read request and grant (``parse_rd_req``,
       ``parse_rd_grant``) from ``parse_half_q``, about 23 cells, and the
       skip engine's registered ``line_rd_req``, launched by free-running
       and ``skip_clk`` registers
     - 67 to 139
     - -48 to +24
   * - selection buffers
     - segment finder's read decision from ``read_half`` and the search
       state, 19 to 24 cells, launched by ``mapper_clk`` registers
     - 138, 179
     - +23, +64
   * - level buffers
     - level decoder's fetch request and write (``fetch_want``,
       ``write_line_now``), about 10 cells, launched by ``level_clk``
       registers
     - 433, 489
     - above 310
   * - run tables
     - registered ``desc_rd_req`` and the indexer's table write
     - 644, 696
     - above 520

The value buffers' enable is therefore the one path that the flow must
repair for the gates, by up to about 48 ps at SS before the flow's own
margins, which lies within what the flow's setup repair closes. It shares
its cone with the address path, which keeps its present requirement. The
read request is not registered a cycle earlier. ``parse_rd_req`` is formed
from the parse position, the line window's flags and the half choice as
the previous edge left them, and a flop holding it a cycle ahead with the
same cycles of ``ce``, ``we`` and ``addr`` would need the whole parse step
at its input, the header offset loop included, whose path into the parser's
line registers left 42 ps at SS in run r33. Hold on the enable is met
without delay, because the gate's ``CLK`` arrives ahead of every launching
register and the gate's hold is negative.

5.3.2 Register group gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven register groups that hold their value for many cycles have a gate of
their own inside their module, below the unit gate that clocks the module
or, for the value indexer, on the free-running tree. Each enable is a flop
or a decode of a few flops and covers every cycle in which a register of
the group can change. Where the enable is exactly the load condition of
every register of the group, the registers have no hold multiplexer. Where
it is a superset, each register keeps its own load condition behind the
gate. No register of these groups has a reset, so no enable carries the
reset term (section 6.1).

The groups are given below with their load conditions in the RTL. Duty is
the share of cycles in which the group is clocked over the testbench's
workload run (13,550 cycles), before and after its gate, counted by a probe
bound to the testbench on the RTL of commit 2053c0b. Registers are counted
in the synthesized netlist of commit c5a820f.

.. list-table::
   :header-rows: 1
   :widths: 17 22 7 27 15 6 6

   * - Gate (above it)
     - Registers
     - Count
     - Load condition
     - Enable
     - Duty before
     - Duty after
   * - ``u_value_indexer.u_read0_gate`` (free-running)
     - ``line_q[0]``
     - 256
     - every cycle, and ``rd_out`` changes only at the edge that ends a
       read of value half A
     - ``line_read_done[0]``, a flop of ``line_read[0]``
     - 100%
     - 9.3%
   * - ``u_value_indexer.u_read1_gate`` (free-running)
     - ``line_q[1]``
     - 256
     - as above, value half B
     - ``line_read_done[1]``
     - 100%
     - 6.8%
   * - ``u_value_indexer.u_table_gate`` (free-running)
     - ``desc_q[0]``, ``desc_q[1]``
     - 120
     - every cycle, and ``rd_out`` changes only at the edge that ends a
       table read
     - ``desc_read_done``, a flop of ``skip_desc_read[0]`` or
       ``skip_desc_read[1]``
     - 100%
     - 17.8%
   * - ``u_level_decoder.u_data_gate`` (``u_cg_level``)
     - ``g_parse[0..1].line0``, ``line1``, ``line_q[0..1]``,
       ``queue[0..3]``
     - 908
     - ``line_q[h]``: ``pending_valid`` for ``read_half`` h. ``line0``,
       ``line1``: ``pop_line`` (``crossed``) or ``push_line``
       (``returned_valid`` for its side, not ``stop_sides``).
       ``queue[i]``: ``queue_push`` (``zip_take``) at ``queue_write`` i
     - ``pending_valid``, ``returned_valid``, either side's ``crossed``,
       or ``zip_valid`` with the queue not full (superset)
     - 59.0%
     - 1.05%
   * - ``u_segment_finder.u_summary_gate`` (``u_cg_mapper``)
     - ``line_any[0..1]``, ``line_all[0..1]``
     - 256
     - ``summary_write`` at ``write_half`` and ``write_line``
     - ``summary_write``, about six cells from ``write_here``,
       ``write_allowed`` and ``write_line``
     - 98.6%
     - 6.1%
   * - ``u_skip_engine.u_queue_gate`` (``u_cg_skip``)
     - ``fifo_entry[0..15]``
     - 480
     - ``fetch_push`` at ``tail_ptr``, ``fetch_push_pair`` at the entry
       after it
     - ``fetch_push`` (``fetch_valid[2]``), which ``fetch_push_pair``
       implies
     - 96.6%
     - 17.8%
   * - ``u_funnel_shifter.u_held_gate`` (``u_cg_unpack``)
     - ``held``
     - 256
     - ``take_valid`` and ``take_read``
     - the load condition itself, so ``held`` has no hold multiplexer
     - 53.4%
     - 9.8%

The value read data registers loaded in every cycle in release 1.1. Since
the macros are gated, ``rd_out`` changes only at the edge that ends a read,
so the registers hold in every cycle the value that they held before. The
flops of the reads carry no reset, because they only follow the macro
ports, which the logic reset has settled by the cycle after it.

Every line that the funnel shifter uses passes it as a take with
``take_read`` set. The skip engine's ``issue_read`` covers the read of a
take and the skip cycle's read of the line at the new position (section
3.6), and every such read enters the take pipeline (``issue_entry``), with
``take_emit`` low for the skip's read. ``held`` thus loads the skip's line,
and the take that follows finds it there, as before the gate.

The assertions below are in the RTL and run in every testbench run. Each
was seen to fail on a copy of the RTL with one term of its enable dropped
or forced, and each passes on the RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Assertion
   * - ``skd_value_indexer``
     - ``rd_out`` of each value half and of the run tables holds in every
       cycle in which its gate is closed
   * - ``skd_level_decoder``
     - no register of the data group loads in a cycle with ``data_enable``
       low
   * - ``skd_skip_engine``
     - no queue entry loads in a cycle with ``queue_enable`` low
   * - ``harstad_skd``
     - the enable of ``u_data_gate``, ``u_summary_gate``, ``u_queue_gate``
       and ``u_held_gate`` implies the enable of its unit gate (without the
       reset term), in every cycle after the logic reset

The summary and held gates' enables are their load conditions themselves,
so no load-side assertion is written for them. A group gate below a unit
gate passes no edge while the unit gate is closed, so the top-level
assertions show that no load is lost to the unit gate. For the queue and
held gates they hold by construction, because ``fetch_valid`` and
``take_valid`` are terms of their units' enables, and for the data and
summary gates they held over every testbench run.

Every group gate receives its clock about 155 ps ahead of its registers,
as the packer's gates do in run r33, so an enable from flops keeps some
500 ps or more at SS (estimate). The deepest of these enables, that of the
summary bits, passes about six cells.

The register groups below were examined and are not gated.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Registers
     - Count
     - Reason
   * - ``u_value_indexer.skid_entry0``, ``skid_entry1``
     - 514
     - port registers of ``s_val``. Their load condition holds the pin
       ``s_val_tvalid``, and a gate would move them off the balanced port
       branch that section 7.1 bounds, for about 0.6 mW
   * - ``u_level_decoder.beat_data``, ``beat_last``
     - 257
     - port registers of ``s_lvl``, as above, for about 0.15 mW
   * - ``u_segment_finder.head_data``, ``head_last``
     - 257
     - port registers of ``s_sel``, as above, for about 0.33 mW. These
       also drive the selection buffers' ``wd_in``
   * - ``u_value_indexer.line_data[0]``, ``line_data[1]``
     - 512
     - loaded on ``capture_cur`` or ``capture_nxt``, which compare the parse
       position with the load line through about 18 cells from
       ``parse_half_q``. The path into these registers left 42 ps at SS in
       run r33 and would lose about 100 ps at a gate. A flop a cycle ahead
       would need the parse step at its input, as for the read request of
       section 5.3.1
   * - ``u_segment_finder.pending``
     - 255
     - its enable (``load_now``, ``change_push``) comes out of the search
       loop through about 25 cells, and the path into it left 34 ps at SS
       in run r33
   * - ``u_value_indexer`` result and table write stages (``result_*``,
       ``write_data``, ``half_even``)
     - about 250
     - loaded whenever the result stage can take a run, or from the
       result's error checks through deep logic
   * - funnel shifter and unpack pipeline data (``stage1_data``,
       ``aligned_data``, ``lane_coarse``, ``slot_data``)
     - 563
     - pipeline registers with no load enable, clocked only while their
       unit's gate is open
   * - output packer data
     - 1,866
     - already behind the packer's 11 gates

5.3.3 Gated clock tree
~~~~~~~~~~~~~~~~~~~~~~

The core clock's tree with the new gates is given below. Register counts
are those of the synthesized netlist of commit c5a820f (9,256 registers),
against release 1.1 (run r33, 9,253). A count below a unit gate excludes
the registers of the gates beneath it, and the duties are those of section
5.3.2.

.. list-table::
   :header-rows: 1
   :widths: 34 32 14 10 10

   * - Gate
     - Clocks
     - Registers (r33)
     - Duty before
     - Duty
   * - (free-running)
     - rest of the value indexer (skid entries, parser lines, result and
       table stages), reset synchronizers, divider toggle flop,
       port-open and other control flops
     - 1,554 (2,183)
     - 100%
     - 100%
   * - ``u_value_indexer.u_read0_gate``, ``u_read1_gate``
     - value read data of halves A and B
     - 256, 256
     - 100%
     - 9.3%, 6.8%
   * - ``u_value_indexer.u_table_gate``
     - run table read data
     - 120
     - 100%
     - 17.8%
   * - ``u_value_buf0.u_clock_gate`` to ``u_value_runs1.u_clock_gate``
     - one macro each
     - (10 macros)
     - 100%
     - 0.4% to 18.3%
   * - ``u_divider.u_clock_gate``
     - AXI4-Lite registers
     - 190 (190)
     - 50%
     - 50%
   * - ``u_cg_level``
     - level decoder
     - 835 (1,743)
     - 59.0%
     - 59.0%
   * - ``u_level_decoder.u_data_gate``
     - parser lines, read data, chunk queue
     - 908
     - 59.0%
     - 1.05%
   * - ``u_cg_mapper``
     - segment finder, mapper
     - 1,304 (1,560)
     - 98.6%
     - 98.6%
   * - ``u_segment_finder.u_summary_gate``
     - selection summary bits
     - 256
     - 98.6%
     - 6.1%
   * - ``u_cg_skip``
     - skip engine
     - 293 (773)
     - 96.6%
     - 96.6%
   * - ``u_skip_engine.u_queue_gate``
     - descriptor queue
     - 480
     - 96.6%
     - 17.8%
   * - ``u_cg_unpack``
     - funnel shifter, unpack array
     - 631 (887)
     - 53.4%
     - 53.4%
   * - ``u_funnel_shifter.u_held_gate``
     - held line
     - 256
     - 53.4%
     - 9.8%
   * - ``u_cg_packer``
     - packer control
     - 51 (51)
     - 60.9%
     - 60.9%
   * - ``u_output_packer``, 11 gates
     - entries, skid, output and held data
     - 1,866 (1,866)
     - 0% to 60.9%
     - unchanged

The tree then holds 34 gates: the 17 of release 1.1, 10 SRAM gates and 7
register group gates. The unit gates are still placed at the roots of
their branches (run r28), and each register group gate at the root of its
own branch below its unit gate, or on the free-running tree for the value
indexer. The SRAM gates hang on the free-running tree only (section
5.3.1).

5.3.4 Clock power
~~~~~~~~~~~~~~~~~

Sign-off computes power at TT with the TT extraction and the gate-level
activity of the workload run, from the Liberty views of the cells and the
macros, and adds the stated access power of the macros (18.0 mW), which
gating does not change. Each macro's clock pin draws 1.345 pJ at each edge
in its Liberty view, 2.29 mW at 850 MHz when clocked in every cycle,
whatever ``ce_in``. Gated, it draws 2.29 mW times the share of cycles in
which its ``ce`` is high, as given below (duties of run r33's activity,
equal to the count of section 5.3.2 on the RTL of commit 2053c0b).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - ``ce`` duty
     - mW before
     - mW gated
   * - ``u_level_buf0``, ``u_level_buf1``
     - 0.41%, 0.37%
     - 4.57
     - 0.02
   * - ``u_select_buf0``, ``u_select_buf1``
     - 3.1%, 3.1%
     - 4.57
     - 0.14
   * - ``u_value_buf0`` to ``u_value_buf3``
     - 18.0%, 18.0%, 12.8%, 12.8%
     - 9.15
     - 1.41
   * - ``u_value_runs0``, ``u_value_runs1``
     - 17.4%, 18.3%
     - 4.57
     - 0.82
   * - Ten macros
     -
     - 22.87
     - 2.38

The SRAM gates thus save 20.5 mW of sign-off's figure. The ten ``BUFx8``
buffers that they replace drew 0.14 mW in run r33, and the gates draw about
3 uW each (estimate). This saving rests on the abstract views, which charge
the clock pin's energy at every edge whatever ``ce_in``. In silicon it
depends on the energy that a macro draws at an edge without an access,
which those views do not give.

The clock power of each register group is given below. It is each
register's clock-pin power, 0.58 fJ for each clock toggle (a fit over the
9,253 registers of run r33's power table), and its share of the power of
the leaf buffer that drives it, scaled from the duty before to the duty of
section 5.3.2 (estimate).

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Gate
     - Registers
     - mW before
     - mW gated
   * - ``u_value_indexer.u_read0_gate``, ``u_read1_gate``
     - 512
     - 0.78
     - 0.06
   * - ``u_value_indexer.u_table_gate``
     - 120
     - 0.18
     - 0.03
   * - ``u_level_decoder.u_data_gate``
     - 908
     - 0.81
     - 0.01
   * - ``u_segment_finder.u_summary_gate``
     - 256
     - 0.38
     - 0.02
   * - ``u_skip_engine.u_queue_gate``
     - 480
     - 0.71
     - 0.13
   * - ``u_funnel_shifter.u_held_gate``
     - 256
     - 0.21
     - 0.04
   * - Seven gates
     - 2,532
     - 3.07
     - 0.29

The register group gates thus save about 2.8 mW, for seven gates of about
1.5 uW each. The groups left ungated in section 5.3.2 (the three port
register groups and the value parser's lines) keep about 2.2 mW. The
block's ``power_mw`` of 56.70 mW in run r33 is expected to fall to about
33.4 mW (estimate), 56.70 mW less the macro clock saving (20.49 mW), the
register saving (2.78 mW) and the replaced buffers (0.14 mW), plus the
gates. The stated 18.0 mW of macro power stays in that figure. Revision B
places the same netlist and is expected to fall by as much from its
56.60 mW.

5.3.5 Clock tree
~~~~~~~~~~~~~~~~

The core clock enters at ``clk`` and is distributed by one buffered tree,
estimated on M5 and routed on M4 to M7. Its buffers are LVT. A ``BUFx12``
drives the root and trunk, and ``BUFx4`` to ``BUFx12`` the levels below, with leaf clusters of
up to 12 sinks within 20 um. A register's clock passes 11 or 12 cells from
the pin, its unit's clock gate and group gate among them where it has
them. Each gated branch is delayed at its gate's clock pin until its mean
arrival is within 18 ps of the latest branch (run r28). Before that, a
gate below another gate whose branch lies more than 25 ps after the mean of
all sinks is hung one buffer higher in its parent's tree, in up to six
rounds, because the nested gates of the freeze at 1a5daa3 otherwise set
the latest branch 60 to 140 ps after the unit branches. A unit gate is not
raised, because that takes the time from its enable. Every leaf is then
brought within 25 ps of the mean arrival of all register and SRAM clock
pins at SS, in up to eight rounds, as follows.

- A register hung directly on a trunk buffer gets a ``BUFx4`` of its own.
- An early leaf gets a ``BUFx4`` ahead of its driver.
- A late SRAM has its gate moved one level up the tree.
- A late leaf has the first RVT buffer above it swapped to LVT of the same
  size, and its parent too if it is still late in the next round. The LVT
  tree has no RVT buffer, so this step swaps nothing, and late leaves are
  left to the routed balance below.

The routed tree spreads the leaves again: on release candidate r38 the
tree stage estimated 49.4 ps of skew at SS on A, and the final database
read 98.6 ps, with the unpack gate's whole branch early (526 to 558 ps)
and the level decoder's data leaves and the farthest free leaves late (up
to 624.6 ps) about a mean of 576.1 ps. The first two rounds of the routed
ECO (section 7.3) therefore balance the late end once more on the extracted
clock, in up to six passes: a leaf whose latest clock pin stands more than
22 ps after the mean of the core clock's register and SRAM clock pins
(late arrival at SS) has the first RVT buffer above it swapped to LVT, or,
where its path up to the gate is LVT already, the first LVT buffer to
SLVT. The swapped cells keep their outline and pins, so no wire changes.
The early end is left as routed: sizing the early parts of the tree down
moved them by a few ps at most, because the lighter load speeds the cell
above. On r38's final databases the swaps alone gave 68.6 ps on A (190
buffers) and 70.2 ps on B (53 buffers). In release 1.2 (run r39) the ECO
swapped 161 buffers on A and 56 on B, and the clock-tree script read
66.4 and 69.5 ps at SS. The early end is then a part of a branch or, on
B, one SRAM about 47 ps before the mean.

Upsizing late leaves was tried first and made the skew worse, because
larger leaves loaded their parents (run r35).

Up to release 1.2 the tree's buffers were RVT, as the flops, and the
branch balance brought every branch to the latest one: 654.1 ps at SS on
A in run r39, where the final database read a mean insertion of 585.1 ps
against 505.7 ps in release 1.1. Raising nested gates (run r38) and the
routed leaf balance (run r39) moved the late end but not the mean. The
same tree in LVT set the branch target at 555.1 ps and the final mean at
490.2 ps on A (run r40), for about 0.5 mW more power, and it is the tree
from then on. The routed leaf balance then swaps LVT buffers to SLVT. In
the clean run r41 the final databases read 496.4 ps on A and 487.0 ps on
B, with 57.4 and 54.9 ps of skew at SS.

The clock script sizes up the driver of every clock net with a pin over
55 ps at SS on the estimate, and gives a pin behind the largest buffer
(``BUFx24``) a ``BUFx4`` of its own beside it, in rounds until one
changes nothing (at most six). With three rounds, B's tree in run r41
left a register that the tree builder had clustered 110 um from its three
leaf mates at 76.5 ps at SS, and sign-off read it at 65.4 ps at TT.

Each SRAM's clock pin is driven by its own gate, placed just west of the
pin outside the macro's halo and clocked from the net one level above the
nearest register leaf, so that the gate's delay takes the place of a leaf
buffer's. The flow's clock-pin slew target of 55 ps at SS adds a ``BUFx8``
at the macro pin where the gate alone gives 64 ps. The gate samples ``ce``
ahead of the macro's own edge, so the enable path, not the address path,
binds at the macro (section 5.3.1).

The tree's limits are given below. The project's clock-tree script reads
skew and insertion midway between early and late arrival at SS on the final
database, and counts the hold buffers that the tree repair added.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Limit
     - Source
   * - Skew over register and SRAM clock pins, SS
     - 80 ps
     - this section
   * - Mean insertion, SS
     - 505.7 ps on A, 502.5 ps on B (release 1.1, run r33)
     - no later than release 1.1
   * - Clock-pin slew, TT
     - 60 ps
     - sign-off
   * - Port registers about their clock's mean, SS
     - 58.8 ps
     - section 7.1
   * - Hold buffers added by the tree repair
     - 2,000
     - this section

The run records give the measured figures of each release.

5.4 Modes
---------

The block has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and ``clk`` runs at 100 MHz, and the full scan design
shifts through eight chains of nearly equal length (``scan_in[i]`` to
``scan_out[i]``). Every gate is then open, so the AXI4-Lite registers shift
on every scan edge and every macro is clocked, reading or writing as its
``ce`` and ``we`` happen to stand. The flops of the two synchronizers are left out of the
chains. Both resets must be applied after a shift before functional use.

``scan_en`` changes only while ``clk`` is stopped or runs at the shift
rate, never while it runs at 850 MHz, so its change at the latch of a gate
is never timed at the core rate. With ``scan_en`` held at 1, OpenSTA passes
no edge through an ASAP7 integrated clock gate. The flow's own shift-mode
timing therefore sees only the 1,554 free-running registers, its SDC
leaves ``scan_en`` free, and only sign-off, which holds ``scan_en`` by case
analysis, times the gated registers and the macros in shift. Hold across
the new branches in shift is thus first timed at sign-off.

6 Resets
========

6.1 Synchronous assertion
-------------------------

Each clock domain has its own active-low reset (``rst_n`` for the core,
``axil_rst_n`` for AXI4-Lite). Each pin passes through its own
``skd_reset_sync``, clocked by ``clk``, which samples the pin as data
through two flops without asynchronous reset and drives two levels, the
port reset and one edge later the logic reset. The port handshake flops
(every ``tready`` output, ``m_out_tvalid``, the AXI4-Lite ready and valid
outputs and ``irq``) are cleared synchronously by the port reset or the
logic reset, and every other control flop by the logic reset. The ready
and valid outputs come straight from these flops.

Data registers that are read only under a valid flag, pointer or count
that the logic reset clears have no reset. They are the input skid entries
and beat registers, the line, read data and queue registers of the value
indexer, level decoder and skip engine (among them every group of section
5.3.2), the selection summary bits, the held line and pipeline data of the
funnel shifter and unpack array, and the packer's entries and data. A
register group gate therefore needs no reset term in its enable, and a
group that holds a register with a synchronous reset would get the core
logic reset in its enable, as the unit gates have.

Assertion is synchronous for a reason. A reset that reaches the flops of one
bus asynchronously can clear some of them before an edge and others after
it, so a beat leaves with ``tvalid`` high and part of its data cleared, and
a ready output that falls in mid-cycle breaks the switch's input budget. With
the pin sampled as data every flop sees its reset at the same edge, and the
ports close one edge before the logic behind them is cleared, so every
transfer is either whole or absent.

The sequence is given below. E1 is the first ``clk`` edge at which the
synchronizer samples the pin low, and R1 the first at which it samples it
high again.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Assertion (E)
     - Release (R)
   * - 1
     - first synchronizer flop takes the pin
     - first synchronizer flop takes the pin
   * - 2
     - port reset asserted
     - port reset released
   * - 3
     - port flops cleared, logic reset asserted; a transfer at this edge
       is the last one
     - logic reset released; port flops still held
   * - 4
     - every other flop cleared
     - first edge of normal operation; port flops free
   * - 5
     -
     - first possible transfer on a core port

The clock gates of the units open at E4 because the logic reset is in their
enables. The AXI4-Lite synchronizer forces the divider's gate open while its
port reset or logic reset is asserted, so the AXI4-Lite domain takes every
core edge from E3 to R3. After R3 only phase edges pass, and the domain's
first normal edge is the first phase edge at or after R4.

Note that the forced edge E3 may follow the last phase edge by one core
period, which is too early for paths timed over the AXI4-Lite period, so
AXI4-Lite registers other than the port flops may take wrong values there.
Every one of them is cleared at E4, and the outputs that the tile sees are
port flops cleared at E3, so no such value leaves the block. Every AXI4-Lite
register has a synchronous reset, so none changes state at a forced edge
after E4, and the core-rate edges up to R3 launch no transition.

6.2 Core reset alone
--------------------

A core reset aborts every page in flight on all three inputs and on the
output and clears the state of every buffer half. A page cut on the output
is not closed with TLAST, and the sources restart their pages from the first
beat. A beat accepted at E3 on an input belongs to an aborted page. The
AXI4-Lite domain runs on, its registers keep their values, and
STATUS.CORE_RESET reads 1 while the core logic reset is asserted. Events of
pages aborted by the reset are not counted.

A selection beat that is held in the skid register and not transferred by
E3 is never accepted, and the logic reset clears it at E4. Its source shares
``rst_n`` and must withdraw it like any other beat of an aborted page, since
a beat still offered after the release is taken as the first beat of a new
page. The selection port's flop opens at R4 at the earliest, so the block
copies no selection beat before edge R5. The first selection transfer is at
R6 for a beat with no bit set, and at R14 at the earliest for a beat with a
selected row, whose wait of section 8.1 then starts with the copy at R5.

6.3 AXI4-Lite reset alone
-------------------------

An AXI4-Lite reset clears every register, counter and handshake state of
the AXI4-Lite domain and holds ``irq`` low. Decoding goes on. An event from
E1 to R4-2 is lost, and an event at R4-1 or later is counted. A transaction
accepted at E3, or a response still pending at E3, gets no response. The
master shares this reset and drops its own transactions.

6.4 Both resets
---------------

When both resets are asserted, each domain follows its own sequence and the
order of the two pins is free. If the AXI4-Lite reset is released first,
STATUS.CORE_RESET reads 1 until the core reset ends. If the core reset is
released first, events of the first pages are lost until the AXI4-Lite
domain leaves reset.

6.5 Minimum lengths
-------------------

A reset must stay asserted until every stage that it drives has acted. The
minimum lengths are derived below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - ``rst_n``
     - ``axil_rst_n``
   * - Synchronizer flops (E1, E2)
     - 2 core edges
     - 2 core edges
   * - Port stage (E3)
     - 1 core edge
     - 1 core edge, forced through the gate
   * - Logic stage (E4)
     - 1 core edge
     - 1 core edge, forced through the gate
   * - Needed by the block
     - 4 core cycles
     - 4 core cycles
   * - Minimum length
     - 4 core cycles
     - 8 core cycles (4 AXI4-Lite cycles)

For ``rst_n`` the pin must be sampled low at E1 to E4, which is 4 core
cycles, so the logic is cleared before the release enters the synchronizer.
The AXI4-Lite domain needs the same four edges, and the divider passing
every edge from E3 gives them at core rate. Its pin, however, comes from the
tile's AXI4-Lite logic, which moves only at AXI4-Lite edges and counts in
its own cycles. The length is therefore set at 4 AXI4-Lite cycles (8 core
cycles). This covers the block's 4 core edges from either phase and gives
the master the same four stages on its own side of the handshake. Shorter
pulses are outside this specification.

7 Timing Budgets
================

7.1 Ports
---------

Every input but ``m_out_tready``, the three ``tvalid`` inputs and the
selection data enters a flop with no logic ahead of it, and every output
comes straight from a flop, except ``s_lvl_tready`` and ``s_sel_tready``,
which are each the AND of the unit's ready flop and the port's open flop
(section 5.3). ``s_val_tvalid`` and ``s_lvl_tvalid`` reach the load enables
of the skid entries (514 flops) and of the level beat (257 flops) through
the accept AND of valid and ready. ``m_out_tready`` drives the
enable of the output register's clock gate and about 15 control flops of
the two-beat skid buffer, because the output register must load the next beat at the edge at
which tready is sampled. The budgets below count from the mean clock arrival
at the port registers. Time left inside is the period less the external
delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 13 12 12 23

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Time left inside
   * - ``s_val_*``, ``s_lvl_*``, ``m_out_tready``, ``axil_phase``,
       ``rst_n``, ``axil_rst_n``
     - ``core_clk``
     - 470 ps
     -
     - 1,176 - 470 - 35 = 671 ps
   * - ``s_sel_*``
     - ``core_clk``
     - 590 ps
     -
     - 1,176 - 590 - 35 = 551 ps
   * - ``m_out_*``, ``s_*_tready``
     - ``core_clk``
     -
     - 530 ps
     - 1,176 - 530 - 35 = 611 ps
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 1,060 ps
     - 1,060 ps
     - 2,352 - 1,060 - 70 = 1,222 ps
   * - every port in ``shift``
     - ``scan_clk``
     - 4 ns
     - 4 ns
     - 10 - 4 - 0.035 = 5.97 ns

The tightest use of these is ``m_out_tready``. It reaches one clock-gate
enable and about 15 flops, a buffer tree of two levels that takes about
100 ps at the slow corner, and with 100 ps of wire and the gate's setup it
uses about 250 ps of its 671 ps counted from the port registers' clock
(estimate). The output register's gate receives its clock about 155 ps
earlier, so counted from that gate's clock the path uses about 405 ps.
Every budget that ends at a gate enable counts that gate's lead in the same
way. On the final database of run r33 at SS the worst slack from
``s_val_tvalid`` into the skid entries was 52.3 ps, from ``s_lvl_tvalid``
into the level beat 29.5 ps, and from ``s_sel_tvalid`` into the selection
copy 31.3 ps. The selection input also has
logic ahead of its flops, because the segment finder copies a beat while
it holds it (section 3.4). ``s_sel_tvalid`` enables the copy into the skid
register and sets the held-beat flags, and ``s_sel_tdata`` passes a
256-input OR into the ready flop, so that a beat with no bit set is
accepted one edge after its copy. On the synthesized netlist of commit
1661893 at SS, with ideal clocks and no wire, the OR path takes 330 ps of
its 551 ps through five levels of OR gates and leaves 191 ps of slack, the
worst core path of that netlist, and the enable paths leave 346 ps. A trial
placement of the same RTL through the flow's detail placement, with
placement wire estimates and ideal clocks, left 46.5 ps on the OR path,
which gained the port's input buffer and one repeater, 30.1 ps on the copy
enable into ``beat_held``, and 5.8 ps on the worst core path, in the
segment finder's search. These margins are still to be read with the
clock tree and OCV. An output uses about 105 ps of clock to output and
its wire to the pin out of 611 ps. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

The port registers are every flop that a port reaches through logic
without another flop, or from which a port is driven through logic
without another flop, whether it is behind a clock gate or not. At every
corner and mode that sign-off times, the clock arrival of each must lie
within 5% of the period of the mean arrival over the port registers of its
clock (58.8 ps on ``core_clk``, 117.6 ps on ``axil_clk``). This is the one
definition of port skew in this specification. The port registers of each
interface are clocked from one balanced branch to meet it, and no port
register is behind a register group gate (section 5.3.2).

7.2 Internal paths
------------------

A register-to-register path at the slow corner (SS, 0.63 V, 100 C) has the
time for logic and wire derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Core period
     - 1,176
   * - Setup uncertainty
     - -35
   * - Clock to output, ``DFFHQNx1`` (SS, 20 ps slew, 4 fF, estimate)
     - -105
   * - Setup of a scan flop, ``SDFHx1``, of which 18 ps is the scan input
     - -38
   * - 5% OCV on cells and nets of the remaining path
     - -50
   * - Left for logic and wire
     - about 950

A path out of a macro has 218 ps of clock to output with the 10% derate
(240 ps) in place of the flop's 105 ps, and the read data are registered
next to the pins. The loops that feed themselves are cut as follows.

- The mapper's loop is one subtraction and its sign (section 3.5).
- The segment finder's loop is a priority encoder over 64 rows and a
  one-hot mask.
- The skip engine's bit pointer loop is one adder.
- The indexer's header offset loop has no multiplier.
- The funnel shifter takes two stages and the unpack lanes one or two.

Synthesis maps to RVT and LVT cells, with RVT for flops. The clock tree's
buffers are LVT (section 5.3.5).
SLVT cells are used only by timing repair, and a project script holds them
to at most 25% of cells.

7.3 Repair margins
------------------

The tree repair times hold on placement estimates, and the routed ECO
times it on the extraction that sign-off also reads. The ECO's hold margin
is 5 ps, which covers the flow's difference from sign-off on one extracted
database (within 5 ps in run r26, 1.3 ps in run r33). The ECO adds no SRAM
extra, because it reads extracted wires. Each margin of the tree repair
adds the estimate's hold error at FF of its endpoint class to the ECO's
5 ps. The error was measured on run r33's tree and routed databases of both
revisions, at the endpoint that leaves 1% of the register paths (about 130
endpoints a class) to the ECO (run r36). The margins are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoint class
     - Estimate error (ps)
     - Margin at the tree repair (ps)
     - Set by
   * - Register paths (scan input, flop data)
     - 4.0
     - 9
     - hold margin
   * - SRAM pins
     - 17.3
     - 23
     - hold margin, and 14 ps of hold uncertainty on the macro clock pins
   * - Stream inputs
     - 10.7
     - 16
     - hold margin, and a minimum input delay 7 ps below the SDC's
   * - AXI4-Lite inputs
     - 0.3, and up to 43.3 between shift and functional timing (B, FF,
       run r38)
     - 54
     - hold margin, and a 45 ps extra that the ECO keeps

The resizer's hold repair backs a buffer out when its driver's slew
rises, and it reads that slew on the placement estimate of the split net
against the extraction of the whole one. The backed-out net then stays on
its estimate, which can read the endpoint as repaired: in run r40 one path
into ``u_axil_regs.pending_errors[1]`` read -4.1 ps at FF on the
extraction, +5.4 ps after the buffer was backed out, and -4.1 ps at
sign-off. The ECO therefore lists the endpoints below its margin on the
extraction before the repair, and each one whose worst path afterwards
holds no cell that the repair added gets a delay cell ahead of its pin,
the smallest that covers its shortfall, where setup keeps 60 ps beyond
the repair's setup margin.

The tree repair's 40 ps setup margin covers the estimate's setup error at
SS on A (36.9 ps at the 1st percentile, run r36). B's larger error in the
segment finder (up to 85 ps) is left to the routed ECO. The routed ECO
repairs setup to 30 ps, which is more than a round's route gives back (at
most 4.5 ps in run r33) with the flow's 1.0 ps difference from sign-off,
because the ECO's hold repair keeps 20 ps of setup.

8 Latency and Throughput
========================

8.1 Selection latency
---------------------

The selection latency is counted from the edge at which a selection beat is
accepted to the edge at which the output beat that carries the first slot
of a selected row of that beat is accepted. It is bounded at 20 cycles with
no condition other than ``m_out_tready`` held at 1 from 12 cycles before
the acceptance to the output beat's acceptance, so earlier pages in
flight, back-to-back beats and a page's first line are included. The design
keeps 2 cycles of margin, and the latency run fails a page over 18 cycles.

The bound counts from the acceptance. Deferred acceptance moves the wait
for the walk ahead of the handshake, where the selection source holds the
beat with ``s_sel_tready`` at 0, so the time from the offer to the output
beat is not shortened. In the latency run, ``rep64_bp_row250`` waits 2,009
cycles before its acceptance and then takes 8. A scheduler that sizes its
credits on this bound must count from the acceptance, and the wait before
it is given in the second table of this section.

A beat is accepted only after the skip engine has taken the first operation
of its first selected row (section 3.4). Whatever lies ahead of that row,
the level runs and groups walked, the value runs skipped, the takes of
earlier rows and the decode of earlier pages, is therefore spent before the
acceptance and counts towards the wait of this section's second table, not
the latency. The stages from the edge X at which the skip engine takes the
operation are given below.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Stage
     - Cycles
   * - Value buffer read (request register, macro and read register)
     - 3
   * - Funnel shifter
     - 2
   * - Unpack and null insertion
     - 2
   * - Compaction and output register
     - 2
   * - Output handshake
     - 1
   * - Output beat accepted, from X
     - 10
   * - Less the marker pulse and ``s_sel_tready`` registers, beside the
       read (acceptance at X+2)
     - -2
   * - Latency with the drain rule of section 3.8
     - 8
   * - Partial-beat wait, while further operations of the page are in
       flight
     - 0 to 4
   * - Line fill, when the take spans two lines of which neither is held
       (a page's first take included)
     - 0 or 1
   * - Worst latency
     - 13

The other conditions add nothing. Operations of earlier pages, and of
earlier rows of the same page, left the mapper before the marked one, and
the packer sends their beats ahead of it at one beat per cycle. A
back-to-back beat is not copied until this one is accepted, so none of its
rows can reach the mapper ahead of the take. The take holds a credit, so at
most 7 entries lie ahead of it between the skip engine and the packer's
queue. With ``m_out_tready`` at 1 from X-10, the packer's skid register
empties within 2 cycles and its queue of at most 8 entries within 8 more,
after which the credit loop of section 3.6 takes every entry on arrival, so
the marked take enters the packer at X+7 without waiting. When
``m_out_tready`` has been 0 later than X-10, entries of earlier rows can
still be queued ahead of the take, and the latency can exceed this table,
which the bound then does not cover. A copy of the testbench outside the
repository that held ``m_out_tready`` at 0 from each selection offer until
the acceptance, for waits of up to 40 cycles, measured every page of the
latency run at 8 to 11 cycles on commit 2314e60, because few takes were
queued ahead of the marked one in these cases. Without the 40-cycle limit
that copy deadlocked, since a held beat can wait for takes of earlier rows
that need the output (Harstad-SKD Interface, section 2.3). The worst latency of 13 cycles leaves
5 cycles under the 18 that the latency run allows. That run sends no random
output stalls, and it fails a page whose ``m_out_tready`` falls after the
acceptance.

The skip engine's take of the operation into its operation stage is the
earliest point after which the count no longer depends on the page. At the finder's judgment of the marked piece,
or at the mapper's load of its segment, the merge of stage 2, the fetch of
the next run descriptor and the operations still ahead in the mapper and
skip engine would lie between the acceptance and the take, and with the
partial-beat wait they could exceed 18 cycles. Where nothing lies ahead of
the row and the page's values are in, the take follows the judgment by 4
cycles.

The wait before the acceptance is bounded by the decode ahead of the beat,
not by a fixed number. It is counted from the cycle in which TVALID rises,
with the skid register empty (section 3.4). On an idle input the port opens
one cycle later, which adds 1 cycle. A beat offered right after the
transfer of the one before finds the skid register empty, because that beat
was written to its half in the cycle after its copy, unless both halves
were full. The stages for a beat with a selected row, with its page's
levels and values accepted in full, are given below.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Stage
     - Cycles
   * - Copy into the skid register
     - 1
   * - Line forwarded into the search window (buffer written beside)
     - 1
   * - Change or held line's segment end queued
     - 1
   * - Builder pieces: the marked piece, plus 1 for an unselected piece
       ahead of it in the line or for the kept end at the held line's first
       row
     - 1 or 2
   * - Stage 2 and segment register
     - 1
   * - Mapper segment and operation registers
     - 2
   * - Skip engine takes the operation, marker pulse registered
     - 1
   * - ``s_sel_tready`` register, then the transfer
     - 2
   * - Wait with nothing ahead of the first selected row
     - 10 to 12, 11 to 13 on an idle input
   * - Page start in the level decoder, from the page's last level beat to
       its first chunk in the segment finder, in place of the first two
       stages when it ends later
     - 13 to 26
   * - Page start in the value indexer, from the page's last value beat to
       its first run count in the mapper, in place of the stages up to the
       mapper's segment register when it ends later
     - up to 14
   * - Rows ahead in the beat's line or in earlier lines not yet walked
     - 1 per level run or group of eight, per chunk piece, per value run
       skipped and per take of earlier rows
   * - Later pieces of the marked segment, unless the row after the first
       selected row is an unselected row of its line: the first row's own
       and those of the selected rows after it in its line, alike in
       definedness, reaching stage 2 back to back
     - 1 per piece, and 1 more at the segment's end unless an unselected
       row ends it
   * - Earlier page in flight
     - until the mapper has started the beat's page

The level decoder's page start is 13 or 14 cycles with a repetition section
alone and 17 to 19 with a definition section, whose length word is read
once the header is checked. A first chunk that is also the page's last
leaves only when both sections are parsed to their ends, at one run header
or group per cycle, the levels past the page's last entry included. This
gives 15 cycles with no level section, and at most 21 with a repetition
section alone and 26 with a definition section (a length word across two
lines, one bit-packed group and seven runs past the last entry). A beat
with a selected row is therefore transferred at the later of the wait from
the offer and the page's start, which ends 21 to 34 cycles after the page's
last level beat (13 to 26 cycles and the 8 that follow the forwarded line)
and up to 18 after its last value beat (14 cycles and the 4 that follow the
mapper's segment register), plus the pieces that join the marked segment.

A beat with no bit set is copied at the end of the first cycle and
transferred at the end of the second, so it waits 2 cycles, 3 on an idle
input, and beats with no bit set pass back to back at one per 2 cycles. A
beat with a bit set that yields no take waits for the end of its page's
walk, and a beat of a page with a level error waits until the walk reaches
the error chunk (section 3.4). A level or value source must not hold its
page waiting for a selection beat to be accepted, because that beat waits
for the walk of the same page (Harstad-SKD Interface, section 2.3).

The wait is 10 cycles for the page's first row and 12 for the first row of
a later line when nothing lies ahead of the row. The selection input holds
one beat at a time, so on sparse lines it carries one beat with a selected
row per 12 cycles plus the walk ahead of the row that the previous beat's
walk has not covered, and one beat with none per 2 cycles. The design
keeps this one-beat look-ahead, so the rates below stand as a deviation
from the release 1.0 design, which accepted beats on arrival.

- A page of 16,384 flat rows with row 0 of every line selected and one RLE
  value run for the whole page takes 64 takes and 64 skips, about
  64 x 12 = 768 cycles at the selection input, against about 130 when beats
  were accepted on arrival.
- A page with no row selected passes 256 rows per 2 cycles at the selection
  input. With value runs of 100 values the value side, at one cycle per
  run, is the slower, and with runs of 256 values or more the selection
  input sets 2 cycles per run (3 before commit 1661893). ``skip_cost`` is
  measured on runs of 8 to 64 values and does not show this.

The workload's sparse phase measures the cycles per beat with a selected
row as ``sparse_cycles``, on the pages defined in section 8.2.

The latency run on commit d00dcde measured the pages of section 11.3 as
given below, with the wait from the cycle in which ``s_sel_tvalid`` rose to
the transfer of the measured beat, taken by a copy of the testbench outside
the repository that prints each selection transfer. The worst latency is
11 cycles, on the pages whose first slot leaves by the partial-beat wait,
and the single-row pages take 8 cycles, or 9 where the take is the page's
first line fill. The waits grow with the level groups, value runs and
entries walked ahead of the row, as the table above gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Page
     - Wait
     - Latency
   * - ``f1_64beat_row0``, ``f1_5beat_row0``
     - 10, 10
     - 9, 9
   * - ``f1_64beat_row255``, ``f1_5beat_row255``
     - 11, 11
     - 8, 8
   * - ``f1_64beat_r16383``
     - 12
     - 9
   * - ``f2_packed_levels``, ``f2_short_runs``
     - 41, 42
     - 8, 8
   * - ``r2_alternate``
     - 10
     - 11
   * - ``r2_rep4_row250``, ``rep4_rle_row250``
     - 133, 511
     - 11, 11
   * - ``r2_rle50_row200``, ``r2_rle8_row200``
     - 14, 35
     - 8, 8
   * - ``r2_beat_gap``
     - 11
     - 8
   * - ``rep64_bp_row250``, ``rep64_rle_row250``
     - 2,009, 511
     - 8, 9
   * - ``rep64_runs_r250``
     - 759
     - 9
   * - ``runs1_bp_row255``, ``runs1_rle_row255``
     - 286, 265
     - 9, 9
   * - ``alternate_nulls``, ``alternate_rep2``
     - 11, 10
     - 11, 11
   * - ``deep_run_r250``, ``deep_run_r16000``
     - 11, 11
     - 8, 9
   * - ``b2b_beat0``, ``b2b_beat3``
     - 11, 11
     - 8, 9

The same copy of the testbench sent four pages of 16,384 flat rows with one
selected row in each of the 64 lines, beats back to back, on commit
d00dcde. It measured 11.0 cycles per beat with row 100 of every line
selected, 12.0 with row 0, 12.0 with row 255 and 11.0 with a random row,
and 3 cycles per beat with no bit set. Since commit 1661893 a beat with no
bit set passes in 2 cycles, which a copy of the RTL outside the repository
that prints each selection copy and transfer showed in the resets run
(transfers of back-to-back empty beats 2 cycles apart, and 3 cycles from
TVALID on an idle input).

The Selection Path Redesign (Harstad-SKD Selection Path Redesign) is not
built. It reaches the bound with a row index, a two-entry record queue, a
definition walker and a far walk of the run table, and it has the same
one-beat look-ahead on sparse lines. Deferred acceptance reaches the bound
with the existing walk, adds no array or far path, and removes most of the
finder's chunk queue.

8.2 Throughput
--------------

At 850 MHz with 4 lanes the block returns up to 3.4 G slots per second
(13.6 GB/s), one full output beat every second cycle. The value input
carries 256/VW values per cycle, so it keeps up with 4 lanes at every
width. A
skipped run or group costs one cycle, as does indexing it, so the value side
drops runs at 850 M per second. The bounds below allow 5% for page switches
and pipeline fill within a phase.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Figure
     - Definition
     - Bound
   * - ``take_rate``
     - Selected slots per lane per cycle over the take phase (every row
       selected, long bit-packed runs), from its first output beat to its
       last
     - at least 0.95
   * - ``skip_cost``
     - Cycles per dropped value run or bit-packed group over the skip phase
       (no row selected, value runs of 8 to 64 values, RLE levels), from
       the TLAST beat of the phase's first page to that of its last, over
       the value runs of the pages after the first
     - at most 1.05
   * - ``select_latency``
     - Worst selection latency of section 8.1 over the latency run's cases
     - at most 20

The sparse phase of the workload run sends four pages, each of 16,384 flat
rows (every entry defined, no repetition) in RLE levels, with 8-bit values
in 256 RLE value runs of 64 values. One row at a random position is
selected in each 256-row line, the selection beats follow back to back
once the page's level and value pages have been accepted in full, and the
first page waits until the pages before it have closed on the output. The
figure ``sparse_cycles`` is the cycles per selection beat from the first
beat's offer to the last beat's acceptance. A beat costs 12 cycles when
nothing lies ahead of its row (section 8.1), and one more for each value
run ahead of the row in its line that the walk has not already skipped
while the beat was copied and searched. The bound of 14 holds for these
pages only. A row at position 128 over value runs of 32 values, for
instance, waits about 16 cycles. The workload run on commit 1661893
measured 12.70, as on commit 89b67a9.

The segment finder's chunk queue is cut to 4 chunks, with which the
workload run on commit d00dcde measured ``take_rate`` 0.992 and
``skip_cost`` 1.023, the figures of the 32-chunk queue, and the workload
run on commit 1661893 measured the same.

On a value page of more than 512 runs the rebuild of section 3.2 shares the
buffer's port with the skip engine, so ``skip_cost`` is held on pages of at
most 512 runs.

9 Floorplan
===========

9.1 Outline
-----------

The area estimate is given below. It is replaced by the figures of the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Macros, 6 x 1,404.5 + 2 x 1,556.1 + 2 x 702.2
     - 12,944
   * - Standard cells, 50,000 at 0.13 um2 (estimate)
     - 6,500
   * - Core of A at 48% starting utilization, 19,444 / 0.48
     - 40,508
   * - Core of B at 55% starting utilization, 19,444 / 0.55
     - 35,353

A's west edge is 1.6 times its north edge, so its width is
sqrt(40,508 / 1.6) = 159.1 um and its height 254.6 um. B keeps the height
and every west, north and south pin, so its width is 35,353 / 254.6 =
138.9 um, 0.873 of A's, and the strip taken off is 20.3 um. The cells then
fill 24% of the area that the macros leave in A and 29% in B (estimate).

The first synthesis replaced the estimate. At ``LANES`` = 8 the flat netlist
held 81,097 cells and at ``LANES`` = 4 it held 67,219, because the unpack
array, the output packer and the funnel shifter's output follow ``LANES``
while the level decoder, the indexer and the segment finder do not. No value
in the allowed range reaches 50,000, so ``LANES`` is 4, the value that comes
nearest. The flow sizes the core from the synthesized cell area at the same
48% starting utilization, so the outline grows with the cells and keeps its
1.6 ratio. The run records give the measured figures.

9.2 Macro placement
-------------------

The macros stand in columns on the east side in orientation R0, with their
pins facing west into a 12 um channel that holds their interface registers.
Signals reach a column's channel over the columns to its west on M6, the
only horizontal signal layer above the macros' M1 to M4 blockage, which
gives about 84 / 0.064 = 1,300 tracks per 84 um macro, less the grid's via
landings. Three 84 um macros with their 4 um gaps need 268 um, more than
the 254.6 um core, so no column holds more than two. The columns are placed
from the east edge westward, as given below (x from the west core edge and
y from the south, in um).

.. list-table::
   :header-rows: 1
   :widths: 34 17 27 22

   * - Macros
     - x
     - y
     - Reason
   * - ``u_level_buf0``, ``u_level_buf1``
     - 142.4 to 159.1
     - 40 to 124, 128 to 212
     - level data are narrow and tolerate distance
   * - ``u_value_buf2``, ``u_value_buf3``, ``u_value_runs1``
     - 113.7 to 130.4
     - 4 to 88, 92 to 176, 180 to 222
     - read path short to the output pins
   * - ``u_value_buf0``, ``u_value_buf1``, ``u_value_runs0``
     - 85.0 to 101.7
     - 4 to 88, 92 to 176, 180 to 222
     - as above
   * - ``u_select_buf0``, ``u_select_buf1``
     - 39.7 to 73.0
     - 70 to 116.8, 121 to 167.8
     - beside the selection pins

Each x follows from the one to its east, 159.1 - 16.72 = 142.4, then less a
12 um channel and the next column's width, down to the selection column's
west edge at 73.0 - 33.25 = 39.7 um. The logic occupies the west band below
x = 39.7 over the full height, the channels and the pockets above and below
the macros. The value indexer sits at the band's north end, the level
decoder, segment finder and mapper in the middle, and the skip engine,
funnel shifter, unpack array and output packer in the south-west, so the
512-bit window and the compaction network stay within about 90 um of the
output pins. The value write bus carries the long north-to-south distance
through pipeline registers. The channels carry soft blockages, so the placer
puts no more than the interface registers there.

9.3 Pins
--------

The west edge holds the four streams in the switch's order, north to south
``s_val_``, ``s_lvl_``, ``s_sel_``, ``m_out_``, 1,076 pins in all
(3 x 259 + 299). Within a group the data run LSB first from north to south,
followed by the side-band and handshake signals. The pins alternate between
M4 and M6, which leaves 2 x 254.6 / 1,076 = 0.47 um between pins on each
layer. The north edge holds 103 pins (98 of AXI4-Lite, ``irq``, ``clk``,
``rst_n``, ``axil_rst_n`` and ``axil_phase``) and the south edge the 17
scan pins, all on M5 and all within the western 65% of A's width
(103.4 um). The east edge has no pins.

9.4 Revision B
--------------

Revision B places revision A's scan-inserted netlist in a die that keeps
A's height, west edge and every pin. Sign-off's equivalence check proves
B's final netlist against that netlist, and its frozen table holds B's
logic, pins and pin order to A's final layout. The east edge
moves west until A's synthesized cells and the macros fill 55% of the
core, which is the measure of A's 48%. The derivation below takes A's die
and areas from run r09.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Quantity
     - Value
   * - A's die, core margin 2.16 um
     - 172.908 x 276.750 um
   * - Core height, 276.750 - 2 x 2.16
     - 272.430 um
   * - A's synthesized cells and macros, 9,088.8 + 12,943.6
     - 22,032.4 um2
   * - B's core at 55%, 22,032.4 / 0.55
     - 40,058.9 um2
   * - Core width, 40,058.9 / 272.430, in whole 0.054 um sites
     - 147.042 um (2,723 sites)
   * - Die width, 147.042 + 2 x 2.16
     - 151.362 um
   * - Die area
     - 41,889 um2
   * - West edge over north edge, 276.750 / 151.362
     - 1.828
   * - Strip given up on the east side
     - 21.546 um

The core width is rounded down to the site grid, so the starting
utilization is 55.0% and never below it. The die goal of revision B in its
sign-off limits, 42,100 um2, is this outline for the RTL frozen at 0d91a84
(42,061 um2 in run r23), as revision A's goal of 48,100 um2 is A's 48%
outline of the same RTL. The netlist that B places is
larger than the synthesized one, because it holds A's scan flops and A's
placement buffers (10,562 um2 of cells), and it fills 58.7% of B's core
(run b01).

A's four columns and three channels would take 3 x 16.72 + 33.25 +
3 x 12 = 119.41 um of B's 147.042 um, which leaves a logic band of 27.6 um
against A's 49.2 um. B therefore stands its ten macros in three columns.
The two run tables join the level buffers in the east column
(2 x 84 + 2 x 42 + 3 x 4 = 264 um of the 272.43 um core), and the two
selection buffers stand above value page A in the west column. This
removes one 16.72 um column and one 12 um channel. The west column holds
2 x 84 + 2 x 46.8 = 261.6 um of macros, so its three gaps take the
10.83 um that the core height leaves, 3.6 um each on the macro grid. The
halos then overlap by 0.4 um and no row is left between the macros. The
RTL frozen at 1661893 is smaller, and its 48% outline gives a core height
of about 264.3 um, so the gaps shrink to about 0.9 um. The east column
still fits with its 4 um gaps, and the west column's macros stand under
1 um apart with their halos overlapping, which is allowed because every
pin faces west and nothing is placed or routed between them. Every
column is aligned on its east face, so the 16.53 um notch beside page A
joins the logic band. The columns are given below (die coordinates, in um).

.. list-table::
   :header-rows: 1
   :widths: 30 17 27 26

   * - Macros
     - x
     - y
     - Reason
   * - ``u_value_runs0``, ``u_value_runs1``, ``u_level_buf0``, ``u_level_buf1``
     - 132.482 to 149.202
     - 2.160 to 44.160, 48.192 to 90.192, 94.224 to 178.224, 182.256 to 266.256
     - level data are narrow and tolerate distance, and the run tables
       are read once per run at the south end, nearest the skip engine
   * - ``u_value_buf2``, ``u_value_buf3`` (page B)
     - 103.762 to 120.482
     - 2.160 to 86.160, 90.192 to 174.192
     - read path short to the output pins in the south-west
   * - ``u_value_buf0``, ``u_value_buf1`` (page A)
     - 75.042 to 91.762
     - 2.160 to 86.160, 89.760 to 173.760
     - as page B, one channel nearer the band
   * - ``u_select_buf0``, ``u_select_buf1``
     - 58.512 to 91.762
     - 177.360 to 224.160, 227.760 to 274.560
     - on the band's east edge, beside the segment finder and the value
       indexer at the band's north end

The logic band is 56.35 um wide beside the selection buffers and 72.88 um
beside page A. The two channels carry soft blockages on their west halves
where both of their columns stand, and the pocket above page B (16.72 um
plus both channels, 100 um tall) is open to the placer.

Note that the west column spans the whole core height. Every signal
between the band and the other two columns therefore crosses it on M6,
the only horizontal signal layer above the macros' blockage, which gives
about 272.43 / 0.064 = 4,250 tracks less the grid's landings. The buses of
page B, the run tables and the level buffers need about 1,350 of them, and
the trial global route of run b01 used 8.5% of M6. The
selection buffers start 35 um north of the ``s_sel_`` pins (y = 77 to
143 um), so the selection write bus runs north through the band behind its
skid register.
The ``clk``, ``rst_n``, ``axil_rst_n`` and ``axil_phase`` pins lie above
the pocket, east of the west column, and the clock trunk reaches the band
over the selection buffers.

The north and south pins must lie within the western 80% of B's edges,
121.09 um, and A placed them within 111.39 um (65% of A's width less 1 um),
so every pin keeps its coordinates with 9.7 um to spare. B's M9 straps
stand 6.04 um east of A's. The offset was chosen while B's die still
reached the VSS bumps at x = 150 um, which lay 12.8 um from A's nearest
VSS strap, beyond their 16 um pad; every bump inside B's present outline
lands on a strap of its rail (Harstad-SKD Integration Notes, section 8).
B's M8 pitch is half of A's (section 10.1). All other targets hold for B
as for A.

10 Power
========

10.1 Power grid
---------------

M1 and M2 carry the followpin rails. Vertical M5 straps tie the rails at a
coarse pitch, and a mesh of horizontal M8 and vertical M9 straps carries the
current. M6 and M7 hold only via landings, so M1 to M7 remain for signals.
Over every macro, M5 straps tie its M4 supply pins up to M8. The platform's
M8 and M9 have no resistance, so the flow sets their layer resistance before
any drop analysis.

The straps are listed below. A pitch is that of one net, and each VSS strap
lies half a pitch from its VDD neighbour.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails
   * - M5, core
     - vertical
     - 0.12
     - 10.8
     - rail ties
   * - M5, over macros
     - vertical
     - 0.12
     - 1.2
     - ties of the SRAM M4 supply bars
   * - M8
     - horizontal
     - 1.6
     - 21.6 (B: 10.8)
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh and bump landing

Each M5 to M8 stack has one column of five cuts at a 0.114 um pitch. Its M6
landing is then 0.51 um tall, within the deck's 0.64 um maximum M6 width
(M6.W.2) and clear of the even multiples of 32 nm that M6.W.3 forbids. A
stack across the whole M8 strap would leave a 1.5 um landing.

The macro straps are nine times as dense as those of the core because each
SRAM draws its 1.0 to 2.0 mW through its own bars alone. At a 2.4 um pitch
with four cuts a stack, the level buffer at the east edge dropped 3.06% of
VDD (run r09), and with this grid 2.67% (run r13, on the layout of r09).
Halving the pitch adds no M6 track loss over a
macro, since the added stacks stand in the rows under the M8 straps that
were blocked already. The fifth cut makes each such row 0.11 um taller.

Revision B halves the core's M5 pitch to 5.4 um. Its logic fills 55% of
the core against A's 48%, and with A's pitch its VDD dropped 3.48% at a
leaf clock buffer on the south edge (run r14), where a cell stands up to
5.4 um of rail from an M5 strap of its supply. The halved pitch halves
that length of M1 and M2 rail.

Revision B also halves the M8 pitch to 10.8 um. The RTL frozen at 1661893
gives B a die that ends at x = 146.934 um, short of the tile's VSS bumps
at x = 150 um, so the east macro column draws its VSS current west along
M8 to the bumps at x = 100 um. With A's M8 pitch, B's VSS dropped 4.22% at
u_value_runs0 (run r30). On that layout with the grid rebuilt, the halved
M8 pitch gave 2.34%, and a halved M9 pitch instead 3.97%, since the
current crosses on the horizontal layer (run r31); the release run read
2.53% (run r33). The straps stay 1.6 um
wide, within the deck's 2 um maximum on M8 and M9. The cost is twice the
M5 to M8 stacks, whose M6 and M7 landings the signal router must pass.

10.2 Static IR drop
-------------------

Static IR drop is held to 3% of the supply per rail (18.9 mV at 0.63 V).
The macros are counted at 2.0 mW for each 256x128 and 64x256 macro and
1.0 mW for each 256x64 macro, 18 mW in all (28.6 mA at 0.63 V). The cells
are counted with the activity of the workload run.

ASAP7's top metal is M9, so the block's M9 straps are the tile's grid, and
the drop is analysed with the supply fed at the tile's bump sites and not
along every strap. The bumps are assumed to form a staggered array with
50 um between the bumps of one rail, which puts about 40,508 / 2,500 = 16
bumps of each rail over A and 14 over B, and no cell farther than 35 um from
its nearest bump. No grid of the tile lies between those bumps and the
block's straps, so the block's analysis covers the whole on-die drop and
takes the full 3%.

On A the easternmost VDD bumps land on the M9 strap at x = 126.4 um, so the
level buffer column (x = 154.0 to 170.7 um) is fed over 28 to 44 um of the
M8 and M9 mesh and sets the worst VDD drop. VSS bumps land on the strap at
x = 158.8 um, over that column.

11 Verification
===============

11.1 Reference model and testbench
----------------------------------

A Python reference model decodes each page in full and then filters it by
the selection. It generates the cases in ``tests/cases/``. The
self-checking SystemVerilog testbench is written from this specification by
another engineer than the RTL's author. It compares each page's slot
sequence, null bits and TLAST with the model, checks that every beat's
filled slots are its lowest and that TKEEP all zero occurs only on a TLAST
beat, and leaves beat boundaries free. The memory owners' assertions cover
the single port. For a page with an error the testbench checks only the
TLAST count and the error bits.

The testbench also checks the partial-beat rule of section 3.8 at the
ports. A slot enters the packer's residual no earlier than the cycle in
which the previous beat leaves, so a beat that leaves by the wait rule
leaves at least 4 cycles after the previous beat. A partly filled beat that
is not TLAST and leaves sooner must therefore have left with nothing of its
page in flight, and the page's next slot then needs a new operation
through the skip engine, value buffer read, funnel shifter, unpack array
and packer. That path takes 9 cycles (section 8.1), so the testbench fails
a next slot that comes sooner. The check is made only while
``m_out_tready`` has been 1 since 4 cycles before the previous beat,
because a stalled output moves beats closer together. The latency run fails
when no partly filled beat was judged. The check was seen to fail in the
smoke, stalls, latency and review runs on two altered copies of the packer
outside the repository, one that flushes after 2 cycles and one whose drain
ignores the operations in flight.

The wait rule is checked on slots that skipped value runs keep apart. The
case files give for each slot the number N of value runs that lie wholly
between it and the slot before it in its page. Each of these runs is a
range of its own, because ranges never cross a value run boundary
(section 3.5), and the mapper and skip engine issue one range per cycle
(section 3.9). The pipeline behind the skip engine has a fixed latency
(section 3.6), so the later slot's take reaches the packer at least N + 1
cycles after the earlier slot's. The earlier slot's beat is accepted at
most 6 cycles after its take reaches the packer, 2 for compaction and the
output register and 4 for the longest wait (section 8.1), and the later
slot's beat no sooner than 2 cycles after its own take. The two slots can
therefore share a beat only when N is at most 3. The testbench allows
2 cycles of margin, one for whether the 4 cycles count from the packer's
input queue or from its residual and one for whether the beat leaves in
the fourth cycle or the fifth, and fails a slot with N of 6 or more that
leaves in the same beat as the slot before it. The check is made on pages
that are sent alone with their selection after their levels and values,
as for the latency of section 8.1, while ``m_out_tready`` has been 1 since
the page's first input beat. The latency run judges 119 pairs on four
pages (``wait_rle``, ``wait_packed``, ``wait_nulls`` and ``wait_rep``) and
fails when none is judged. On the RTL of commit 0d91a84, pairs with N up
to 3 were seen to share a beat and none with N of 4 or more, in agreement
with the bound.

The check was run on the altered copies of the packer given below, each
outside the repository. The pairs that failed were counted with the
testbench's stop after five failures lifted. On the copies with a wait of
32 cycles and without the wait rule, every other run passed, so no other
check of the testbench sees either fault.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Copy of ``skd_output_packer``
     - Latency run
     - Pairs failed
   * - Wait of 4 cycles, as built
     - pass
     - 0 of 119
   * - Wait of 6 cycles, the margin
     - pass
     - 0 of 119
   * - Wait of 7 cycles
     - fail
     - 10, all on ``wait_rle``
   * - Wait of 32 cycles
     - fail
     - 93, on all four pages
   * - Wait rule removed
     - fail
     - 106, on all four pages

The latency figure is taken as section 8.1 defines it, from the edge at
which the measured selection beat is transferred. The testbench also counts
the wait, the cycles from the edge after which the beat's ``s_sel_tvalid``
rises to the transfer, so a beat taken at the first edge at which it is
offered waits 1 cycle. The latency run prints both for every measured page
and fails every page whose latency exceeds 18 cycles, the bound of 20 less
its 2 cycles of margin. The pages over 18 are named in one failure at the
end of the run, so that the worst figure is still printed.
``m_out_tready`` is held at 1 in the latency run, and a fall during a
measurement fails it.

Most measured pages are sent alone, with their selection 100 or 300 cycles
after their levels and values, and the testbench fails a measurement whose
beat is accepted before the page's levels and values are accepted in full
or while an earlier page is open. The pages flagged EARLY in the case files
measure the other cases. Their measured beat must be offered while an
earlier page is open or before the page's levels and values are in, and the
testbench fails the page when it was not, since the case would then not
have arisen. A measured beat accepted before the slot of the previous
measured beat has left also fails, so that no measurement is lost.

The pages whose selection yields no take (flag NO_TAKE) are the error pages
with a selected row behind the error, the pages with bits set only in the
padding past the last row or in an extra beat, and the pages with no bit
set. The latency run holds back every later page until such a page has
closed and its ERROR register has been read. The page must close within
10,000 cycles of the page before it, and its selection page must then be
accepted in full within 10,000 cycles, so that a beat that is never accepted
fails the run with the beat and its wait named. 24 cycles after the close
the ERROR register must hold the page's own causes and no others than the
model allows, as in the error run, and 0 for a page without an error. It is
then cleared. The longest wait of the page's selection beats is printed.

On the RTL of release 1.0 (commit f1e6142) and of commit 89b67a9, the level
header pages ``err_lvl_entries0`` and ``err_lvl_width5`` close on the output
before their selection beat is offered, which comes 100 cycles after their
levels and values. Section 2.10 states that a page closes only after its
TLAST has been accepted on every input. The testbench prints the early
close and does not fail it, and the selection beat is accepted afterwards.

The drain check above is kept unchanged for deferred acceptance, because
the acceptance of a selection beat holds back no operation (section 3.8)
and the partly filled beat that carries a line's first slot is then judged
like any other. On the RTL of commit 89b67a9 every run passed with the
check unchanged, and the latency run judged 8 drains with a least gap of
30 cycles. The case files therefore mark no first slot of a line.

The checks of the latency and workload runs for deferred acceptance were
each seen to fail on the inputs given below, none of which is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Input
     - Failure
   * - Latency over 18 cycles
     - RTL of release 1.0, and the bound lowered to 10 on commit 89b67a9
     - 42 of 47 pages, and 18 of 47
   * - Selection of a page without a take accepted
     - commit 89b67a9 with the finder's acceptance of a walked page held at 0
     - ``pad_only_300``, beat 1 not accepted 10,023 cycles after its offer
   * - ERROR after a page without a take
     - ``err_val_count`` expected to set VAL_HEADER
     - ERROR reads 10, must hold 04
   * - Measured beat offered early
     - ``sel_page_ahead`` sent alone, after its levels and values
     - offered with no page open
   * - Measurements kept apart
     - ``take_short_a`` also measured, at beat 7, on release 1.0
     - ``take_short_b``'s beat taken before ``take_short_a`` was measured
   * - Sparse phase at most 14 cycles per beat
     - the bound lowered to 12 on commit 89b67a9
     - 12.70 cycles per beat
   * - Pages without a take, sparse phase present
     - the case files of release 1.0
     - none seen, in each run

The cases below answer the second review of deferred acceptance
(Harstad-SKD Design Review, section 5). Every selection beat with no bit
set on a page flagged EMPTY_TIMED is timed from the edge after which its
``s_sel_tvalid`` rises. A beat offered at the edge at which the beat
before it is transferred must be accepted exactly 2 cycles later. Any
other offer may find the input idle and must be accepted 2 or 3 cycles
later (section 8.1). The testbench cannot see whether the finder's clock
gate is shut, so it does not fix which of the two applies.
``skip_by_line``, ``zero_after_idle`` and ``zero_b2b`` carry the flag,
and so do the pages of the half case below.

Three pages test both selection halves taken. ``halves_k`` holds 256 rows
of 64 entries with row 2 selected, so the page is walked for about 2,000
cycles after its beat is accepted. ``halves_k1_empty`` is one beat with no
bit set, and the first beat of ``halves_k2``, also without a bit set, is
offered at the edge at which that beat is transferred, while the halves
hold pages k and k+1. Both beats must be accepted 2 cycles after their
offer, and page k+1 must close with no slot and no error. A write of page
k+2's beat into a half still in use sets SEL_LENGTH, which the end of the
run reads. ``err_sel_xzero`` adds a third beat with no bit set to a page of
300 rows and must close with SEL_LENGTH alone.

The errors run holds three sweeps of an error against a held beat, and
every selection beat of their pages must be accepted within 3,000 cycles
of its offer. On the ``lvl sweep`` pages the last level beat, which ends a
short definition section, is held back and offered 6 cycles before to 14
cycles after the selection beat whose row 20 would be marked. On the
``rebuild`` pages the header of value run 550 of 600 has a zero count, which
the table rebuild of section 3.2 parses mid-walk, and the marked row lies
in run 530 to run 552, one run further on each page. On the ``lvl fault``
pages the header of definition level run 300 of 500 has a zero count, and
the marked row is row 1,180 to row 1,203. On the RTL of commit b588c4c the
level beat's offset moved the acceptance 28 cycles behind the release on
every ``lvl sweep`` page, so the walk did not reach row 20 before the last
level beat. The ``rebuild`` pages took the mark up to run 549 and were accepted
when the walk reached the fault from run 550 on, with a wait of 486 to 506
cycles. The ``lvl fault`` pages took the mark up to row 1,195 with a wait
of 798 to 809 cycles, and were accepted after 262 cycles from row 1,196 on,
where the level error ends the walk. ``val hdr run 550``, in the
same run, puts the fault of the ``rebuild`` pages under rows 100, 2,180,
2,250 and 2,350.

The resets run asserts ``rst_n`` so that E3 falls on each edge of a held
beat's wait. Beat 1 of a 512-row page of value runs of 50, whose row 450 is
selected behind row 100 of beat 0, is offered 30 cycles after beat 0 is
accepted. The first of the 30 ``held reset`` pages measures its wait with
no reset (14 cycles on commit b588c4c), and on each later page E3 falls one
edge later, from the copy at the first edge after the offer to the edge
after the transfer. The source keeps TVALID up to E3 and withdraws it
then, as Harstad-SKD Interface, section 5.3, requires. Each page must then
restart from its first beat, give the model's slots and leave ERROR at 0,
and its first selection transfer must come no sooner than R5. On commit
b588c4c it came at R30 on every page, after the walk to row 100.

Four latency pages (``ready_late_0``, ``_4``, ``_16`` and ``_28``) hold
``m_out_tready`` at 0 from the page's start to the edge at which the
measured beat is accepted, and at 1 from that edge on. Their measured beat
holds row 300, and 0 to 28 rows of beat 0 are selected ahead of it, up to 7
takes, which fill the packer's queue and spend 7 of the 8 credits. These
pages are held to 18 cycles like every other. A fall of ``m_out_tready``
after the acceptance edge fails them as before. They measured 11, 11, 11
and 9 cycles on commit b588c4c.

The workload run gives ``take_lost_cycles``, the cycles by which the beats
of each take page, from its first beat with slots to its last, exceed one
take of ``LANES`` slots per cycle, summed over the take phase with
``m_out_tready`` at 1. A take that waits for a credit adds at least one,
so the run fails at 1 cycle or more. It measured 0.0 on commit b588c4c. A
second sparse phase of two pages in value runs of 32 selects row 128 of
every line, and gives ``sparse_mid_cycles`` with the definition of
``sparse_cycles``. The bound of 16 cycles is the 12 of a later line's
first row (section 8.1) and one for each of the 4 value runs ahead of the
row in its line. It measured 14.05 on commit b588c4c.

``alias_lines_0`` and ``alias_lines_1`` select every even row of line 0,
row 255, no row of lines 1 and 2, and rows 800 to 811. Beats 1 and 2 have
no bit set and are accepted at once, so beat 3 is written while line 0 is
still walked. Line 1 is read back after that write, because the value in
force at its first row is 1. The two pages lie in different halves.

Each of these checks was seen to fail on the input given below. The RTL
copies were made outside the repository from commit b588c4c, and the
testbench copies changed one line.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Input
     - Failure
   * - Wait of a beat with no bit set
     - finder copy that raises ready a cycle after the copy for such beats;
       RTL of commit 1661893, which transfers them a cycle earlier
     - ``skip_by_line`` beat 0 after 5 cycles, beats 1 to 7 after 4; beats
       1 to 7 after 2
   * - Halves taken, page k+1 clean
     - finder copy whose write ignores the page distance, in a run of the
       new latency pages alone
     - ERROR reads 20 at the end of the run, with no page in error
   * - Acceptance in an error sweep
     - mapper copy without the pulse for a marked segment dropped in an
       abort
     - ``rebuild 550``, beat 8 not accepted 2,803 cycles after its offer
   * - Restart after a reset on a held beat
     - finder copy whose logic reset leaves the skid register full
     - ``held reset 1``, wrong first slot and TLAST after 1 slot of 2, then
       the watchdog
   * - Latency with the output held until acceptance
     - testbench copy that releases ``m_out_tready`` 10 cycles after the
       acceptance
     - ``ready_late_0``, ``_4`` and ``_16``, ``m_out_tready`` low during
       the measurement
   * - ``take_lost_cycles`` under 1
     - skip engine copy with 7 credits after reset
     - 727.0 cycles lost, ``take_rate`` 0.870
   * - ``sparse_mid_cycles`` at most 16
     - testbench copy with the bound at 14
     - 14.05 cycles per beat
   * - Slots of ``alias_lines_1``
     - top-level copy with bit 1 of ``sel_buf1_addr`` stuck at 0, the
       survivor of section 11.5
     - slots 129 onwards of ``alias_lines_1`` differ

These cases leave the following open. The testbench cannot tell whether
the finder's port was closed when a beat with no bit set was offered, so
it allows 2 or 3 cycles for every offer that does not follow a transfer.
``zero_after_idle`` took 2 cycles although its beat came 100 cycles after
the page's last level and value beats, and ``skip_by_line`` took 3, so the
idle condition of section 8.1 is not fixed by any case. On the ``lvl
sweep`` pages the mark is never made before the level error, so only the
``rebuild`` and ``lvl fault`` pages bring an abort near a mark in flight,
and of those only ``rebuild 550``, whose marked row lies in the faulty
run, drops a marked segment in an abort. The sweeps move the marked row by
one value run or one row per page, which moves the mark by about one cycle,
rather than setting the error's cycle directly. The ``ready_late`` pages
keep to 7 takes ahead of the measured row, because the measured take needs
a credit of its own, so with 8 takes ahead the beat would never be
accepted while ``m_out_tready`` is 0. The 16 to 17 cycles that the review
expected for this case were not reached (at most 11). ``take_lost_cycles``
counts every lost cycle inside a take page, whatever its cause, and leaves
out the page switches. The wait of page k+2's second beat, which has a
selected row, is not checked. The reset sweep covers beat 1 of one page
shape.

11.2 Runs
---------

The testbench has the runs given below, selected by plusargs. Each ends with
``BENCH PASS`` or ``BENCH FAIL``, has a watchdog, and takes ``+period_ns``
from sign-off. All runs together last under 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=smoke``
     - a few pages of each kind with all inputs in parallel
   * - ``+test=stalls +seed=1``
     - random gaps on every input and random ``m_out_tready`` with
       single-cycle drops, slot sequence and beat form, value beats paced
       so that the run parser catches up with the writer, credit
       exhaustion at page ends, dense selection changes in one line
   * - ``+test=stalls +seed=2``
     - the same with another seed
   * - ``+test=errors``
     - each error cause, drain to TLAST, one TLAST beat, sticky bits,
       interrupt, next page decoded, and the three sweeps of an error
       against a held beat with a watchdog on its acceptance
   * - ``+test=axil``
     - every register, byte strobes, SLVERR, same-cycle read and write, W1C
       against an event, ``axil_rst_n`` released in both phases and
       asserted with a read response held and with ``irq`` high,
       STATUS.BUSY polled while pages wait for a late input
   * - ``+test=resets``
     - each reset alone and both together at minimum length, mid-page, from
       a random start, in each cycle of a transfer between clocks, an
       access in the first cycle after each reset ends, and a core reset
       with E3 on each edge of a held selection beat's wait
   * - ``+test=latency``
     - ``select_latency`` over the pages of section 11.3, each measured
       page held to 18 cycles with its wait printed, pages whose selection
       yields no take closed alone with ERROR read, the partial-beat check
       on pages whose selection beats end in a partly filled beat, each beat
       60 cycles after the last, the wait-rule check on pages whose
       selected values lie 0 to 20 value runs apart, the wait of every
       beat with no bit set on the pages flagged EMPTY_TIMED, both
       selection halves taken, and ``m_out_tready`` held at 0 until the
       acceptance
   * - ``+test=workload``
     - take, skip and sparse phases, ``take_rate``, ``skip_cost``,
       ``sparse_cycles``, ``take_lost_cycles`` and ``sparse_mid_cycles``,
       activity for power
   * - ``+test=ahead``
     - value pages sent whole ahead of their levels and selection, with 200,
       600 and 1,024 runs, and a width that changes every page (32, 10, 1,
       32)
   * - ``+test=review``
     - directed cases of the design review (Harstad-SKD Design Review)
   * - ``+test=table``
     - value pages with a faulty 511th run header, indexed while the page
       before waits on its selection, with ``irq`` timed against the bound
       of section 11.5
   * - ``+test=faults``
     - directed groups of pages, each after a core reset: a value page in
       error followed by a page that must close with its slots, a selected
       row spanning two level chunks before the held line's first row, a
       null first row whose values come 150 cycles late, RLE values cut by
       the section end with FF padding, and STATUS.BUSY while a level page
       is partly received

The figures are printed as ``FIGURE select_latency N`` by the latency run
and ``FIGURE take_rate X``, ``FIGURE skip_cost X`` and
``FIGURE sparse_cycles X`` by the workload run. Sign-off holds the first
three to the bounds of section 8.2, and the workload run fails when
``sparse_cycles`` exceeds 14, its bound in the same section. The workload
run also prints ``FIGURE take_lost_cycles X`` and
``FIGURE sparse_mid_cycles X`` and fails them at 1 and above 16
(section 11.1).

The sparse phase follows the skip phase in the workload run. It has four
pages of 16,384 flat rows at width 8, in value runs of 64, with one selected
row in each 256-row line at a place drawn at random. Each page's selection
follows its levels and values, and its 64 beats are offered back to back,
each at the edge at which the one before is transferred. The first page
starts only after the last skip page has closed, so the take and skip
phases and their windows are unchanged. ``sparse_cycles`` is the cycles
from the edge after which the ``s_sel_tvalid`` of the phase's first beat
rises to the edge at which its last beat is transferred, divided by the
phase's 256 beats, and it is printed with 2 decimals. The page switches are
included. The workload run measured 3.44 on the RTL of release 1.0, which
accepts beats on arrival, and 12.70 on commit 89b67a9, against the 12
cycles per beat that section 8.1 derives. ``take_rate`` (0.992) and
``skip_cost`` (1.023) were the same on both.

11.3 Latency cases
------------------

Every page of the latency run lies within the limits of section 2.8. The
pages given below each have one measured selection beat. The drain and wait
pages of section 11.1 are decoded in the same run and measure none, and
the pages whose selection yields no take are given in the second table.
The latency run was made with this testbench on two RTLs, that of release
1.0 (commit f1e6142), which accepts selection beats on arrival, and the
deferred acceptance of section 8.1 (commit 89b67a9). The release 1.0 column
gives the latency in cycles there, with a wait of 1 cycle on every page but
``sel_before_vals`` (2 cycles). The last two columns give the latency and
the wait on commit 89b67a9. The first 14 rows are the measured pages of
release 1.0. A case taken from a review of the Selection Path Redesign
(Harstad-SKD Design Review, sections 3 and 4) gives its review and case
number, and every case of those reviews that applies to deferred acceptance
is in the run.

.. list-table::
   :header-rows: 1
   :widths: 20 44 7 11 9 9

   * - Page
     - Shape
     - Beat
     - Release 1.0
     - Latency
     - Wait
   * - ``f1_64beat_row0``, ``f1_64beat_row255``
     - 16,384 flat rows, width 3, one selected row
     - 0
     - 18, 18
     - 9, 8
     - 10, 11
   * - ``f1_64beat_r16383``
     - the same page, row 16,383, beat 200 cycles after the one before
     - 63
     - 20
     - 9
     - 12
   * - ``f1_5beat_row0``, ``f1_5beat_row255``
     - 1,280 flat rows, width 11
     - 0
     - 18, 18
     - 9, 8
     - 10, 11
   * - ``f2_packed_levels``
     - 512 nullable rows over bit-packed levels, row 255
     - 0
     - 20
     - 8
     - 41
   * - ``f2_short_runs``
     - 512 rows in value runs of 8, row 255
     - 0
     - 52
     - 8
     - 42
   * - ``r2_rle50_row200``, ``r2_rle8_row200``
     - 512 rows in value runs of 50 and of 8, row 200
     - 0
     - 24, 45
     - 8, 8
     - 14, 35
   * - ``r2_rep4_row250``, ``rep4_rle_row250``
     - 256 rows of 4 entries, only row 250, bit-packed and RLE levels
     - 0
     - 115, 521
     - 11, 11
     - 133, 511
   * - ``rep64_bp_row250``, ``rep64_rle_row250``
     - 256 rows of 64 entries, width 3, only row 250, bit-packed and RLE levels
     - 0
     - 1,988, 519
     - 8, 9
     - 2,009, 511
   * - ``rep64_runs_r250``
     - the same rows with one value run per row
     - 0
     - 767
     - 9
     - 759
   * - ``runs1_bp_row255``, ``runs1_rle_row255``
     - 256 rows, only row 255, behind 255 value runs of one value each, bit-
       packed and RLE levels
     - 0
     - 275, 273
     - 9, 9
     - 286, 265
   * - ``r2_alternate``, ``alternate_nulls``, ``alternate_rep2``
     - every other row of 1,024 flat rows, of 1,024 nullable rows, and of 512
       rows of 2 entries, further takes following
     - 0
     - 20, 21, 20
     - 11, 11, 11
     - 10, 11, 10
   * - ``deep_run_r250``, ``deep_run_r16000``
     - 16,384 rows in one definition level run of 16,384 entries, rows 250 and
       16,000
     - 0, 62
     - 21, 21
     - 8, 9
     - 11, 11
   * - ``b2b_beat0``, ``b2b_beat3``
     - 2,048 flat rows with the selection beats back to back, rows 250 and
       1,000 first in their beats, later rows selected
     - 0, 3
     - 21, 25
     - 8, 9
     - 11, 11
   * - ``r2_beat_gap``
     - rows 200 to 255 and 300, the next beat 100 cycles later
     - 0
     - 18
     - 8
     - 11
   * - ``row0_trace``
     - 256 flat rows, width 20, row 0 (first review, case 12)
     - 0
     - 20
     - 11
     - 10
   * - ``busy_line_0_199``, ``busy_line_200``
     - 512 rows of 64 entries, width 1, rows 0 to 199 (12,800 slots) or 200 to
       255 of line 0 selected and row 256 of line 1, beats back to back (first
       review, case 1)
     - 1
     - 3,713, 1,425
     - 9, 10
     - 3,298, 896
   * - ``b2b_every_row``, ``b2b_every_rep4``
     - every row of 1,024 flat rows and of 1,024 rows of 4 entries, beats back
       to back (first review, case 6)
     - 2
     - 144, 1,040
     - 8, 8
     - 64, 256
   * - ``far_landing_1024``
     - 256 rows of 4 entries in 1,024 one-value RLE runs, row 250 (first
       review, case 2)
     - 0
     - 1,518
     - 11
     - 1,508
   * - ``landing_bp_w10``
     - 256 rows of 4 entries in one bit-packed run of 1,024 values at width 10,
       row 250 (first review, case 9)
     - 0
     - 521
     - 11
     - 511
   * - ``landing_rle_deep``
     - 16,384 flat rows in one RLE run at width 8, row 10,000 (first review,
       case 10)
     - 39
     - 24
     - 8
     - 11
   * - ``far_landing_next``
     - 2,000 rows of 2 entries in 4,000 one-value RLE runs, rows 511 and 512,
       beats back to back (second review, case 1)
     - 2
     - 1,130
     - 9
     - 11
   * - ``end_landing_4092``
     - 4,092 flat rows in as many one-value RLE runs at width 8, 8,192 bytes,
       row 4,000 (second review, case 4)
     - 15
     - 4,005
     - 11
     - 3,966
   * - ``landing_edge_bp``, ``landing_edge_rle``
     - value 18 of a bit-packed run at width 10 on bits 252 to 261, and a
       4-byte RLE value at byte 30, across the edge of the first value line
       (second review, case 5)
     - 0
     - 21, 25
     - 11, 11
     - 11, 15
   * - ``far_walk_long``
     - 512 one-value RLE runs, then 110 bit-packed runs of 8 groups at width 8,
       row 7,000 (second review, case 7)
     - 27
     - 772
     - 11
     - 709
   * - ``take_cut_run_end``
     - defined bits 1 0 1 1 0 1 1 1 in every group, value runs of 6, 3 and 5,
       rows 8 to 15 (first review, case 11)
     - 0
     - 19
     - 9
     - 11
   * - ``null_past_values``, ``all_null_page``
     - 10 rows with 5 defined and null row 7 selected, and 300 null rows
       (second review, case 2)
     - 0
     - 26, 21
     - 11, 11
     - 16, 11
   * - ``rep64_null_r250``
     - as ``rep64_bp_row250`` with the first entry of row 250 null (second
       review, case 9)
     - 0
     - 1,991
     - 11
     - 2,009
   * - ``pad_rows_300``
     - 300 flat rows, rows 20 and 299 selected and padding bits 300, 400 and
       511 set
     - 1
     - 49
     - 10
     - 30
   * - ``sel_page_ahead``
     - 700 flat rows, offered while the page before, 16,384 selected rows of 8
       entries each, is decoded (first review, case 4)
     - 0
     - 6,306
     - 11
     - 522
   * - ``sel_before_vals``
     - 700 flat rows, the value page sent 200 cycles after the selection (first
       review, case 4)
     - 0
     - 248
     - 11
     - 239
   * - ``take_short_b``
     - 2,040 one-entry rows in one bit-packed run at width 32, all selected,
       offered while ``take_short_a`` of the same form is decoded (second
       review, case 6)
     - 0
     - 1,056
     - 8
     - 95
   * - ``after_count_600``
     - 600 value runs in the value half of ``err_val_cnt_r200``, two pages
       after it (second review, case 8)
     - 0
     - 21
     - 11
     - 11
   * - ``after_errors``
     - 300 flat rows after the error pages, rows 0 to 2
     - 0
     - 20
     - 9
     - 10
   * - ``zero_after_idle``
     - 300 flat rows, row 280, beat 0 with no bit set
     - 1
     - not run
     - 11
     - 11
   * - ``zero_b2b``
     - 2,048 flat rows, row 1,900, beats 0 to 6 with no bit set, back to
       back
     - 7
     - not run
     - 11
     - 11
   * - ``ready_late_0``, ``_4``, ``_16``, ``_28``
     - 512 flat rows, row 300 behind 0 to 28 selected rows of beat 0, with
       ``m_out_tready`` at 0 until the acceptance
     - 1
     - not run
     - 11, 11, 11, 9
     - 11 each

The last three rows were added for the second review of deferred
acceptance and measured on commit b588c4c, where every earlier row gave
the figures above. On commit 89b67a9 the worst page is 11 cycles, printed as
``FIGURE select_latency 11``, and the run passes. The waits follow the
stages of section 8.1: 10 to 12 cycles with nothing ahead of the first
selected row, and one cycle more for each level run or group, value run or
take walked ahead of it, up to 3,966 cycles on ``end_landing_4092``. On
release 1.0, 42 of the 47 measured pages exceed 18 cycles and the worst is
6,306 cycles on ``sel_page_ahead``, so the latency run fails there and
stands in the sign-off pending list.

The pages whose selection yields no take are given below with the causes
that ERROR must hold after each, and the longest wait of their selection
beats on commit 89b67a9. Each closed with exactly these causes on both
RTLs, and every selection beat was accepted. Except where given, each is
sent alone, with its selection 100 cycles after its levels and values.

.. list-table::
   :header-rows: 1
   :widths: 22 52 14 12

   * - Page
     - Selection
     - ERROR
     - Wait
   * - ``values_65536``
     - one row of 65,535 entries over RLE runs of 65,535 and 1 values, so
       65,536 values (second review, case 3), no bit set
     - none
     - 3
   * - ``pad_only_300``
     - 300 rows, only padding bit 400 set
     - none
     - 6
   * - ``empty_last_ahead``, ``pad_only_ahead``
     - 100 rows with no bit set, and with only padding bit 200 set, each
       offered while a page of 2,048 selected rows is decoded (second
       review, case 10)
     - none
     - 3, 6
   * - ``skip_by_line``
     - 2,048 flat rows in 32 RLE runs of 64, no bit set, the beats right
       behind the value page (first review, case 7)
     - none
     - 4
   * - ``err_lvl_entries0``, ``err_lvl_width5``
     - entry count 0, and level width 5, rows 5, 60 and 119 selected
     - LVL_HEADER
     - 4, 4
   * - ``err_lvl_short``
     - a definition section one level short, row 119 selected
     - LVL_OVERRUN
     - 55
   * - ``err_val_run_hdr``
     - a zero count in the 21st value run header, rows 300 and 400
       selected
     - VAL_HEADER
     - 30
   * - ``err_val_overrun``
     - the last bit-packed run cut short, row 510 selected
     - VAL_OVERRUN
     - 10
   * - ``err_val_count``, ``err_val_cnt_r200``
     - 100 values for 1,024 and for 1,000 flat rows, rows 150 and 200
       selected (first review, case 3, and second review, case 8)
     - VAL_COUNT
     - 12, 12
   * - ``err_sel_long``, ``err_sel_xbeat``
     - 300 rows with a third beat, whose bit 5 is set beside rows 10 and
       290, or is the only bit set
     - SEL_LENGTH
     - 11, 4
   * - ``err_sel_short``
     - 1,000 rows with a selection of 2 beats, rows 100 and 300 selected
       (first review, case 3)
     - SEL_LENGTH
     - 11
   * - ``err_sel_xzero``
     - 300 rows with a third beat with no bit set, rows 10 and 290
       selected, on commit b588c4c
     - SEL_LENGTH
     - 11

The rest of this section traces the misses of the release 1.0 RTL. Fifteen
of the first 24 pages miss the bound of 20 cycles there. Ten of them hold
the first selected row more than 256 entries or several value runs ahead.
The other five (``alternate_nulls``, both ``deep_run`` pages and both
``b2b`` pages) miss by 1 to 5 cycles. They were traced cycle by cycle in the
latency run on the RTL of commit 32f42b7, which gave the figures above for
all 24 pages, against ``r2_alternate``, ``f1_5beat_row255`` and
``b2b_beat0``.

On release 1.0 a beat whose first row is selected reaches the packer's
input 15 cycles after it is accepted. That is one cycle more than the stage
table of that release gave, because the value buffer read takes 3 cycles (request
register, macro and read register). The packer sends a partly filled beat
2 cycles later when the drain rule of section 3.8 applies at once, or
5 cycles later by the wait rule, so the wait adds 3 cycles rather than 4.
The totals agree with that table, and a first selected row with no rows
ahead of it meets the bound exactly when the wait applies
(``r2_alternate``, 20 cycles).

The five pages spend their cycles as given below. The path is counted from
the accepted selection beat to the packer's input, and the packer from
there to the accepted output beat.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - Page
     - Cycles
     - Path
     - Packer
     - Cause
   * - ``alternate_nulls``
     - 21
     - 16
     - 5
     - Row 0 is unselected and defined, so the segment finder builds its
       piece a cycle ahead of row 1 and the mapper issues one skip before
       the take (S = 1). The takes of rows 3, 5 and on keep
       ``decode_idle`` low, so the slot leaves by the wait rule. The null
       entries add no cycle.
   * - ``deep_run_r250``
     - 21
     - 16
     - 5
     - One skip for rows 0 to 249 (S = 1). No take follows, but the rows
       after 250 reach the mapper as one skip per 256-row line while the
       later beats arrive back to back (section 3.4), so ``decode_idle``
       stays low and the slot leaves by the wait rule. The definition
       level run adds no cycle.
   * - ``deep_run_r16000``
     - 21
     - 16
     - 5
     - The same, with one skip for rows 15,872 to 15,999, and the skips of
       rows 16,001 to 16,383 and the page end behind the take.
   * - ``b2b_beat0``
     - 21
     - 16
     - 5
     - One skip for rows 0 to 249 (S = 1), and the takes of rows 256, 259
       and on hold the beat until the wait rule.
   * - ``b2b_beat3``
     - 25
     - 20
     - 5
     - As ``b2b_beat0`` for rows 768 to 999, with 4 more cycles in the
       segment finder before the beat's line enters the search window
       (6 cycles after acceptance instead of 2).

Four of the five pages therefore exceed the bound by the one skip ahead of
the first selected row, the rows-ahead term of the release 1.0 stage table
for which the bound left no cycle when the wait applies. That table tied
the wait to further takes, but the drain rule waits for any operation of the page in
flight, so skips and the page end bring it on as well.

In ``b2b_beat3`` the search of ``skd_segment_finder`` trails the writer,
because beats 0 to 3 arrive in consecutive cycles. Line 1, which holds no
selected row, was written in the cycle before the search reached it. The
summary test compares the line with ``avail_seen``, the written line count
of the cycle before, so the line was read back from the buffer instead of
being crossed, and the read held the write of beat 2 for one cycle. When
the search reached line 3, beat 3 had already been written, so its line was
also read back rather than forwarded from the skid register. A trial
outside the repository in which the summary test takes the current count
(``avail_lines``) measured 23 cycles for ``b2b_beat3`` and left the other
23 pages unchanged. Its timing was not examined. The 2 cycles that remain
in the trial arise because the search crosses one line per cycle, so it
reaches each line of back-to-back beats a cycle after the line is written,
when the line can only be read back.

11.4 Scripts and sign-off
-------------------------

Sign-off runs the testbench on RTL and netlists, coverage and mutants,
equivalence, timing in both modes at the slow and fast corners, and the
physical checks. The project's own scripts cover the rest: outline ratio and
starting utilization, pin edges, order and positions, layers, macro
orientation and keep-outs, the Vt mix, clock skew and insertion delay, a
scan shift simulation through all eight chains, a short four-state Icarus
simulation in which no control output is unknown after reset, and the
port-by-port comparison of B's pins with A's.

11.5 Surviving mutants
----------------------

Sign-off's mutant check (``make bench-check``) on commit 912ec7b, whose RTL
is that of commit a9aad04, caught 25 of the 30 mutants of the ``all`` draw
against a bar of 26. With the table run of section 11.2 added (commit
cbf0f77) it catches 26 of 30 and meets the bar. The control draw catches 17
of 20 against a bar of 14 on both commits.

The check on commit c5fb8e9, with deferred acceptance in the segment
finder and mapper, caught 27 of 30 in the ``all`` draw and 18 of 20 in the
control draw. Its one survivor in the new RTL held bit 1 of
``sel_buf1_addr`` at 0 at the macro's pins, so that lines two apart share a
word of selection half 1. A line with a selected row is searched before its
beat is accepted, and a later line is copied only after that acceptance,
so a line is read back after the line two further on was written only when
beats with no bit set are accepted ahead of the walk and the walk then
reads a line that it had not searched. The latency pages ``alias_lines_0``
and ``alias_lines_1`` of section 11.1 make that case, and the latency run
caught the mutant on commit b588c4c, where the check caught 28 of 30 and
18 of 20. The four survivors left there (``skd_clock_gate.sv:12``,
``skd_level_decoder.sv:749`` and ``:968``, ``skd_output_packer.sv:341``) lie
in RTL that deferred acceptance did not change, and the proofs below cover
them.

Six mutants that survived on commit 856e03f, and the two packer mutants
drawn later, are proved equivalent by ``make proof-mutants``. Each proof
builds a miter of the module as written and the mutated module with free
inputs, both starting from zeros, and proves every output and register
equal by k-induction (SBY, smtbmc with Yices, depth 2). A register that the
mutation may change while it is unused is compared only where it is read,
and a few facts of the reachable states are proved with it. A clock gate
held open is proved on a copy of its unit whose registers load only in the
cycles in which the gate's enable, formed as at the top level, is high,
against the unit clocked in every cycle. The packer's own clock gates are
replaced by clock enables in both copies of its proofs, which is what an
integrated clock gate gives its registers. The proof of ``page_open`` also
places both copies behind the packer's own gate as in the top level, and a
rule proof that covers several units gates each as the top level does. The
proofs of ``page_open`` start from a reset instead of zeros, because the
credit count and the queue pointers have no meaning before one. The widest
sum in these proofs has 19 bits, so Yices is used.

The register group gates of section 5.3.2 are turned into the clock
enables that they give before any proof reads a unit, because an
integrated clock gate loads its registers at an edge only when its enable
was high in the cycle before it. The packer's gates keep the handling given
above. On commit 35e4769, which adds the SRAM and register group gates, all
15 proofs passed. Sign-off's mutant check on the same RTL caught 29 of 30
in the ``all`` draw and 18 of 20 in the control draw, with two mutants
proved equivalent by sign-off itself and one set aside by its rule. The
three survivors (``skd_level_decoder.sv:770`` and ``:989``,
``skd_output_packer.sv:341``) are the mutants of ``level_head_shift``,
``level_stop_sides`` and ``packer_page_open`` at their new line numbers.
No mutant of the new gates survived. The draw hit the new lines twice
(the macro clock of ``u_value_runs1`` stuck at 1 and a packer gate's clock
stuck at 0), and the testbench caught both.

A second draw (``--seed 2``) on the same RTL caught 26 of 30 and 16 of 20,
which meets both bars, and left eight survivors. Seven lie in logic that
the gates did not change (``skd_level_decoder.sv:81``, ``:458``, ``:464``,
``skd_row_mapper.sv:456``, ``skd_value_indexer.sv:327``,
``skd_segment_finder.sv:898``, ``:1270``). The eighth,
``skd_level_decoder.sv:237``, holds the read condition of ``line_q[1]``
at 1, so that the register loads in every cycle in which ``u_data_gate``
is open. The line is older than the gate. A proof that uses
``line_q[1]`` only where a line of half B returns fails at the induction
step, because the parser's line registers also take ``returned_line`` on a
pop without a returning line, so the proof also needs their validity from
the line count. The mutant stays a survivor of that draw and has no proof.

Deferred acceptance changed the text of the change queue and the ports
between the segment finder and the mapper, and on commit c5fb8e9
``make proof-mutants`` stopped at its first proof, whose mutated text no
longer occurs. On commit d565fe7 ``change_queue_tail`` also compares the
queue's keep flags below its count, and the gate proof of the finder and
mapper carries the mark and its pulse between them. Its invariant states
that a held beat is present whenever the edge flag, the ready flop or the
mark is set, that a marked piece, accumulator or segment is selected, and
that the mark in flight lies in exactly one of the piece register, the
accumulator, the segment register, the mapper's segment or operation
register and the pulse. The two proofs took 76 s and 104 s there. On the
same commit all 15 proofs of the script passed and none of the 15 broken
variants did. Since ``held_close`` was removed (below), the script holds 10
proofs, and the four ``page_end`` rule proofs run with the packer's own
proof. Since the first-take pulse comes from the skip
engine's operation stage, the gate proof takes that pulse as an input that
comes once for each marked operation handed over, and the mark may also lie
in the skip engine between the handshake and the pulse.

``make proof-mutants-broken`` replaces each mutation by one that changes
the function, or drops one term of the gate enable, and each of those
proofs must not pass. The broken proofs of the mapper gate and of
``held_close`` ended in a counterexample, and the other six stop at the
induction step. The broken variant of ``page_open`` never clears the
register. The broken variant of each ``page_end`` rule proof gives the page
end a slot in its unit. The funnel shifter's ends in a counterexample and
the other three stop at the induction step. The broken ``page_open`` rule
proofs take the logic reset from the synchronizer's first stage, free the
decoded half on a descriptor read, and load a clear last flag into the take
pipeline in a cycle without an entry, and all three stop at the induction
step.

Sign-off reads no proof of the project. Its own proofs of five of the six
ran out of time on the whole design, so it counts them as survivors. On
commits 912ec7b and cbf0f77 it proved ``skd_level_decoder.sv:129`` itself
and drew ``skd_output_packer.sv:310`` in its place, which survives there and
was proved equivalent by the project's own proof until its register was
removed.

The survivor ``skd_value_indexer.sv:262`` counts a run table's use one entry
high while no descriptor of that half is in the result stage. The stage is
full while the indexer parses without a pause, so the count is exact then.
When the indexer waits, for a line or for the writer, with 510 descriptors
written, the mutant counts 511 and marks the table full. The indexer then
parses no further header of that page until the skip engine frees entries,
which it does only once the page is decoded. By section 3.2 a page is
indexed while it loads as far as its table reaches, without waiting for
the page ahead, and the table run checks this at the ports. Each of its
eight fault pages has a zero count in its 511th run header, which starts
at byte 24 to 31 of its line, and value beats 40 cycles apart, so the
indexer waits on the writer near that header. The selection of the page
before is held back, and ``irq``, enabled for VAL_HEADER alone, must rise
within R + 2B + 8 cycles of the fault page's last value beat, where R is
the number of headers up to the faulty one (511) and B the page's value
beats. That is one cycle per header, two per line read back, 6 cycles for
the cause to reach ERROR and 2 for ``irq`` (Harstad-SKD Interface, sections
4.2 and 4.3), 591 cycles in all. The fault is placed in the 511th header
because the design keeps one entry free while the indexer waits, so a
page's 512th header is parsed before decoding only when the indexer
reaches it without a pause.

On pages of more than 512 runs the mutant stops the rebuild of section 3.2
at most two descriptors early, until the skip engine reads the next table
word. The ahead, review and workload runs closed every page in the same
cycle and printed the same figures on the RTL and on a copy with the
mutation, so no bound on throughput or on the last output beat separates
the two.

The survivor ``skd_output_packer.sv:310`` of release 1.1 inverted the reset
condition of ``held_close``, so the register was cleared in every cycle
outside a reset and loaded as written only during one. The register was set
only when a beat of eight slots left while the head entry ended the page
and brought more slots than that beat took. The page end is an operation of
its own (section 3.6), and its entry reaches the packer with no slots. The
mapper issues it without a take, the skip engine gives an operation without
a take a count of zero, and every later stage loads the count and the last
flag together. The total is then the number of held slots, at most 7, so
the design never set ``held_close``, and the mutant, whose only set term
was the same, never set it either. No output differed, and no test at the
ports could separate the two. The proof took the page end's empty count as
a rule on the packer's input, and without it the induction step did not
close. Four rule proofs carry the rule from the mapper's output through the
skip engine, funnel shifter and unpack array, each unit given the rule on
its input and proved to keep it on its output. A unit's own clock gate does
not change this, because the unit loads the count and the last flag
together. The register and the closing beat that it sent were removed
after release 1.1, as described at the end of this section, so the mutant
no longer exists.

The survivor ``skd_output_packer.sv:341``, now line 334, loads
``page_open`` in every cycle in which the packer's clock gate is open, and not only when the head
entry is taken. With no entry at the head, the head's last flag is the
unpack array's ``slot_last``. The skip engine, funnel shifter and unpack
array load their last flags in every clocked cycle, between takes as well,
and a cycle without a take carries the flag of the operation in the skip
engine's operation stage. When a page end waits there behind a take, for
example while a descriptor fetch is in flight, the cycle after that take's
slot shows a set flag without a slot, and the mutant clears ``page_open``
while the page is still open. A flag other than that of the latest slot
therefore comes from an operation that the skip engine loaded after that
slot. From then on the skip engine is busy until the next slot arrives,
because ``dec_ready`` stays high until the page end frees the decoded half
and the flight register covers the page end on its way to the packer. That
slot keeps the packer busy until its take, which loads ``page_open`` alike
in both. ``page_open`` reaches the ports only through STATUS.BUSY, which
ORs the packer's busy with the skip engine's, so no port differs. After a
reset the packer's gate stays closed until the first slot, which keeps the
unreset flag out of the register.

The proof ``packer_page_open`` compares the packer's busy ORed with the
skip engine's busy. It takes three rules on the packer's inputs. A flag
other than the latest slot's appears only while the skip engine is busy,
which stays so until the next slot. No slot arrives while eight slots are
not yet credited. The logic reset follows the port reset by one cycle.
Three rule proofs carry them from their sources, ``page_open_decode`` on the
skip engine, funnel shifter and unpack array, ``page_open_indexer`` on the
value run indexer's ``dec_ready``, and ``page_open_reset`` on the reset
synchronizer. ``page_open_decode`` in turn takes as given that the packer
credits only a slot that it holds, which ``packer_page_open`` proves. Each
of the two uses the other's rule only from earlier cycles.

The survivors of the check on commits 856e03f and 912ec7b and their outcome
are given below, with the process time of each proof on commit abf5d39,
where the six proofs were run side by side, of the proofs of
``held_close`` on commit 48922cf, and of those of ``page_open`` on commit
18dca28.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Mutant (draw)
     - Change
     - Outcome
   * - ``skd_segment_finder.sv:463`` (all), now line 550
     - the last change queue entry is written on every pop
     - proved equivalent (``change_queue_tail``, 358 s):
       the entry is then past the queue's count, and a push writes it
       before it is read
   * - ``skd_level_decoder.sv:749`` (all)
     - bit 3 of the head shift is stuck at 0
     - proved equivalent (``level_head_shift``, 213 s): a
       bit-packed head holds at most 8 levels, and a shift by 8 empties it
   * - ``skd_clock_gate.sv:12`` at ``u_cg_level`` (all)
     - the level decoder's clock gate stays open
     - proved equivalent (``level_gate_open``, 246 s): in a
       closed cycle the decoder is idle, and only ``page_bytes`` loads,
       which is loaded again before the next page's header is checked
   * - ``skd_segment_finder.sv:1175`` (all), now line 1327
     - the segment finder's clock enable is stuck at 1, so the mapper's
       gate stays open
     - proved equivalent (``mapper_gate_open``, 811 s) on
       the segment finder and row mapper together: in a closed cycle no
       register of either changes
   * - ``skd_value_indexer.sv:262`` (all)
     - the run table's use is counted one descriptor high while no
       descriptor of that half is in the result stage
     - caught by the table run on commit cbf0f77: on the fault pages whose
       faulty header starts at byte 26 or 27 of its line, ``irq`` does not
       rise within 591 cycles of the last value beat, while the RTL raises
       it 75 cycles before that beat
   * - ``skd_level_decoder.sv:968`` (control)
     - the section parsers are held in their stop state in every state but
       idle when the read half is not full, and not in idle
     - proved equivalent (``level_stop_sides``, 226 s): the
       read half is full in every state but idle and wait, and in idle the
       parsers are already stopped
   * - ``skd_level_decoder.sv:129`` (control)
     - a level half's beat count is written on every beat, not only the
       last
     - proved equivalent (``level_half_beats``, 231 s): the
       count is read only once the half is full, and the last beat writes
       it in the edge that sets the full flag. Sign-off's own proof
       finished on commits 912ec7b and cbf0f77
   * - ``skd_output_packer.sv:341`` (control), now line 334
     - ``page_open`` follows the head's last flag in every clocked cycle
     - proved equivalent (``packer_page_open``, 67 s, with the three
       ``page_open`` rule proofs, under 1 s each). Between slots the head's
       last flag differs from the latest slot's only while the skip engine
       is busy, and STATUS.BUSY ORs both units
   * - ``skd_output_packer.sv:310`` (control)
     - the condition of the reset of ``held_close`` is inverted, so it is
       cleared in every cycle outside a reset
     - proved equivalent (``packer_close_reset``, 40 s, with the four
       ``page_end`` rule proofs, under 1 s each): the page end reaches the
       packer with no slots, so the set term of ``held_close`` is never
       true and the register stays clear in both. The register was removed
       after release 1.1

The release 1.1 packer sent a closing beat of its own whenever
``held_close`` was set, and that beat never occurred. The register, the
error flag ``held_error`` that travelled with it and the closing beat were
therefore removed for release 1.2, because every cell must serve the
function. The residual's clock gate ``u_held_gate`` stays, because the held
slots need it, and its enable loses the ``held_close`` term. The packer now
asserts in simulation that an entry with the last flag brings no slots.

``make proof-packer`` proves the packer as written equal to the release 1.1
packer, which is kept unchanged in ``formal/reference`` under the name
``skd_output_packer_1_1``. The miter holds both copies with their own clock
gates replaced by clock enables, behind one free unit gate that the logic
reset opens as at the top level. Both start from zeros with the logic reset
applied in the first cycle. Every output and register of the two copies
must match in every cycle, except ``held_close`` and ``held_error``, which
the new packer lacks, and the held slots at or above ``held_fill``, which no
beat reads. The invariants state that ``held_close`` stays clear, that the
read pointer has at most one bit set, and that no queue entry or head with
the last flag carries a slot. The proof takes the page-end rule on its
input, and the four ``page_end`` rule proofs run with it. The clock
enables leave out the gates' test enable, so the proof covers the ``func``
mode. A proof that is undecided (UNKNOWN) or cannot run fails the target,
and the packer proof without its invariants ends UNKNOWN and fails it.

``make proof-packer-broken`` runs the packer proof on two changed inputs,
each of which must end in a counterexample, and the four rule proofs on
their broken variants, which must not pass. The first changed input is a
packer that also drops the page end's own beat. The second gives the
release 1.1 packer a page end with slots, with counts of at most ``LANES``,
and shows where ``held_close`` can be reached. The results on commit 812d0cd
are given in the table below, with the process time of each proof.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Proof
     - Input
     - Result
   * - ``packer_release``
     - packer as written
     - PASS by k-induction at depth 2 (113 s)
   * - ``page_end_mapper``, ``page_end_skip``, ``page_end_funnel``,
       ``page_end_unpack``
     - units as written
     - PASS (under 1 s each)
   * - ``packer_release``
     - page end's own beat dropped
     - FAIL in cycle 2 (1 s). A page end arrives with no slot held, the
       release 1.1 packer raises ``m_out_tvalid`` with its empty TLAST
       beat, and the broken packer sends nothing
   * - ``packer_release_open_input``
     - page end with slots
     - FAIL in cycle 4 (3 s). Entries of 3 and 4 slots after the reset
       leave 7 held, and the page end brings 3 more. The release 1.1 packer
       sends eight slots without TLAST and sets ``held_close`` to send the
       other 2 in its closing beat, while the new packer sends the same
       eight slots with TLAST
   * - ``page_end`` rule proofs
     - page end given a slot in the unit
     - the funnel shifter's FAIL, the other three UNKNOWN

``held_close`` can thus be reached at the packer's own ports, but only with
a page end that brings slots, which the mapper never issues and no later
unit creates. Such a page end would now end the page in a beat of eight
slots and leave the rest for the next beat, and the packer's assertion
flags it. On the same commit all 10 proofs of ``make proof-mutants``
passed, ``packer_page_open`` among them, and none of the 10 broken
variants did (``mapper_gate_open`` FAIL, the other nine UNKNOWN).

The packer's cells, from the flow's synthesis, are given in the table
below. The packer-alone figures come from the flow's synthesis script with
the packer as its top, run on both versions in the same session. Two
hierarchical runs of the same RTL differed by 119 cells in the segment
finder, so only the packer's own row is compared there.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Synthesis
     - Release 1.1
     - Commit 812d0cd
     - Change
   * - Packer alone, cells
     - 7,267
     - 7,216
     - -51
   * - Packer alone, area (um2)
     - 1,058.4
     - 1,054.7
     - -3.7
   * - Packer alone, flops
     - 1,917
     - 1,915
     - -2
   * - Packer alone, clock gates
     - 11
     - 11
     - 0
   * - Packer in the hierarchical block (``make synth-units``), cells
     - 7,147
     - 7,135
     - -12
   * - Whole block, flat (``make synth``), cells without macros
     - 65,765 (run r33)
     - 66,140
     - +375
   * - Whole block, flat, flops
     - 9,253
     - 9,251
     - -2

The flat synthesis of the block is repeatable (run r25), and a run of
release 1.1 with one packer register renamed gave its 65,765 cells again,
so the rise of 375 cells follows from the change, though not inside the
packer. Counting each logic cell towards the clock gates of the flops that
it feeds, the logic that feeds only flops behind the mapper's gate (segment
finder and row mapper, whose RTL did not change) rose by 504 cells, that of
the level decoder fell by 109, and that of the packer rose by 50. The removal
therefore moves the whole block's mapping by more than it saves, and the
placed cells must be judged on a full build.

Sign-off's mutant check (``make bench-check``) on commit 812d0cd caught 28
of 30 in the ``all`` draw and 18 of 20 in the control draw, with the four
survivors named above and ``skd_output_packer.sv:341`` drawn at line 334.
Its bench passed all 11 runs with the same figures as release 1.1
(``take_rate`` 0.992, ``skip_cost`` 1.023, ``select_latency`` 11).
