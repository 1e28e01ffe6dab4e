================================
Harstad-SKD Integration Notes
================================

1 Design
========

Harstad-SKD is the selective skip decoder of one decode tile, placed once in
each of the 32 tiles. It sits between the tile's stream switch on its west
edge and the hash-aggregation block on its east edge. Revision A serves the
current stepping and revision B, narrower by a full-height strip on the east
side, the next. Each revision is handed off with GDS, netlist, LEF abstract,
Liberty, SPEF, SDC and pin order. This note lists what the tile must provide
and what the block assumes of it.

2 Clocks
========

The tile must provide the clocks and phase given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - Requirement
   * - ``clk``
     - The core clock, 850 MHz in ``func``, and the scan clock, 100 MHz in
       ``shift``. It is the only clock pin.
   * - ``axil_phase``
     - Driven from a flop of the tile's AXI4-Lite clock divider on ``clk``,
       timed as a core input (470 ps input delay). It is 1 in exactly the
       core cycles that end in an edge of the tile's AXI4-Lite clock and
       alternates 1, 0 in every cycle, through resets as well.
   * - AXI4-Lite master clock
     - The tile's 425 MHz clock divided from ``clk``, whose rising edges are
       the core edges that end the cycles with ``axil_phase`` at 1. The
       master launches its inputs and samples the block's outputs only at
       those edges, with 1,060 ps of external delay each way.

The block rebuilds the AXI4-Lite clock from ``clk`` and ``axil_phase``
(Harstad-SKD Specification, section 5.2), so it runs in the master's phase
whatever the order of resets. The block has no asynchronous clock crossing.

3 Resets
========

Both resets are active low, sampled by ``clk`` as data, and timed as core
inputs, so the tile must launch them from flops on ``clk``. The minimum
lengths below are derived in the Harstad-SKD Specification, section 6.5.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Pin
     - Minimum length
     - Applied alone
   * - ``rst_n``
     - 4 core cycles
     - Allowed. The AXI4-Lite domain runs on and STATUS.CORE_RESET reads 1.
   * - ``axil_rst_n``
     - 8 core cycles (4 AXI4-Lite cycles)
     - Allowed. Decoding runs on, and events from E1 to R4-2 of the reset
       are not counted (Harstad-SKD Interface, section 5.1).

Either reset may be applied alone or both together, in any order. After a
core reset the tile's sources must restart every page in flight from its
first beat, and the sink must drop the output page that the reset cut,
because that page ends without TLAST. The AXI4-Lite master must share
``axil_rst_n``. After a scan shift both resets must be applied before
functional use.

4 Streams
=========

The stream rules are given in the Harstad-SKD Interface, section 2. The
tile's switch must follow the source rules there. The level and value
inputs each take one whole page ahead of the page being decoded. The
selection input searches an offered beat before it accepts it, so the
selection source must hold TDATA and TLAST while TVALID is 1, as
AXI4-Stream requires. A beat with a selected row is accepted only once the
block has walked its page up to that row. The switch must therefore follow
three rules:

- the level and value sources must never hold page k, or wait to offer it,
  until a selection beat of page k or a later page has been accepted;
- no source may hold a page on one input until a later page on another
  input has been accepted;
- the output sink must not hold ``m_out_tready`` at 0 until a beat has
  been accepted on any input, because every input can wait for the output
  to move.

Output page k is formed from page k of each input, so the three sources
must send their pages in the same order. After a core reset the selection
source must withdraw a beat that was offered and not transferred, because
the block never accepts it (Harstad-SKD Interface, section 5.3).

The scan scheduler may size its credits on a selection latency of 20 cycles
from the accepted selection beat to the output beat that carries its first
selected slot, with ``m_out_tready`` held at 1 from 12 cycles before the
acceptance. The block keeps 2 cycles of margin, and the worst page of the
latency run on commit 58d8c16 takes 11 cycles (Harstad-SKD Specification,
section 8.1). The bound
counts from acceptance, so the time that the block spends walking ahead of
the row is spent before the transfer, with the selection source held. The
wait from the offer of a beat to its transfer has no fixed bound, and the
table below gives it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Selection beat
     - Wait from offer to transfer
   * - No bit set
     - 2 cycles, 3 on an idle input, one beat per 2 cycles back to back
   * - First selected row with nothing ahead of it
     - the later of 10 to 12 cycles (11 to 13 on an idle input) and the
       page's start in the block, which ends 21 to 34 cycles after the page's
       last level beat and up to 18 after its last value beat, plus, unless
       the row after it is an unselected row of its line, at most one cycle
       for each level run or group of eight entries after the row's first, on
       either level section, through the selected rows that follow it in its
       line up to the first change of definedness, and one more at the end
       (Harstad-SKD Specification, section 8.1)
   * - First selected row behind other rows
     - one cycle more for each level run or group of eight entries, each
       value run and each take that the block walks ahead of the row, and
       the decode of earlier pages
   * - No row of the page's rows selected (padding bits only, a beat past
       the page's end), or a page with a level error
     - until the block's walk of the page ends

On sparse selections the selection input therefore limits the rate: a page
of 64 lines with one selected row per line takes about 12 cycles per line
(``sparse_cycles``, Harstad-SKD Specification, section 8.2).

``irq`` is a level output on the AXI4-Lite clock, from a flop.

5 Power
=======

The power analysis rests on the assumptions given below. A tile whose
supply differs from them must have the block's drop analysed again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumption
   * - Supply feed
     - At the tile's bump sites, directly onto the block's M9 straps, which
       are the tile's grid, and not along every strap
   * - Bump array
     - Staggered, with 50 um between the bumps of one rail. VDD bumps lie on
       a 50 um lattice from (25, 25) um of the block's origin, and VSS bumps
       on the same lattice shifted by (25, 25) um
   * - Bump landing
     - Each bump lands on the nearest M9 strap of its rail, and its 16 um pad
       feeds that strap at its centre and 8 um either side
   * - Macro power
     - 2.0 mW for each 256x128 and 64x256 macro and 1.0 mW for each 256x64
       macro, 18 mW in all
   * - Cell power
     - From the activity of the testbench's workload run
   * - Static drop limit
     - 3% of the supply per rail, shared between the levels that the current
       crosses

On the revision A outline this gives 15 bumps for each rail. The feed
points are generated from the floorplan's straps by ``make bump-sites``.

Sign-off computes the block's power at the TT corner (0.70 V, 25 C) with
the TT extraction of the final layout. The activity comes from the
testbench's workload run on the gate-level netlist, simulated without cell
delays, so glitch power is left out. That run lasts 13,549 core cycles at
850 MHz (15.93 us) and sends a take phase of five pages with every row
selected (20,456 slots), a skip phase of six pages with no row selected
(2,288 value runs dropped), and two sparse phases of six pages in all with
one selected row in each 256-row line. The figures of run r43 (release
1.3) are given below in mW beside those of run r39 (release 1.2), split
once by kind and once by group. The split by kind covers the cells and the
macros' Liberty views, and the stated macro power of the table above is
added to it. The split by group counts the stated power among the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - A, 1.3
     - B, 1.3
     - A, 1.2
     - B, 1.2
   * - Total power (``power_mw``)
     - 34.52
     - 33.96
     - 34.05
     - 33.63
   * - Internal (``internal_power_mw``)
     - 11.32
     - 10.90
     - 10.86
     - 10.55
   * - Switching (``switching_power_mw``)
     - 3.87
     - 3.74
     - 3.86
     - 3.76
   * - Leakage (``leakage_power_mw``)
     - 1.34
     - 1.32
     - 1.33
     - 1.32
   * - Stated macro power (6 x 2.0 + 2 x 2.0 + 2 x 1.0)
     - 18.00
     - 18.00
     - 18.00
     - 18.00
   * - Clock network (``clock_power_mw``)
     - 5.05
     - 4.65
     - 4.54
     - 4.31
   * - Sequential cells (``sequential_power_mw``)
     - 5.32
     - 5.33
     - 5.30
     - 5.32
   * - Combinational cells (``combinational_power_mw``)
     - 2.45
     - 2.27
     - 2.49
     - 2.29
   * - Macros, stated power included (``macro_power_mw``)
     - 21.70
     - 21.71
     - 21.71
     - 21.71

The drop analysis takes the whole of this power, 34.52 mW on A and
33.96 mW on B at 0.70 V in release 1.3, so each macro carries its stated
power beside the power that its Liberty view gives for the workload. The
macros' Liberty views are typical-only abstracts, so the macro figures
are estimates.

The RTL clocks each macro only in the cycles of its access, and seven
register groups only when they load. Release 1.3's clock tree is LVT
throughout, where release 1.2's was RVT, which accounts for most of the
0.5 mW more of clock network power on A.

The drop that sign-off measured with these feed points is given below,
for each revision and rail, in run r43 (release 1.3) and run r39
(release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Revision A
     - Revision B
   * - VDD, release 1.3
     - 1.63% (11.4 mV), within 3%
     - 0.90% (6.3 mV), within 3%
   * - VSS, release 1.3
     - 2.15% (15.1 mV), within 3%
     - 1.25% (8.8 mV), within 3%, fed at 10 bumps (see section 8)
   * - VDD, release 1.2
     - 1.70% (11.9 mV)
     - 1.15% (8.0 mV)
   * - VSS, release 1.2
     - 1.87% (13.1 mV)
     - 1.25% (8.7 mV)

No grid of the tile lies between the bumps and the block's straps, so the
block's share is the whole 3%. If the tile routes the supply to the block
through a grid of its own, that grid's drop comes out of the same 3%, and
the block's limit must be lowered by that amount.

The block uses M8 and M9 for power only, and M1 to M7 for signals. The tile
must not route signals over the block on M8 or M9.

6 Pins
======

The west edge carries the four streams in the switch's order, north to
south ``s_val_``, ``s_lvl_``, ``s_sel_`` and ``m_out_``, each LSB first from
north to south and followed by its side-band and handshake signals, on M4
and M6. The north edge carries the AXI4-Lite ports, ``irq``, ``clk``,
``rst_n``, ``axil_rst_n`` and ``axil_phase``, and the south edge the scan
ports, all on M5. The east edge has no pins.

Every north and south pin lies within the western 65% of revision A's
width (up to x = 109.09 um on A's 167.832 um die in release 1.3). Revision B
must keep them within the western 80% of its own edge (117.55 um of
146.934 um), so A's pins stand in B unchanged, and the tile can route to
both revisions alike.

7 Hand-off Views
================

``make views`` writes the views of a revision from its final database into
the build folder. They are described in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The streamed layout, with the SRAM cells left empty for the macros' own
       layout
   * - LEF abstract
     - The die outline, each port's pin shape on its own layer, VDD and VSS
       on the M9 straps, and M1 to M9 obstructed over the whole die
   * - Liberty
     - One file for each of the SS, TT and FF corners, each written with
       that corner's cell views alone and from the extracted parasitics.
       The AXI4-Lite arcs are related to ``clk``, because the timing model
       keeps only clocks defined on ports, so the tile must apply the
       two-cycle relation of ``axil_clk`` to them
   * - Netlist
     - Verilog of the final database, without fill, taps or decaps
   * - SPEF
     - The extracted parasitics of the final layout
   * - SDC
     - The functional-mode constraints as read at the slow corner
   * - Pin order
     - Each pin with its edge, place along the edge, position and layer

The Liberty files are written without the ports' driving cell, which would
otherwise be counted into every arc.

``make views-check`` reads every view back once in the tool that the tile
would use, and fails when a read raises an error or a warning or gives
something other than the pin-order file and the kit expect. The pin-order
file is the reference for names, directions, layers, pin centres and the
die. On r09's views (commit 54c78b2) every item passed, as given in the
table below. Note that the Liberty model lists VDD and VSS as plain inputs
without arcs, and that 130 drivers carry no parasitics because nothing
reads their nets (four unused AXI4-Lite address inputs, eight unused
run-table read bits and 118 buffers left without a load).

.. list-table::
   :header-rows: 1
   :widths: 14 18 50 18

   * - View
     - Tool
     - Read and compared
     - r09
   * - LEF abstract
     - OpenROAD
     - The kit's technology LEF, then the abstract. One macro of class BLOCK
       named ``harstad_skd``, its size against the die, and every signal
       pin with its direction, layer and centre, with VDD and VSS as supply
       pins
     - 1,196 pins and the supplies, 172.908 x 276.75 um
   * - Liberty
     - OpenROAD
     - Each of the three files in one session. Cell ``harstad_skd`` with
       every pin and direction, and a nominal process, voltage and
       temperature equal to the kit's library of that corner
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - Netlist
     - OpenSTA
     - Read and linked against the kit's SS libraries, then the top module's
       ports
     - 1,196 ports
   * - SPEF
     - OpenSTA
     - The design name and port list of the header, then a full read, in
       which a driver without parasitics is allowed only on a net that
       nothing reads
     - 1,196 ports, 130 drivers on unread nets
   * - SDC
     - OpenSTA
     - Read against the netlist without warning, ``core_clk`` and
       ``axil_clk`` defined, and ``check_setup`` clean of ports without a
       delay and of unclocked registers
     - passed
   * - GDS
     - KLayout
     - One top cell ``harstad_skd``, its bounding box against the die, no
       empty cell but the three SRAMs, and one label for each pin at its
       centre
     - 1,198 labels

8 Revision B
============

Revision A is taken by the current stepping and revision B by the next.
Revision B gives up a full-height strip on the east side to the
hash-aggregation block. For the RTL frozen at 1c94fa3 (run r43, release
1.3) its die is 146.934 x 268.650 um with its origin at revision A's
(167.832 x 268.650 um), at 55% starting utilization; release 1.2's dies
were 146.934 x 268.380 and 167.778 x 268.380 um. Both outlines follow
the synthesized cell area, which synthesis now repeats exactly for one
RTL (run r25), and the released views give the outline. It uses revision A's scan-inserted
netlist, taken after A's scan stitch by clock leaf, which
sign-off's equivalence check proves against B's final netlist, and keeps
the coordinates of every west, north and south port, which sign-off
compares port by port with A's final layout. Its macros,
power grid, clock tree and routing are redone. The tile sees the same
ports, timing budgets, resets and power assumptions as in revision A, and
only the east edge moves.

B's drop analysis is fed at the tile's bump sites that lie inside B's
outline. They are the sites of section 5, because B's origin is A's, and
they are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Rail
     - Bump x (um)
     - Bump y (um)
     - Strap fed (x, um)
   * - VDD
     - 25, 75, 125
     - 25, 75, 125, 175, 225
     - 24.4, 67.6, 132.4
   * - VSS
     - 50, 100
     - 50, 100, 150, 200, 250
     - 56.8, 100.0

This gives 15 bumps for VDD and 10 for VSS. B's die ends at
x = 146.934 um, so the tile's VSS bumps at x = 150 um lie
outside it, and the east macro column is fed across 50 um of B's grid
from the bumps at x = 100 um. With A's grid the VSS drop was 4.22% (run
r30), over the 3% limit, so B's M8 straps stand at half A's pitch,
10.8 um, which carries the east column's current along M8 to those bumps
(Harstad-SKD Specification, section 10.1): the VSS drop is then 2.53%
(runs r32 and r33), and 1.25% in releases 1.2 and 1.3 (runs r39 and r43). B's M9 straps are placed 6.04 um east of A's, and every pad
inside B's outline covers a strap of its rail; ``make bump-sites
DESIGN=harstad_skd_b`` refuses a bump whose pad reaches no strap.
