=================================
Harstad-SKD Interface
=================================

1 Ports
=======

Harstad-SKD has three AXI4-Stream inputs and one AXI4-Stream output on the
core clock, an AXI4-Lite slave on the divided clock, and scan ports. The
stream ports sit on the west edge, the AXI4-Lite, clock and reset ports on
the north edge and the scan ports on the south edge. Every ready and valid
output, and ``irq``, comes straight from a flop, except ``s_lvl_tready``
and ``s_sel_tready``, which are the AND of two flops.

1.1 Clocks and resets
---------------------

The clock, reset and interrupt ports are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz in ``func``, scan clock, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, sampled as data
   * - ``axil_rst_n``
     - in
     - 1
     - ``core_clk``
     - AXI4-Lite reset, active low, sampled as data by ``clk``
   * - ``axil_phase``
     - in
     - 1
     - ``core_clk``
     - 1 in the core cycles that end in an AXI4-Lite edge, alternating
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - interrupt, active high, level

1.2 Value, level and selection inputs
-------------------------------------

The three inputs have the same ports, given below for prefix ``s_val_``
(values). The level input (``s_lvl_``) and selection input (``s_sel_``)
are alike.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_val_tdata``
     - in
     - 256
     - ``core_clk``
     - page bytes, byte k in bits 8k+7 to 8k
   * - ``s_val_tvalid``
     - in
     - 1
     - ``core_clk``
     - beat valid
   * - ``s_val_tready``
     - out
     - 1
     - ``core_clk``
     - beat accepted at an edge with ``tvalid``
   * - ``s_val_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of the page

1.3 Output
----------

The output ports are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``m_out_tdata``
     - out
     - 256
     - ``core_clk``
     - slot j in bits 32j+31 to 32j
   * - ``m_out_tuser``
     - out
     - 8
     - ``core_clk``
     - null mask, bit j for slot j
   * - ``m_out_tkeep``
     - out
     - 32
     - ``core_clk``
     - byte enables, bits 4j+3 to 4j all equal for slot j
   * - ``m_out_tvalid``
     - out
     - 1
     - ``core_clk``
     - beat valid
   * - ``m_out_tready``
     - in
     - 1
     - ``core_clk``
     - beat taken
   * - ``m_out_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of the page

1.4 AXI4-Lite
-------------

The AXI4-Lite slave ports are given below. The address is a byte address,
the data are 32 bits, and there are no protection or cache signals.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``axil_clk``
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``axil_clk``
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - read response, OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - read data handshake

1.5 Scan
--------

The scan ports are given below. In RTL ``scan_out`` is tied low, and the
flow stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 selects ``shift``, held at 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs, bit i feeds chain i
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, bit i ends chain i

2 AXI4-Stream Rules
===================

2.1 Inputs
----------

A beat is transferred at a rising edge of ``clk`` with ``tvalid`` and
``tready`` both 1. The inputs have no TKEEP, so every byte of a beat is page
data or padding after the page's last used byte. Every page ends with one
beat with TLAST, and the next beat starts the next page. The page formats
and limits are given in the Harstad-SKD Specification, section 2. An input
accepts a page that is in error, or over a limit, up to its TLAST and
discards it.

``s_lvl_tready`` is 1 only in a cycle after one in which its ``tvalid`` was
1 or its unit was busy (holding a level beat or any part of a page that it
has not passed on to the segment finder), so the first beat offered to an
idle level input is accepted one cycle after its ``tvalid`` rises, at the
earliest. ``s_val_tready`` does not wait for ``tvalid``.

The selection input accepts a beat only after it has searched it. The block
copies the offered beat with ``s_sel_tready`` at 0, so the source must hold
``s_sel_tdata`` and ``s_sel_tlast`` unchanged while ``s_sel_tvalid`` is 1
until the transfer, as AXI4-Stream requires. The block holds one beat at a
time. It copies a beat in the first cycle in which ``s_sel_tvalid`` is 1,
the input is open and the beat before has been written to its selection
half. The input is open in a cycle after one in which ``s_sel_tvalid`` was
1 or the unit was busy. The beat before is written in the cycle after its
copy, unless the two selection halves hold two pages that the block has not
yet walked (Harstad-SKD Specification, section 2.10). ``s_sel_tready`` is 1
for exactly one cycle per beat, in which the beat is transferred. The
transfer times are given below, counted from the copy at edge C or from
the edge E at which the event is registered (Harstad-SKD Specification,
section 3.4).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat
     - Transfer
   * - No bit set
     - at C+1, so 2 cycles after ``s_sel_tvalid`` rises, 3 when the input
       was idle, and one beat per 2 cycles back to back
   * - First selected row inside the page
     - at E+2, where E is the edge at which the skip engine takes the first
       operation of that row or the block drops it in an abort. When nothing
       lies ahead of the row, this is the later of 10 to 12 cycles after
       ``s_sel_tvalid`` rises (11 to 13 when the input was idle) and the
       page's start in the block, which ends 21 to 34 cycles after the page's
       last level beat and up to 18 after its last value beat, plus, unless
       the row after it is an unselected row of its line, at most one cycle
       for each level run or group of eight entries after the row's first, on
       either level section, through the selected rows that follow it in its
       line up to the first change of definedness, and one more at the end
       (Harstad-SKD Specification, section 8.1)
   * - A bit set, and no row of the beat taken or dropped
     - at E+2, where E is the edge at which the block's walk of the page
       ends (the page's end, a level error or a selection length error),
       or at C+3 when the page has already closed

A beat with a bit set is transferred at the earlier of the last two times,
but always after the take or drop of its first selected row once the block
has reached that row. Bits set only in the padding past the page's last
row, and a beat past the page's last beat, are transferred at the end of
the walk. A value error does not end the walk, so a beat of a page with a
value error is transferred when the walk reaches its first selected row or
the page's end. A beat of a later page waits until the pages before it have
been walked.

The output beat that carries the first slot of the beat's first selected
row is accepted at most 13 cycles after the beat is accepted, with
``m_out_tready`` held at 1 from 12 cycles before the acceptance, and the
bound is 20 cycles. The bound counts from the acceptance. The wait before
the transfer has no fixed bound: it grows by one cycle for each level run
or group of eight entries, each value run and each take that the block
walks ahead of the row, and it includes the decode of earlier pages and
the receipt of the page's values.

2.2 Output
----------

The output follows the AXI4-Stream handshake, and a beat never holds slots
of two pages. The rules below hold for every beat.

- The filled slots of a beat are its lowest, each with its four TKEEP bits
  set, and a null slot is filled, with value 0 and its TUSER bit set.
- The TUSER bits of unfilled slots are 0, and their TDATA bits carry no data.
- A beat can be partly filled before the TLAST beat of its page.
- Every page ends with exactly one TLAST beat, which may carry slots. It is
  empty (TKEEP all zero) when the page has no selected entry or all its
  slots have left.
- A beat with TKEEP all zero is always a TLAST beat.
- A page that is in error ends with one TLAST beat like any other.

2.3 Source rule
---------------

The level and value inputs each accept one whole page ahead of the page
being decoded without waiting for the other inputs, and may hold the page
after it until the decoded page has closed on the output. A level or value
source may therefore send one whole page ahead. The selection input accepts
a beat with a selected row only once the block has walked its page up to
that row (section 2.1), so such a beat of a later page waits until the
earlier page has been decoded.

The sources must follow two rules, because the block may be waiting for the
held page to go on:

- a source must not hold a page on one input until a later page on another
  input has been accepted;
- a level or value source must not hold its page k, or wait to offer it,
  until a selection beat of page k or a later page has been accepted.

The sink must not hold ``m_out_tready`` at 0 until a beat has been
accepted on any input, because every input can wait for the output to
move. A selection beat can wait for takes of earlier rows, and the level
and value inputs may hold page k+2 until page k has closed. The three
inputs need no other alignment.

3 Page Formats
==============

The level, value and selection pages, their byte and bit order, padding,
the hybrid encoding, the limits and the error causes are given in the
Harstad-SKD Specification, section 2.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide and selected by ``awaddr[7:2]`` or
``araddr[7:2]``, and address bits 1:0 are ignored. The map is given below.

.. list-table::
   :header-rows: 1
   :widths: 9 22 10 15 44

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0x534B_4401
     - block identifier, "SKD" in bits 31:8 and revision 1 in bits 7:0
   * - 0x04
     - ERROR
     - RW1C
     - 0
     - sticky error causes
   * - 0x08
     - IRQ_ENABLE
     - RW
     - 0
     - enable of each cause onto ``irq``
   * - 0x0C
     - STATUS
     - RO
     - 0
     - state of the core
   * - 0x10
     - PAGE_COUNT
     - RO
     - 0
     - pages closed on the output, wrapping
   * - 0x14
     - SLOT_COUNT
     - RO
     - 0
     - slots sent on the output, wrapping
   * - 0x18
     - ERROR_PAGE_COUNT
     - RO
     - 0
     - pages closed with an error, wrapping
   * - 0x1C
     - SCRATCH
     - RW
     - 0
     - no function
   * - 0x20 to 0xFC
     - unmapped
     -
     -
     - read 0 with SLVERR, write ignored with SLVERR

4.2 Fields
----------

The fields of the registers are given below. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Register
     - Bits
     - Field
     - Meaning
   * - ERROR, IRQ_ENABLE
     - 0
     - LVL_HEADER
     - level page header or level run header malformed
   * - ERROR, IRQ_ENABLE
     - 1
     - LVL_OVERRUN
     - level run past its section, or wrong number of levels
   * - ERROR, IRQ_ENABLE
     - 2
     - VAL_HEADER
     - value width, reserved bytes or value run header malformed
   * - ERROR, IRQ_ENABLE
     - 3
     - VAL_OVERRUN
     - value run past the encoded length
   * - ERROR, IRQ_ENABLE
     - 4
     - VAL_COUNT
     - value count outside D to D+7
   * - ERROR, IRQ_ENABLE
     - 5
     - SEL_LENGTH
     - selection page too short or too long
   * - ERROR, IRQ_ENABLE
     - 6
     - LIMIT
     - page over a size limit
   * - STATUS
     - 0
     - BUSY
     - a page has a beat accepted on some input, or a selection beat held
       before its acceptance (section 2.1), and has not closed on the
       output, or closed at the TLAST of a selection page that was too
       short while its levels are still being read (one level run or group
       of eight per cycle)
   * - STATUS
     - 1
     - CORE_RESET
     - the core logic reset is asserted
   * - PAGE_COUNT
     - 31:0
     - count
     - TLAST beats transferred on the output
   * - SLOT_COUNT
     - 31:0
     - count
     - filled slots transferred on the output, null slots included
   * - ERROR_PAGE_COUNT
     - 31:0
     - count
     - TLAST beats transferred for pages in error
   * - SCRATCH
     - 31:0
     - data
     - read back as written

A page in error always sets the bit of its first cause. Because decoding of
a malformed page stops at an undefined point, it can also set the bits that
follow from that cause, as given below, and no others.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - First cause
     - Bits that may also be set
   * - LVL_HEADER, LVL_OVERRUN
     - the other of the two, VAL_COUNT, SEL_LENGTH, LIMIT
   * - VAL_HEADER
     - VAL_OVERRUN, VAL_COUNT, LIMIT
   * - VAL_OVERRUN
     - VAL_HEADER, VAL_COUNT
   * - VAL_COUNT, SEL_LENGTH
     - none
   * - LIMIT
     - every other cause

``irq`` is 1 when some bit is 1 in both ERROR and IRQ_ENABLE. It comes from
a flop, so it follows a change of either register one AXI4-Lite cycle later.

4.3 Access
----------

A write is accepted when ``awvalid`` and ``wvalid`` are both 1 and no write
response is pending. ``awready`` and ``wready`` then rise together for one
cycle, the write takes effect at that handshake edge, and ``bvalid`` rises
in the next cycle and stays until ``bready``. A read is accepted when
``arvalid`` is 1 and no read response is pending. ``arready`` rises for one
cycle, the read data are taken at that handshake edge, and ``rvalid`` rises
in the next cycle and stays until ``rready``. Reads and writes are
independent of each other. The responses are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - Write to ERROR
     - each bit of 6:0 written 1 is cleared when ``wstrb[0]`` is 1, OKAY
   * - Write to IRQ_ENABLE
     - bits 6:0 written when ``wstrb[0]`` is 1, OKAY
   * - Write to SCRATCH
     - each byte written whose ``wstrb`` bit is 1, OKAY
   * - Write to ID, STATUS or a counter
     - ignored, OKAY
   * - Read of a mapped register
     - its value, OKAY
   * - Read or write of an unmapped offset
     - read data 0, write ignored, SLVERR

The counters and the ERROR and STATUS bits follow events of the core
domain, and each event reaches them within 6 core cycles (3 AXI4-Lite
cycles). The events are the output transfers named in section 4.2, and the
error causes, each of which is found before its page's TLAST beat. A read
returns a value taken at one edge, never part old and part new.

5 Where Requests Meet
=====================

5.1 Registers
-------------

The outcome wherever two requests meet on one register, or an event meets a
reset of the AXI4-Lite domain, is given below. E1 to E4 and R1 to R5 are the
reset edges of the Harstad-SKD Specification, section 6.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Read and write of one register with their handshakes at one edge
     - the read returns the value before the write
   * - Read of a register after a write's handshake edge
     - the read returns the written value
   * - W1C clear and a new error of the same bit in one AXI4-Lite cycle
     - the bit stays set, the write's other bits are cleared
   * - Error of a bit that is already set
     - the bit stays set, ERROR_PAGE_COUNT counts the page
   * - Two error causes in one page
     - both bits set, ERROR_PAGE_COUNT counts the page once
   * - Write to IRQ_ENABLE and a new error in one AXI4-Lite cycle
     - ``irq`` follows both in the next cycle
   * - Read of a counter while it counts
     - the count includes every event 6 core cycles or more before the read
       handshake and none after it; events between are free
   * - Read of ERROR after a page in error closes
     - the cause bit reads 1 when the read handshake is 6 core cycles or
       more after the page's TLAST transfer
   * - Event from E1 of ``axil_rst_n`` to R4-2
     - lost, and the registers hold their reset values until later events
       reach them, except that STATUS shows the core's state from R4 on
   * - Event at R4-1 of ``axil_rst_n`` or later
     - counted, in either phase of ``axil_phase``
   * - Core reset alone
     - registers keep their values, STATUS.CORE_RESET reads 1, slots
       transferred before E4 are counted, the aborted pages add nothing to
       PAGE_COUNT or ERROR_PAGE_COUNT, error causes found before E4 stay set

5.2 AXI4-Lite transfers and resets
----------------------------------

The outcome of each reset against AXI4-Lite transfers is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ``axil_rst_n`` and an address or data handshake at E3, when E3 is a
       phase edge
     - the transfer completes on the bus, gets no response, and its write,
       if any, is cleared at E4
   * - ``axil_rst_n`` and a response pending at E3
     - the response is taken if ``bready`` or ``rready`` is 1 at E3, and is
       dropped otherwise
   * - ``axil_rst_n`` from E3 to R4
     - every ready and valid output and ``irq`` are 0
   * - Access in the first AXI4-Lite cycle after R4
     - accepted normally, with ready raised after the first phase edge at or
       after R4
   * - ``rst_n`` during AXI4-Lite transfers
     - no effect on them

The master shares ``axil_rst_n`` and abandons its own transfers, so a
transfer that the block drops is never awaited.

5.3 Stream transfers and resets
-------------------------------

The outcome of each reset against stream transfers is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ``rst_n`` and an input beat accepted at E3
     - the beat is accepted and discarded with its page
   * - ``rst_n`` and an output beat at E3
     - the beat is whole and is taken if ``m_out_tready`` is 1, and its page
       is aborted without a TLAST beat, unless the beat is the page's TLAST,
       which closes the page and is counted and not sent again
   * - ``rst_n`` from E3 to R4
     - every ``tready`` output and ``m_out_tvalid`` are 0
   * - Input beat at R5
     - accepted normally as the first beat of a page, on the level and
       value inputs
   * - Selection beat held, not transferred by E3
     - never accepted, and the source must withdraw it, since a beat still
       offered after the release is taken as the first beat of a page
   * - Selection beat after the release
     - copied at R5 at the earliest, so the first transfer is at R6 with no
       bit set and at R14 at the earliest with a selected row
   * - ``axil_rst_n`` during stream transfers
     - no effect on them, events are lost as in section 5.1

After a core reset the sources restart every page in flight from its first
beat, and the sink drops the output page that the reset cut.

5.4 Stream pages
----------------

The outcome where pages meet on the output is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Slots of a page wait while further operations of the page are in flight
     - a partly filled beat leaves after the oldest slot has waited 4 cycles
   * - No further operation of the page in flight
     - a partly filled beat leaves at once
   * - The last slots of a page
     - leave in the TLAST beat, or in earlier beats with an empty TLAST beat
       after them, the choice is free
   * - ``m_out_tready`` low at the end of a page
     - the TLAST beat waits, and slots of the next page never join it
   * - A page in error
     - every input drained to its TLAST, one TLAST beat on the output after
       a prefix of the slots or none, the cause bit set
   * - A selection page with too many beats
     - the page closes once the walk has reached its end and the first
       extra beat has arrived, and the remaining beats are accepted and
       discarded up to the selection's TLAST
   * - A selection beat with no bit set
     - accepted without a search, at the time given in section 2.1, also
       when it lies past the page's last beat or belongs to a page two
       ahead of the one walked, in which case it waits in the skid register
       and the next beat is not copied until a selection half is free
   * - Selection bits set in the padding past the page's last row
     - ignored, no slot and no error, and the beat is accepted once the
       block has walked the page to its end
   * - A selection beat past the page's last beat, with a bit set
     - accepted once the block has walked the page to its end
   * - A selection beat past the page's last beat, with or without a bit
       set
     - SEL_LENGTH set, and the rest of the selection page drained to its
       TLAST
   * - A level error
     - the page closes on the output without waiting for the selection
       beats of rows past the error, which are accepted as they arrive and
       discarded, and the selection's length is no longer checked
   * - A selection beat of a page with a level error
     - accepted once the block's walk reaches the error, or at once when
       the page has closed, and discarded
   * - A selection beat of a page with a value error
     - accepted once the block takes or drops the first operation of its
       first selected row, or once the walk reaches the page's end, since a
       value error does not stop the walk
   * - A selection beat offered while an earlier page is decoded
     - held with ``s_sel_tready`` at 0 until the earlier page has been
       walked and its own page has been walked up to its first selected row

6 Modes
=======

The block has two modes. In ``func`` the block runs as described above with
``scan_en`` at 0. In ``shift`` ``scan_en`` is 1, ``clk`` carries the
100 MHz scan clock, every clock gate is open, and the eight chains shift
from ``scan_in`` to ``scan_out``. The flops of the two reset synchronizers
are not in the chains, and both resets must be applied after a shift before
functional use.
