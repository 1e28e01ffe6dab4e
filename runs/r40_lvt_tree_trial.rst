==========================================================
r40 LVT Clock Tree Trial
==========================================================

Release 1.2 (run r39) misses one goal of its job: the core clock's mean
insertion at SS, 585.1 ps on A against release 1.1's 505.7 ps. The tree
is RVT, and the branch balance delays every branch to the latest one,
which since the freeze at 1a5daa3 is a gated branch one gate deeper than
before. This trial builds the same tree with every tree buffer LVT, so
that the latest branch, and with it the balance target, comes earlier.
The clock gates stay RVT.

Setup
=====

A work tree of commit 887a377 with one change in
``flow/harstad_skd/clock.tcl``: every buffer that the tree builder and the
flow's clock edits use (``clock_buffers``, the root and SRAM buffers,
``clock_upsizes``, the branch, leaf-delay and port-balance buffers and the
buffer that the slew repair puts at a slow clock pin) is the LVT cell of
the same size in place of the RVT one. The trial started from run r39's
placed database of A (``3_place.odb``) and ran the tree stage and the tree
repair at 3 threads, global and detailed routing, extraction and the first
round of the routed ECO at 4 threads, each with the flow's own stage
script, in a folder of its own. Nothing of this trial is committed to the
flow.

Results
=======

Figures at SS in ps; the clock-tree script on the first ECO round's
database and extraction.

.. list-table:: Revision A, RVT tree (run r39) and LVT tree (this trial)
   :header-rows: 1

   * - Figure
     - RVT, r39
     - LVT, r40
   * - Tree stage: branch target, mean of the leaves (late arrival, estimate)
     - 654.1, 650.9
     - 555.1, 545.5
   * - Tree stage: leaf skew after the leaf balance
     - 49.4
     - 67.6
   * - Tree repair: setup, hold cells (clock-tree script)
     - +1.7, 1,278
     - +1.2, 1,199
   * - Global route: setup
     - -27.3
     - -11.8
   * - Extracted before the ECO: setup, hold at SS
     - -40.3, -32.6
     - -8.8, -5.3
   * - First ECO round: routed leaf balance swaps, hold buffers
     - 156, 6
     - 19, 4
   * - After the first ECO round (clock-tree script): mean insertion, skew at SS
     - 571.3 on r38's route (r39 final: 585.1, 66.4)
     - 490.2, 59.0
   * - Same at TT
     - 405.8, 64.2 on r38's route
     - 361.1, 59.3

Every detailed route ended with no violation. The LVT tree brings the
balance target 99 ps earlier, and the extracted database after one ECO
round reads a mean insertion of 490.2 ps at SS, 15.5 ps inside the goal,
with 59.0 ps of skew and all port-register spreads within their limit
(``m_out`` -10.5 to +7.9 ps about the mean). Setup before the ECO is
31.5 ps better than the RVT tree's, since every launch and capture
clock arrives earlier in proportion and the balance chains are shorter.

The leaf skew at the tree stage is higher (67.6 against 49.4 ps), because
the leaf balance speeds a late leaf by an RVT-to-LVT swap, which an LVT
tree has no room for; the routed leaf balance then swaps to SLVT.

Not Done
========

The trial stopped after the first ECO round on A: the second and third
rounds, the finish, sign-off and power were not run, and revision B was
not built. LVT tree buffers leak more than RVT ones; their share of the
power was not measured. Release 1.2 keeps the RVT tree, so its insertion
goal stays missed at 585.1 ps on A and 600.5 ps on B. The three attempts
at it are the raised nested gates (r38), the routed leaf balance (r39)
and this LVT tree, which is the only one that reaches the goal and needs
one full run to be judged at sign-off.
