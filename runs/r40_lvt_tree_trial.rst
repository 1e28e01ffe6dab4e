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
placed databases (``3_place.odb``) and ran each later stage with the
flow's own stage script, in a folder of its own: on A the tree stage and
the tree repair at 3 threads, routing and the first ECO round at 4, and
the second and third ECO rounds, the finish and ``signoff run`` at 7; on
B the stages up to the first ECO round at 5 threads. Nothing of this
trial is committed to the flow.

Results
=======

Figures at SS in ps unless the row says otherwise; the clock-tree script
on the extracted database named in the row.

.. list-table:: RVT tree (run r39) and LVT tree (this trial)
   :header-rows: 1

   * - Figure
     - A, RVT (r39)
     - A, LVT
     - B, RVT (r39)
     - B, LVT
   * - Tree stage: branch target
     - 654.1
     - 555.1
     - 679.2
     - 551.8
   * - Tree stage: leaf skew after the leaf balance
     - 49.4
     - 67.6
     - 48.6
     - 48.3
   * - Tree repair: hold cells (clock-tree script)
     - 1,278
     - 1,199
     - 1,268
     - 992
   * - Global route: setup
     - -27.3
     - -11.8
     - -29.0
     - -40.5
   * - Extracted before the ECO: setup
     - -40.3
     - -8.8
     - -62.4
     - -56.5
   * - First ECO round: routed leaf balance swaps, hold buffers
     - 156, 6
     - 19, 4
     - 55, 24
     - 5, 20
   * - After the first ECO round: mean insertion, skew
     - 571.3, 69.0 (on r38's route)
     - 490.2, 59.0
     - not read
     - 481.4, 59.6
   * - Final database: mean insertion, skew (goal: no later than 505.7 on A, 502.5 on B; 80)
     - 585.1, 66.4
     - 490.2, 59.0
     - 600.5, 69.5
     - not built
   * - Sign-off: setup at SS, hold at FF
     - +31.0, +5.4
     - +31.0, -4.1
     - +30.0, +3.4
     - not run
   * - Sign-off: power (mW), placed cells, drop (worst rail)
     - 34.05, 73,026, 1.87%
     - 34.53, 72,974, 2.14%
     - 33.63, 73,151, 1.25%
     - not run

Every detailed route ended with no violation. The LVT tree brings the
balance target 99 ps earlier on A and 127 ps on B, and A's final database
reads a mean insertion of 490.2 ps at SS, 15.5 ps inside the goal, with
59.0 ps of skew, the same at TT (361.1 ps, 59.3 ps) and FF (289.2 ps,
59.0 ps), and every port-register spread within its limit. Setup before
the ECO is 31.5 ps better than the RVT tree's on A, since every launch
and capture clock arrives earlier in proportion and the balance chains
are shorter. B's first ECO round reads 481.4 ps of insertion and 59.6 ps
of skew.

Sign-off of A's LVT tree fails on one hold path, at FF in both modes:

.. code-block:: text

   FAIL  slack  34 of 36 items passed
         fail hold/func/FF: -0.004089 ns (at least 0), error_event[1]$_SDFF_PP0_/QN
         to u_axil_regs.pending_errors[1]$_SDFF_PP0_/D; 1 of 20032 endpoints miss

Both ends of the path are clocked by the core clock (a first reading of
it as a path into the divided AXI4-Lite clock was wrong). The ECO's hold
repair read it at -4.1 ps on the extraction in the second round, as
sign-off does, and inserted a buffer. It then backed the buffer out,
because the slew of the driving net rose on the placement estimate that
replaced its extraction. The backed-out net stayed on the estimate, which
read the endpoint at +5.4 ps, so the repair reported its worst slack as
+5.0 ps at another endpoint (traced on the first round's database with
the repair's debug output; run r41 gives the change that followed). Every other timing, electrical, clock, power, drop,
routing, DRC and LVS check passed. Three checks read the synthesized
netlist, which the trial's folder lacked at first (``size``, ``equiv``,
``gatesim``); they passed in a second run with r39's netlist of the same
RTL (``--only size,equiv,gatesim``). ``record`` compared against release
1.1's figures in the work tree and failed on power and cell area, and
``lock`` was not applicable in the work tree's folder; both are artifacts
of the trial's folder. Power is 0.48 mW above r39's, with the LVT tree
buffers, and the worst rail's drop reads 2.14% against 1.87%; how much of
each the tree's Vt accounts for was not split.

Not Done
========

Release 1.2 keeps the RVT tree, so its insertion goal stays missed at
585.1 ps on A and 600.5 ps on B. The three attempts at it are the raised
nested gates (r38), the routed leaf balance (r39, which moves the late
end but not the mean) and this LVT tree, which reaches the goal on A's
final database and on B's first ECO round but fails A's sign-off on one
hold path by 4.1 ps. Adopting it needs that path's hold repaired, B
built to sign-off, and one clean run (run r41).
