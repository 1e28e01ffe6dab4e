==========================================
r35 Leaf Balance of the Clock Tree
==========================================

The tree stage and the tree repair of both revisions were run again from
r33's ``3_place.odb`` (commit 657154d), once with the flow of c1d50e7 as the
baseline and once for each change below, every run at four threads
(``THREADS=4``). The baseline repeated r33's tree repair exactly (6,072 and
5,393 hold buffers, as at seven threads). Skew and insertion are read as the
project's clock-tree script reads them, midway between early and late
arrival at SS with the SS Liberty alone, but on the placement estimate of
the tree and repair databases, because no run was routed. On r33's A the
estimate read 115.5 ps of skew after the tree where the final database read
126.1 ps, and a mean 23 ps later than the final one.

1 Cause
=======

The branch balance brings the branches' means together, and the spread
inside the branches then set the skew. On r33's final database of A the
earliest pins were three registers hung directly on level-4 trunk buffers
of the level decoder's and the free tree (450.1 and 463.4 ps at SS, against
a mean of 505.7), and the latest the clock pin of ``u_select_buf0``, whose
buffer hung on a net 39.6 um from its leaf (576.3 ps)::

    core_clk  func   SS   9063  10   450.1   505.7   576.3   126.1   108.0

Without those, the pins still spread from 474 to 558 ps: the mapper's
leaves came 15 to 30 ps early, and the free and unpack leaves at the north
edge (y above 240 um) late. On B the SRAM buffers were worse, hung up to
73 um from their leaves and up to 67 ps after the mean, which gave B 179.1
ps of skew at the tree stage and 195.5 ps on its final database.

2 Fix
=====

``balance_clock_leaves`` (``flow/harstad_skd/clock.tcl``) runs after the
branch balance and brings every leaf net into a window of 25 ps about the
mean late arrival of all register and SRAM clock pins at SS, in up to six
rounds. Registers early on a trunk net get a ``BUFx4`` of their own, an
early leaf gets a ``BUFx4`` ahead of its driver, a late SRAM has its buffer
or gate moved one level up the tree, and a late register leaf has the first
RVT buffer above it swapped to LVT of the same size, its parent in the next
round if still late. Upsizing the late leaves was tried first, and the
balance's own reading of A's skew (late arrival at SS) fell from 122.8 to
86.1 ps in two rounds and rose again to 106.7 ps in four, because the
larger leaves loaded their parents. The log of A's tree stage reads::

    clock: leaf round 1, mean 566.3, skew 122.8, 6 trunk nets split, 0 leaves delayed, 7 SRAMs a level up, 40 buffers to LVT
    clock: leaf round 3, mean 567.2, skew 53.7, 0 trunk nets split, 0 leaves delayed, 0 SRAMs a level up, 23 buffers to LVT
    clock: leaf round 5, mean 565.5, skew 48.0, 0 trunk nets split, 0 leaves delayed, 0 SRAMs a level up, 0 buffers to LVT

The rest of the tree stays RVT. Of the tree buffers that the repair sets
dont_touch, 122 of 1,074 on A and 151 of 1,098 on B end in LVT.

3 Results
=========

The figures below are at four threads on r33's placement, skew over all
register and SRAM clock pins of ``core_clk`` at SS, with registers alone in
parentheses where they differ, and clock-pin slew at TT, all on placement
estimates after the tree repair. Port spread is the flow's own report of
all port registers of ``core_clk`` about their mean at SS.

.. list-table:: Tree and repair of r33's placement
   :header-rows: 1

   * - Figure
     - A, c1d50e7
     - A, leaf balance
     - B, c1d50e7
     - B, leaf balance
   * - Skew after the tree (ps)
     - 115.5 (110.3)
     - 43.7
     - 179.1 (149.7)
     - 42.3
   * - Skew after the repair (ps)
     - 114.6 (107.7)
     - 46.0
     - 178.2 (148.9)
     - 43.9
   * - Mean insertion after the repair (ps)
     - 526.4
     - 525.5
     - 542.3
     - 540.7
   * - Clock-pin slew at TT, worst (ps)
     - 45.4
     - 32.9
     - 39.2
     - 39.2
   * - Port registers about their mean (ps)
     - -29.1 to +30.2
     - -18.6 to +21.8
     - -29.0 to +40.7
     - -15.4 to +21.4
   * - Endpoints missing hold at FF before repair
     - 1,907
     - 1,765
     - 2,791
     - 2,197
   * - Hold buffers of the tree repair
     - 6,072
     - 4,478
     - 5,393
     - 3,449
   * - Setup at SS after the repair (ps)
     - -4.1
     - 0.0
     - +5.8
     - +3.7

With the LVT swaps alone, before the SRAMs were moved up, the tree repair
inserted 4,989 (A) and 4,279 (B) hold buffers, and B's skew after the tree
was 86.0 ps, set by its SRAM pins. By the load that each buffer drives,
A's remaining 4,478 sit ahead of logic gates (2,391), in chains (1,079),
at flop data pins (678), at SRAM inputs (213) and at scan inputs (113).
B's 3,449 sit ahead of logic (1,540), at scan inputs (1,060, against
1,062 with c1d50e7) and in chains (464). The chains shrank most with the
skew (888 to 464 on B), while the scan inputs, which B's chains cross
between leaves in A's order, and the short paths through logic did not
move. They follow from the repair's margins and from the stitch order, and
the target of 2,000 hold buffers is not met by the tree alone.

4 SRAM Clock Gates
==================

The SRAM wrappers were given their clock gate (``u_<macro>.u_clock_gate.u_icg``
with ``test_enable`` on ``scan_en``) in a scratch copy of the RTL only, which
was synthesized, placed at four threads and run through the tree and its
repair. The flow keeps the macro on its gate, takes the gate's ``CLK`` off
the tree instead of the macro's pin, places the gate just west of the
macro's clock pin outside its halo, and hangs it where the ``BUFx8`` went,
on the net one level above the nearest register leaf. The gate's
``ICGx2`` gave the macro's 25 fF pin 146.6 ps of slew at SS. The gate is
therefore swapped to ``ICGx5`` before it is placed (sized after the tree
instead, it overlapped the macro's tap cells once FIRM and stopped the
repair's detailed placement), and the SRAM pins now count in
``size_clock_drivers``. ``ICGx5`` alone gave 64.1 ps at SS and 40.9 ps at
TT, over the 55 ps that the flow holds at SS, so each macro pin also gets a
``BUFx8`` beside it, placed at the pin (it was placed at the macro's
origin before, which gave 199.5 ps). After the tree the gated netlist then
read 46.5 ps of skew at SS, its SRAM pins at 508.6 to 536.1 ps against a
mean of 527.1 ps (midway, SS Liberty alone), and 34.9 ps of clock-pin slew
at TT. That netlist's tree repair was not run again with these gates.

Where the gate's clock should sit was judged with the ``ICGx2`` as
synthesized, before that sizing. Hung a level above the leaf, the gate's
clock arrived at 425 to 456 ps and the macro's pin 110 ps later, at 535 to
566 ps against a mean of 564 ps (late arrival at SS, both corners loaded).
Hung on the leaf net instead, each macro moved by up to 26 ps, earlier or
later, since the leaf balance then took other rounds, and the gate's pin
and up to 44 um of wire went onto a register leaf. Worst slack before the
repair:

.. list-table:: SRAM pins of the gated netlist after the tree
   :header-rows: 1

   * - Gate's clock
     - Address setup at SS, worst and sum of misses (ps)
     - Input hold at FF, worst (ps)
     - Gate enable setup at SS, worst (ps)
   * - one level above the leaf
     - -67.9, -162.0
     - -10.5
     - -150.9
   * - on the leaf
     - -66.7, -145.1
     - -14.6
     - -144.4

The two placements differ by less than the rounds of the leaf balance move
them, so the gate stays a level above the leaves, where its delay takes the
place of the leaf buffer's. The enable, not the address, then binds: the
gate samples ``ce`` about 110 ps before the macro would, and the repair
closed it (setup +1.4 ps at SS after the repair). With ``ICGx2`` gates at
that level the gated netlist's skew after the repair read 47.7 ps, with
4,321 hold buffers, of which 78 sit on SRAM write data and 5 on addresses
(213 with r33's netlist and the leaf balance, on another placement).

5 Not Checked
=============

No run was routed, so skew and mean insertion on the final database, which
the clock-tree script judges, and sign-off's clock slew and port skew were
not measured. Global routing of A's repaired database, read with its
global-route parasitics, gave 48.9 ps of skew and a mean of 535.0 ps,
against 121.8 ps and 535.3 ps for c1d50e7's, whose final database read
126.1 ps and 505.7 ps. B was not routed. The figures come from one
placement of each revision, and the gated netlist's placement differs from
r33's. The SRAM gate's enable and the gated macros' hold were read after
the tree only, and with ``ICGx2`` gates.
