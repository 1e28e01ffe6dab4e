==========================================================
r21 Release Attempt of Both Revisions
==========================================================

A clean clone of commit 32f42b7, with an empty build folder, ran
``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record``. The commit holds the
lower SRAM hold margin of run r20. Both revisions reached their routed
databases. A's first ECO round then stopped at its incremental global
route::

    eco: 236 cells new, resized or moved, 1475 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion.

The whole-block global route at the start of the same round had no
overflow. Commit 65e6e1e lets that incremental route end with overflow and
leaves the judgement to the detailed router. A's three ECO rounds ran
again from A's routed database of the clean run, by the Makefile's
commands from a clone of 65e6e1e into the release clone's build folder.
The first round's detailed route ended with no violation. B's rounds ran
in the automatic run on the script of 32f42b7, and none of its incremental
routes ended with overflow, so the change of 65e6e1e does not touch them.
The release clone then ran ``make -j2 signoff THREADS=7
SIGNOFF_ARGS=--record`` again, which found every stage up to A's third
round and B's GDS up to date and ran A's finish, both sign-offs, the views
and the project's checks.

The run is therefore no clean checkout of one commit either, and release
1.0 is not named on it.

Synthesis gave 76,808 cells and 9,184.6 um2 (9,176.5 in r19), so A's die
stays 173.232 x 277.290 um and B's is 151.686 x 277.290 um.

1 Flow Figures
==============

Slack at the slow corner in ps, as the stage reports give it.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup after the tree and its repair, SS
     - -12.9
     - -5.1
   * - Hold buffers after the tree
     - 4,336
     - 2,801
   * - Global route, overflow and setup at SS
     - 0, -70.7
     - 0, -62.8
   * - Extracted, before the ECO, SS setup
     - -72.5
     - -102.7
   * - First round: repair, hold buffers, nets routed again
     - -7.9 (124 resized), 35, 1,475
     - -9.0 (289 resized), 20, 2,868
   * - Extracted after the first round
     - -10.4
     - -28.0
   * - Second round: repair, hold buffers, nets routed again
     - -9.7 (52 resized), 0, 398
     - -9.2 (84 resized), 4, 659
   * - Final, SS setup and hold (flow session)
     - -10.4, +12.6
     - -28.0, +14.3

The third round found no slew pin on either revision. A's worst path
after the tree ran from the change queue's count to ``queue_used`` in the
segment finder, some 45 gates, almost all SLVT already, through the
bound multiplexer, 32 row-end comparators and the crossing count. The
ECO's first round took it from -72.5 to -9.3 ps, and A ended on the value
indexer's path to ``u_value_buf2`` at -10.4 ps. B's worst paths run from
``u_value_indexer.parse_half_q`` and ``u_level_decoder.beat_high`` to
address pins of the value and level buffers, where the second round's
repair read -9.2 ps and its route gave all of it back.

The tree's repair inserted 4,336 hold buffers on A, against 962 on r19's
tree in run r20, from a tree whose fast-corner hold before repair was
-165.5 ps (-145.0 in r19).

2 Sign-off
==========

The sign-offs of the resumed run gave::

    SIGNOFF OPEN harstad_skd (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN harstad_skd_b (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

``record`` had nothing to judge, because the run wrote ``runs/signoff.csv``
with ``--record``. The pending list of 32f42b7 still held r19's figures,
and the rows cover the same checks, so the verdicts stand. The rows were
brought to this run's figures afterwards.

.. list-table:: Sign-off figures of r21
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup at SS, func (ps)
     - -10.4 on 4 endpoints
     - -28.0 on 18 endpoints
   * - Hold, worst mode and corner (ps)
     - +5.5 (func and shift, FF)
     - +9.9 (shift, FF)
   * - Setup at SS, shift (ps)
     - +537.9
     - +540.2
   * - Port-register offset from the mean (ps, limit 58.8)
     - 28.8
     - 43.7
   * - Clock skew at SS (ps)
     - 112.3
     - 94.5
   * - Clock-pin slew at TT (ps, limit 60)
     - 47.7
     - 42.4
   * - IR drop, worst rail
     - 2.71% (19.0 mV)
     - 2.63% (18.4 mV)
   * - Power (mW, TT)
     - 61.6
     - 61.6
   * - Placed cells, SLVT share
     - 91,573, 4.79%
     - 90,500, 4.89%
   * - Die area (um2)
     - 48,036
     - 42,061
   * - Router and deck violations
     - 0, 0
     - 0, 0

Slew, capacitance and fanout pass on both revisions, and B's ``frozen``
check passes against A's final database of this run. The views with their
read-back and the project's steps (four-state reset simulation, shift
through all eight chains, SLVT share, clock insertion and skew by clock,
mode and corner, and the final floorplan check) passed on both, and the
make target ended with::

    8 passed, 0 failed
    8 passed, 0 failed
    signoff: revisions A and B passed

3 Open
======

Setup on both revisions and the two goals stay in the pending list. A's
-10.4 ps is its best after r16, and B's -28.0 ps is worse than r19's
-4.6 ps. On
both, the address paths into the value and level buffers end the list,
with hold buffers at the pins (see run r20). A clean checkout of one
commit, run from the start, is still needed for release 1.0.

Revision B's routed layout, drawn by ``scripts/layout_image.py`` from its
final DEF, is shown below.

.. image:: r21_b_routed.png
   :width: 300
