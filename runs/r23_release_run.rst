==========================================================
r23 Release Run of Both Revisions
==========================================================

A clean clone of commit 1444e2d, with an empty build folder, ran
``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from synthesis to
the views and the project's checks in one pass, in 2 h 48 min. The
commit holds r22's flow and the routed ECO's move of a load buffer over
the slew limit on nets of any load count (runs, r22).

Synthesis gave 76,825 cells and 9,185.2 um2, so A's die is
173.232 x 277.290 um and B's 151.686 x 277.290 um, as in r21.

1 Flow Figures
==============

Slack at the slow corner in ps, as the stage reports give it.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup after the tree and its repair, SS
     - +3.9
     - +3.7
   * - Hold buffers after the tree
     - 4,653
     - 2,570
   * - Global route, overflow and setup at SS
     - 0, -44.3
     - 0, -39.9
   * - Extracted, before the ECO, SS setup
     - -52.4
     - -50.7
   * - First round: repair, hold buffers, nets routed again
     - +5.0 (124 resized), 81, 1,427
     - -6.5 (467 resized), 252, 4,932
   * - Extracted after the first round
     - -3.6
     - -20.0
   * - Second round: repair, hold buffers, nets routed again
     - +5.1 (67 resized), 10, 509
     - -3.1 (128 resized), 14, 971
   * - Final, SS setup (flow session)
     - +5.2
     - -7.7

The first round on B moved one load buffer (``place11474``) towards a
driver that had no larger cell. The third round found no slew pin on
either revision. Every detailed route ended with no violation.

2 Sign-off
==========

The sign-offs of the run gave::

    SIGNOFF FAIL harstad_skd (not signed off): 26 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN harstad_skd_b (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

A met setup, and its pending row for setup, written for r22, had nothing
under it::

    fail pending/setup/func/SS: nothing fails under the pending row harstad_skd:slack:setup/func/SS: remove the row

Commit 4522709 removes that row and changes nothing else that the flow or
sign-off's checks read. ``signoff run signoff/harstad_skd.toml`` then ran
again on r23's build of A from a clean clone of 4522709, with ``--record``
and an output folder of its own, and gave::

    SIGNOFF OPEN harstad_skd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the first sign-off, which read the same build.

.. list-table:: Sign-off figures of r23
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup at SS, func (ps)
     - +5.2
     - -7.7 on 3 endpoints
   * - Hold, worst mode and corner (ps)
     - +9.0 (func and shift, FF)
     - +5.1 (func and shift, FF)
   * - Setup at SS, shift (ps)
     - +541.4
     - +545.6
   * - Port-register offset from the mean (ps, limit 58.8)
     - 33.1
     - 39.0
   * - Clock skew at SS (ps)
     - 118.6
     - 104.7
   * - Clock-pin slew at TT (ps, limit 60)
     - 42.1
     - 40.6
   * - IR drop, worst rail
     - 2.71% (19.0 mV)
     - 2.64% (18.5 mV)
   * - Power (mW, TT)
     - 61.7
     - 61.6
   * - Placed cells, SLVT share
     - 92,010, 4.07%
     - 90,621, 4.65%
   * - Die area (um2)
     - 48,036
     - 42,061
   * - Router and deck violations
     - 0, 0
     - 0, 0

B's three misses run from the segment finder's change queue count to
``queue_used``, some 45 gates through the bound multiplexer, the row-end
comparators and the 32-entry crossing count. Slew, capacitance and
fanout pass on both revisions, and B's ``frozen`` check passes against
A's final database of this run. The views with their read-back and the
project's steps (four-state reset simulation, shift through all eight
chains, SLVT share, clock insertion and skew by clock, mode and corner,
and the final floorplan check) passed on both. The make target counted
A's sign-off step as its one failure and ended with::

    7 passed, 1 failed
    8 passed, 0 failed
    signoff: revisions A and B failed, see above

3 Open
======

Both revisions remain open only on rows of the pending list. A misses
the two goals, ``select_latency`` and ``die_area_um2``. B misses setup by
7.7 ps and the same two goals. Sign-off's ``--release`` was not run,
because it needs a PASS.
