==========================================================
r30 Release Run of the Deferred-Acceptance Freeze
==========================================================

A clean clone of commit 7cd5afc, with an empty build folder, ran
``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from synthesis to
the views and the project's checks in one pass, from 06:27 to 08:48
(2 h 21 min). The commit holds the RTL frozen at 1661893 (deferred
acceptance and the 4-chunk queue, run r29) and the flow changes of runs
r25 to r28: repeatable synthesis, each corner's own latency on the divided
clock with hold repaired into it, the signal wire estimate of 38 ohm/um
with a 40 ps setup margin at the tree and a 30 ps target in the routed
ECO, and the clock gates at their branch roots with the branch balance
ahead of them. It also restores the SRAM clock pins' setup uncertainty,
which every repair had read 35 ps optimistic (run r27).

Synthesis gave 65,765 cells and 9,599.5 um2 of cells after placement
repair, so A's die is 167.832 x 268.650 um (45,088 um2) and B's 146.934 x
268.650 um (39,474 um2), both under their locked goals (48,100 and
42,100 um2).

1 Flow Figures
==============

The table gives slack at SS in ps as each stage's report gives it.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup after the tree and its repair
     - -4.1
     - +5.8
   * - Hold buffers of the tree repair
     - 6,072
     - 5,391
   * - Global route, overflow and setup
     - 0, -30.6
     - 0, -27.1
   * - Extracted, before the ECO
     - -21.7 (r23: -52.4)
     - -40.4 (r23: -50.7)
   * - First round: repair to, cells resized, hold buffers
     - +30.9, 77, 16
     - +30.1, 128, 379
   * - Extracted after the first round
     - +30.7
     - +27.0
   * - Second round: repair to, cells resized, hold buffers
     - nothing to repair
     - +30.2, 9, 18
   * - Final (flow session), setup at SS and hold at FF
     - +30.7, +10.4
     - +30.2, +10.1

Each round's route now gives back at most 3 ps, where r22 and r23 lost
14 to 26 ps a round, and both revisions end 30 ps above the bound,
against -7.7 to +5.2 ps in r23. Every detailed route ended with no
violation. The tree repair's hold buffers rose from 4,653 and 2,570 in
r23 to 6,072 and 5,391, and were not traced in this run.

2 Sign-off
==========

The run's sign-offs gave::

    SIGNOFF PASS harstad_skd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL harstad_skd_b (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Revision A is signed off. The figures of both revisions are given below.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup at SS (func)
     - +30.7 ps
     - +30.2 ps
   * - Hold, func and shift, worst (FF)
     - +9.9 ps
     - +9.4 ps
   * - Port-register skew at SS (limit 58.8 ps)
     - 49.9 ps
     - 73.7 ps, one register
   * - Clock skew at SS, clock-pin slew at TT
     - 106.5 ps, 47.0 ps
     - 184.9 ps, 42.6 ps
   * - Static IR drop, VDD and VSS
     - 2.43% and 1.94%
     - 1.98% and 4.22% (29.6 mV), fed at B's own bump sites (below)
   * - Power at TT
     - 56.7 mW
     - 56.6 mW
   * - Placed cells, SLVT
     - 77,257, 1.68%
     - 77,990, 1.03%
   * - Die
     - 45,088 um2
     - 39,474 um2
   * - Coverage, mutants
     - lines 98.5%, branches 98.4%, 28 of 30, 18 of 20
     - same bench

B failed only ``port_skew/func/SS/core_clk``::

    port_skew/func/SS/core_clk  0.073715 ns (at most 0.0588), u_skip_engine.fifo_entry[6][1]$_DFFE_PP_/CLK at 0.4291, mean 0.5028; 1 of 1342 port registers over

Sign-off counts 1,342 port registers of the core clock where the flow's
balance counted the 1,334 of the four stream interfaces. The other eight
are the heads of the scan chains, whose scan input keeps its delay in the
functional mode. B's chain head in the skip engine sat on an early leaf.
A's chain heads lay within the limit (49.9 ps at worst). Commit 636ae44
adds the chain ends to the balance and its report under their own clocks
(1,341 and 89 port registers on B's tree database, against sign-off's
1,342 and 89), which has not been through a tree stage yet.

The run's sign-off of B fed its drop analysis at the feed points that
revision B's configuration held from release 1.0, written for B's die of
151.686 um. The die of the new freeze is 146.934 um wide, so the tile's
VSS bump column at x = 150 um lies outside it, and ``make bump-sites``
now feeds VSS at 10 bumps in place of 15 (commit d8fd9fc). B's sign-off
ran again on the same build with those feed points and the port-skew row
listed (commit 8d9ae41), and failed ``ir`` alone, with ``clocks`` open.
With the drop listed as well (commit 86b10c7), a third sign-off of the
same build gave::

    SIGNOFF OPEN harstad_skd_b (not signed off): 28 passed; open: ir, clocks; not applicable: antenna, rebuilt, levels, faults

The VSS drop is 4.22% at ``u_value_runs0`` in the east macro column,
which is now fed across 50 um of grid from the bumps at x = 100 um. B's
grid keeps A's M8 and M9 pitch. Both misses are listed in
``signoff/pending`` with their figures and causes, and neither was
attempted in this run. ``record`` passed against the figures that B's
first sign-off of the same build wrote. ``frozen`` passes:
B's logic, every west, north and south pin and the pin order equal A's
final database of the same run, with 0 changes in each.

3 Release Bars and Views
========================

``signoff run signoff/harstad_skd.toml --release`` ran on A's build of
the run and gave::

    SIGNOFF PASS harstad_skd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B is not passed, so its release bars were not run.

The views of both revisions were written and read back, and the project's
checks passed: ``xprop``, ``scan-sim`` through all eight chains,
``vt-mix``, the clock-tree check at every corner and mode, and
``floorplan-final`` (8 of 8 on A; on B, 7 of 8 with ``signoff_run``
failing as above).
