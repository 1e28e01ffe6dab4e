==========================================================
r28 Clock Gates at Their Branches
==========================================================

Revision A's 17 clock gates (``skd_clock_gate``, ASAP7 ``ICGx2``) were
traced from placement through the tree, and the tree and its repair were run
again from r23's ``3_place.odb`` of revision A (commit 1444e2d, whose flow
equals f1e6142) in a build folder of this run: once with the flow of f1e6142
as the baseline, once for each placement of the gates below, and once more
with the branch balance corrected (section 3). Every stage ran at one thread
(``THREADS=1``), except the tree and repair with the balance corrected, which
ran at two. The baseline at one thread ended exactly as r23 at seven, so the
thread count does not move these two stages. The figures come from one
OpenROAD session for each database, with both corners loaded and the SDC read
again after the tree, as the repair stage reads it, and placement wire
estimates. A gate's checks are the worst paths into its ``ENA`` pin at one
corner (``find_timing_paths -to``), setup at SS and hold at SS and FF, the
query that the branch report of the flow now makes.

1 Where the Gates Were
======================

Global placement puts each gate beside its enable logic (the enable's last
cell lies within 3 um of it). The tree builder then moves every gate that is
not fixed to the centre of its sinks' bounding box, which is also where it
roots the tree below that gate, and builds an H-tree over that box. The
gates were therefore not near the root of the free-running tree but at the
root of their own, and the enable net had to cross from the placement spot
to that root. The table below gives the unit gates in r23's
``4_1_cts_tree.odb`` (centres in um).

.. list-table:: Unit gates after the tree in r23
   :header-rows: 1

   * - Gate
     - Sinks
     - Sink box (um)
     - Placed at
     - After the tree
     - Sink centroid
     - To the enable driver (um)
   * - ``u_cg_level``
     - 1,743
     - 153 x 223
     - 23.4, 201.0
     - 87.6, 154.8
     - 104.4, 190.9
     - 111.1
   * - ``u_cg_mapper``
     - 3,671
     - 57 x 212
     - 31.3, 210.5
     - 32.4, 155.7
     - 32.1, 156.5
     - 56.1
   * - ``u_cg_skip``
     - 773
     - 61 x 218
     - 72.6, 229.6
     - 87.6, 162.4
     - 89.5, 241.2
     - 82.5
   * - ``u_cg_unpack``
     - 887
     - 89 x 76
     - 61.2, 78.7
     - 78.2, 41.2
     - 65.7, 34.6
     - 55.5
   * - ``u_divider``
     - 190
     - 26 x 11
     - 66.1, 271.5
     - 63.4, 269.1
     - 63.2, 269.8
     - 4.5

The skip engine's box is 218 um tall because 17 of its 773 registers lie
near the unpack array, about 170 um south of the rest, so its gate sat 81 um
from its registers' centroid. The packer's eleven gates stay within 10 um of
their own centroids.

What the enable path loses is the insertion below its gate, from the gate's
clock pin to the mean of its registers, because every branch is balanced to
the same mean arrival. Part of it was the balance itself: the branch balance
of ``clock.tcl`` put its delay buffers between each gate and the root of its
tree instead of ahead of the gate (one ``BUFx4`` below the level decoder's,
mapper's and unpack array's gates, three below the skip engine's and four
below the divider's). The insertion below the gate was 357 ps for the level
decoder, 301 ps for the mapper, 332 ps for the skip engine and 246 ps for
the unpack array, against 134 to 185 ps for the packer's entry gates of 137
registers each. The mapper's worst enable path at SS after the tree reads::

    602.4 ^ u_value_indexer.dec_half$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    1544.2 ^ _139525_/Y (OR3x1_ASAP7_75t_R)         slew 157.3
    1554.1 ^ u_cg_mapper.u_icg/ENA (ICGx2_ASAP7_75t_R)
    1416.8 ^ u_cg_mapper.u_icg/CLK   (1176 + 240.8 of insertion)
     -92.2   library setup time
    -255.8   slack (VIOLATED)

The 54 um of enable wire also slows the enable's edge to 157 ps, which
raises the gate's own setup time to 92 ps.

2 Placements Tried
==================

Three placements were tried, each set before the tree, legalized and set
FIRM, so that the tree builder neither moved nor cloned the gate:

- At the centroid of the gate's registers that lie within 40 um (twice the
  leaf cluster diameter) of its placed spot, which is the cluster nearest
  its enable, or of all its registers when fewer than 12 lie there (commit
  27dd3f7).
- The same with every gate sized to ``ICGx5``, since an ``ICGx2`` drove the
  wire from there to the root of its H-tree.
- At the root of its branch, the centre of its sinks' bounding box, which is
  the spot the tree builder chose in r23 (commit 6d6c0c9).

All three ran with the branch balance of f1e6142, which section 3 corrects.

The tree builder still roots the H-tree below a gate at the centre of the
bounding box wherever the gate lies, so a gate away from that point drives
the distance to it on its own output. The first placement put 105 um of
clock wire between the level decoder's gate and its root buffer
(``clkbuf_0_level_clk``), 81 um for the skip engine and 55 um for the
mapper. The latest branch came 133 ps later, and the branch balance, which
brings every branch to the latest one's mean, delayed all the others by as
much. The divider's gate was moved by 4 um, yet its enable lost 150 ps,
because its launching registers now arrived 133 ps later. The table below
gives the enable setup slack at SS and the block's figures after the tree,
before repair.

.. list-table:: After the tree, before repair (ps)
   :header-rows: 1

   * - Figure
     - Baseline (f1e6142)
     - Centroid near the enable
     - Same, ``ICGx5``
     - Branch root, fixed
   * - ``u_cg_level`` enable, SS
     - -33.6
     - +11.7
     - +55.4
     - -67.3
   * - ``u_cg_mapper``
     - -255.8
     - -262.4
     - -267.5
     - -256.0
   * - ``u_cg_skip``
     - -283.8
     - -307.3
     - -229.6
     - -283.6
   * - ``u_cg_unpack``
     - +66.8
     - -27.2
     - +54.4
     - +66.4
   * - ``u_divider``
     - -176.0
     - -326.3
     - -258.6
     - -179.6
   * - ``u_cg_packer``
     - +70.2
     - +16.0
     - +53.2
     - +69.6
   * - The packer's ten lower gates, worst
     - +169.6
     - +106.5
     - +156.0
     - +161.1
   * - Enable hold at FF, worst gate
     - +139.5
     - +161.1
     - +142.3
     - +140.5
   * - Setup WNS at SS
     - -344.5
     - -363.1
     - -322.6
     - -348.6
   * - Setup TNS at SS (ns)
     - -107.1
     - -87.6
     - -81.6
     - -110.3
   * - Hold WNS at SS and FF
     - -42.1, -61.4
     - -79.1, -62.0
     - -66.7, -65.3
     - -74.3, -61.1
   * - Mean register insertion at SS
     - 575.9
     - 721.0
     - 668.5
     - 582.2
   * - Register arrivals at SS, earliest to latest
     - 437.4 to 649.6
     - 575.1 to 792.5
     - 534.7 to 736.7
     - 467.6 to 650.2

Beside its enable, a gate sees a short, sharp enable (the skip gate's
library setup time fell from 92 to 62 ps), and the level decoder's and skip
engine's enables gained 89 and 54 ps with ``ICGx5``. The mapper's did not,
since the wire that its enable lost came back on its clock, and the divider,
the unpack array and the packer lost because every branch came later.

At the branch root the gates stand within 1.6 um of where r23's tree left
them, the level decoder's and skip engine's 8 um east of their box centres
as in r23, where legalization found room. The figures equal the baseline's
except for the level decoder's branch, which came out 34 ps later below its
gate with the gate and its root buffer on the same spots. The tree below a
gate is built differently in detail once the gates are legal before the
tree, and that alone moved one branch by 34 ps.

3 Balance Below the Gates
=========================

The branch balance (``balance_clock_branches``) delays each early branch at
its top, a ``BUFx4`` a round, until its mean arrival lies within 18 ps of
the latest branch's. For a gate with no gate below it the top is meant to be
the gate's clock pin. The test for gates below took the cone from the gate's
own output pin, found the gate itself, and so delayed every gated branch
below its gate, where the delay comes off the enable path. The test now
takes the cone from the loads of the gate's output net (commit c489c11), so
the same buffers go ahead of the gate, which delays its clock as much as its
registers. The target (589.2 ps) and the registers' arrivals stay as they
were, and the gates' clocks come later by the buffers moved: 36 ps for the
level decoder, 47 ps for the mapper, 106 ps for the skip engine, 33 ps for
the unpack array and 133 ps for the divider. The table below gives the tree
stage with the gates at their branch roots, before repair.

.. list-table:: After the tree, before repair, balance corrected (ps)
   :header-rows: 1

   * - Figure
     - Baseline (f1e6142)
     - Branch root, fixed
     - Branch root, balance corrected
   * - ``u_cg_level`` enable, SS
     - -33.6
     - -67.3
     - -2.2
   * - ``u_cg_mapper``
     - -255.8
     - -256.0
     - -209.0
   * - ``u_cg_skip``
     - -283.8
     - -283.6
     - -190.3
   * - ``u_cg_unpack``
     - +66.8
     - +66.4
     - +96.0
   * - ``u_divider``
     - -176.0
     - -179.6
     - -39.2
   * - ``u_cg_packer``
     - +70.2
     - +69.6
     - +69.6
   * - Enable hold at FF, worst gate
     - +139.5
     - +140.5
     - +125.8
   * - Setup WNS and TNS (ns) at SS
     - -344.5, -107.1
     - -348.6, -110.3
     - -385.4, -81.0
   * - Setup WNS at FF
     - -21.1
     - -17.4
     - -83.2
   * - Mean register insertion at SS
     - 575.9
     - 582.2
     - 581.2

The packer's own gate has gates below it, so its registers are still delayed
below it, as intended, and its figure does not change. The worst setup
endpoint at SS is now in the ``axil_clk`` group
(``u_axil_regs.page_count[0]``, -385.4 ps against -344.5 ps), and WNS at FF
fell from -21.1 to -83.2 ps. The divider's gate generates ``axil_clk``, and
its four buffers now lie ahead of that gate, in the divided clock's source
latency, which a session with both corners loaded mixes across corners
(``corners.tcl``, the divided clock's hold). A session with the SS views
alone, as sign-off loads them, reads that endpoint at -210.6 ps on the
baseline and -193.4 ps with the balance corrected, and the whole block at
-283.8 and -265.3 ps of WNS and -100.8 and -70.9 ns of TNS, with the same
enable figures as the table. The correction therefore gains at SS, and the
loss shown above belongs to the two-corner session.

4 After Repair
==============

The repair stage ran on the baseline's tree, on the tree with the gates at
their branch roots, on the same with the balance corrected, and on the tree
with the gates beside their enables and sized to ``ICGx5``. The baseline
ended as r23 (+3.9 ps of setup at SS and 4,653 hold buffers). The block's
slack and the repair's counts below are the stage's own (``4_cts_slack.rpt``
and its log), and the gating checks and the tree's figures come from the
reading session described above. The enable columns that ``4_cts_clock.rpt``
now prints before repair equal that session's figures.

.. list-table:: After the tree and its repair (ps)
   :header-rows: 1

   * - Figure
     - Baseline (f1e6142)
     - Branch root (6d6c0c9)
     - Branch root, balance corrected (c489c11)
     - Beside the enable, ``ICGx5``
   * - ``u_cg_level`` enable, SS
     - +56.2
     - +22.5
     - +31.8
     - +58.7
   * - ``u_cg_mapper``
     - +123.3
     - +123.2
     - +23.5
     - +63.0
   * - ``u_cg_skip``
     - +22.3
     - +22.7
     - +19.5
     - +31.6
   * - ``u_cg_unpack``
     - +69.2
     - +68.8
     - +98.3
     - +56.7
   * - ``u_divider``
     - +249.3
     - +244.3
     - +327.8
     - +108.6
   * - ``u_cg_packer``
     - +75.3
     - +73.2
     - +73.2
     - +56.4
   * - The packer's ten lower gates, worst
     - +168.7
     - +164.0
     - +164.8
     - +154.6
   * - Enable hold at SS and FF, worst gate
     - +282.3, +138.4
     - +292.0, +142.6
     - +285.2, +123.4
     - +291.0, +142.6
   * - Setup WNS and TNS at SS (stage report)
     - +3.9, 0
     - +5.0, 0
     - +3.0, 0
     - -5.3, -5.3
   * - Hold WNS at SS and FF (stage report)
     - +25.7, +15.5
     - +24.3, +15.5
     - +27.7, +15.4
     - +26.4, +15.5
   * - Cells resized by setup repair (to SLVT)
     - 1,404 (1,097)
     - 1,403 (1,087)
     - 1,242 (953)
     - 1,286 (976)
   * - Hold buffers
     - 4,653
     - 4,868
     - 4,585
     - 1,244
   * - Mean register insertion, SS
     - 572.5
     - 578.9
     - 577.4
     - 666.1
   * - Register arrivals, SS
     - 436.1 to 646.3
     - 466.2 to 647.1
     - 438.5 to 651.1
     - 533.3 to 734.5
   * - Register arrivals, FF
     - 243.8 to 377.5
     - 259.4 to 378.2
     - 245.0 to 379.8
     - 301.6 to 435.6
   * - Clock skew with the gates' clock pins, SS
     - 432.3
     - 438.1
     - 400.5
     - 486.5
   * - Core clock port registers, widest offset from their mean, SS
     - +17.9 (``s_sel``)
     - +17.8 (``s_sel``)
     - +16.6 (``s_lvl``)
     - +27.7 (``m_out``)
   * - Cell area without macros (um2)
     - 11,710
     - 11,726
     - 11,703
     - 11,745

Repair cleared every enable in all four, and no enable is among the ten
worst endpoints after repair. Repair stops at its margin, so the enables'
slack after it shows where it stopped rather than what the tree gave: with
the balance corrected, the mapper's enable started 47 ps better and ended
with +23.5 ps instead of +123.3 ps, and repair resized 162 fewer cells, 144
fewer of them to SLVT, for the same closure (+3.0 against +3.9 ps at SS).
With the SS views alone the corrected database reads -9.8 ps of WNS and
-28.5 ps of TNS against -13.4 and -13.4 ps for the baseline, both on
``u_select_buf0``'s address pins. Hold at FF and the hold buffers are
unchanged within the run-to-run spread, and the clock skew measured with
the gates' clock pins fell from 432 to 401 ps, since the gates now come
later.

The gates at the branch root alone repeat the baseline within 5 ps, except
the level decoder's enable, which kept 34 ps less from the slower branch
noted in section 2. With ``ICGx5`` beside the enables, repair swapped 121
fewer cells to SLVT, but setup ended at -5.3 ps, the divider's enable kept
141 ps less, and the mean insertion is 94 ps longer at SS, which the 5%
derate and the tree's power pay for. Its 1,244 hold buffers are not credited
to the gates: the flow's hold buffer count on revision A moved from 4,653 to
3 between r23 and the second clean run of the same flow, for the causes that
the hold item of release 1.1 addresses.

5 Adopted Flow
==============

``flow/lib/gate_placement.tcl`` places every clock gate at the root of its
branch before the tree, found from its sinks by query, legalizes it and sets
it FIRM, and ``cts.tcl`` writes ``4_1_clock_gates.rpt`` with each gate
against its sink box, centroid and enable driver. The tree builder put the
gates at the same spots, so the placement alone gains no slack. It makes the
gates' places a stated part of the flow, keeps the tree builder from moving
them, and keeps it from cloning them, which it would do unasked on a netlist
whose gated nets have Steiner edges longer than its maximum wire length. The
branch balance of ``clock.tcl`` delays each gate without gates below it at
its clock pin, which takes its buffers off the enable paths. The branch
report in ``4_cts_clock.rpt`` and ``5_1_grt_clock.rpt`` gives each gate's
enable setup slack at SS and hold slack at FF beside its clock arrival.

Revision B's tree ran the same way from r23's ``3_place.odb`` of B, at one
thread, with f1e6142 and with c489c11, and its repair with c489c11. Its gates
went to their branch roots as on A, and the table below gives its tree stage
before repair and the repair's result.

.. list-table:: Revision B after the tree and its repair (ps)
   :header-rows: 1

   * - Figure
     - Baseline (f1e6142)
     - Branch root, balance corrected (c489c11)
   * - ``u_cg_level`` enable, SS
     - +95.5
     - +162.0
   * - ``u_cg_mapper``
     - -220.6
     - -183.7
   * - ``u_cg_skip``
     - -158.3
     - -100.7
   * - ``u_cg_unpack``
     - +88.9
     - +186.5
   * - ``u_divider``
     - +244.7
     - +365.1
   * - ``u_cg_packer``
     - +43.9
     - +43.5
   * - Setup WNS and TNS (ns) at SS
     - -220.6, -32.4
     - -183.7, -31.8
   * - After repair, setup WNS at SS (stage report)
     - +3.7
     - +3.7
   * - After repair, hold WNS at SS and FF (stage report)
     - +33.9, +17.9
     - +29.2, +18.0
   * - Cells resized by setup repair (to SLVT)
     - 1,006 (809)
     - 1,156 (962)
   * - Hold buffers
     - 2,570
     - 2,497

B's repair ran at three threads, and its baseline column is r23's own repair
at seven. It closed at the same +3.7 ps, but resized 150 more cells than
r23, 153 more of them to SLVT, so the 162 fewer on revision A are no rule.
Repair works to a margin and stops, and its counts move with the order in
which it meets the paths.

6 Open Items
============

Most of the enable's loss remains the gated tree's own insertion, which
follows from how many registers one gate clocks and how far apart they lie.
The four unit gates clock 773 to 3,671 registers over boxes of up to 153 x
223 um, and the insertion below them is still 214 to 326 ps with the balance
corrected, against 133 to 155 ps for the packer's entry gates of 137
registers. A trial that split the level decoder's gate into three and the
mapper's and skip engine's into two by region (by hand on the database, not
kept) cut the insertion below the gates by 25 to 149 ps. The balance target
then rose by 46 ps and an enable drove gates up to 145 um apart. The skip
engine's and mapper's worst enables lost 35 and 37 ps against the corrected
balance alone, the level decoder's ranged from 24 ps worse to 129 ps better,
and the tree stage's TNS at SS went from -81.0 to -202.9 ns. Smaller gated
domains would have to come from enables split in the RTL, placed with their
registers, and were not tried.

What was not run:

- Both revisions' routing, extraction and ECO, so no gating check is read
  on extracted wires or by sign-off. Sign-off's gating checks, its ``slack``
  items at SS and FF, need a routed database. Revision B's databases after
  repair were not read gate by gate.
- With both corners loaded, the corrected balance reads the ``axil_clk``
  paths 41 ps worse at SS and the block 62 ps worse at FF before repair,
  while the SS views alone read those paths 17 ps better (section 3). The
  flow's repair acts on the two-corner view, which the hold item of release
  1.1 addresses for the divided clock.
- Shift mode, where the flow cannot time through the gates (design review,
  item 13).
- The reading session's worst setup endpoint at SS is an address pin of
  ``u_select_buf0`` in every ``4_cts.odb`` (-13.4, -13.5, -9.8 and -5.5 ps in
  the order of the table), where the stage's own reports give +3.9, +5.0,
  +3.0 and -5.3 ps. It was not traced in this run. Run r27 found its cause,
  the SRAM clock pins' hold uncertainty replacing the clock's setup
  uncertainty in every repair, which commit 7cd5afc restores.
