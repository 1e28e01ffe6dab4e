==========================================================
r22 Release Run of Both Revisions
==========================================================

A clean clone of commit 570d6f0, with an empty build folder, ran
``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from synthesis to
the views and the project's checks in one pass, in 2 h 58 min. Nothing
was run again by hand. The commit holds the flow of run r21 with the
routed ECO's incremental route allowed to end with overflow.

Synthesis gave 76,829 cells and 9,193.7 um2 (9,184.6 in r21), so A's die
is 173.286 x 277.290 um and B's 151.740 x 277.290 um.

1 Flow Figures
==============

Slack at the slow corner in ps, as the stage reports give it.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup after the tree and its repair, SS
     - -15.8
     - -2.3
   * - Hold buffers after the tree
     - 1,495
     - 889
   * - Global route, overflow and setup at SS
     - 0, -68.7
     - 0, -55.6
   * - Extracted, before the ECO, SS setup
     - -58.7
     - -79.2
   * - First round: repair, hold buffers, nets routed again
     - +5.1 (242 resized), 54, 2,015
     - -12.9 (364 resized), 109, 3,293
   * - Extracted after the first round
     - -21.3
     - -29.6
   * - Second round: repair, hold buffers, nets routed again
     - +5.1 (49 resized), 7, 442
     - -16.5 (75 resized), 8, 599
   * - Final, SS setup (flow session)
     - -21.2
     - -29.6

Each round's route gave back what its repair gained: 26 ps on A in both
rounds, 17 and 13 ps on B. Both revisions end on the value indexer's
address paths from ``parse_half_q`` to the value buffers. A's worst is a
path of about twenty gates through the address sum and compare, then two
buffers that carry it 32 fF across to ``u_value_buf2``::

    u_value_indexer.parse_half_q$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)  0.6672
    _087781_/Y (INVx1_ASAP7_75t_SL)                                    1.3949
    place5295/Y (BUFx6f_ASAP7_75t_R)                                   1.5858
    place5294/Y (BUFx6f_ASAP7_75t_R)                                   1.7053
    u_value_buf2.u_macro/addr_in[1] (fakeram_256x128)                  1.7175
    data required time                                                 1.6963
    slack (VIOLATED)                                                  -0.0212

The tree's repair inserted 1,495 hold buffers on A, against 4,336 in r21.

2 Sign-off
==========

The sign-offs gave::

    SIGNOFF OPEN harstad_skd (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL harstad_skd_b (not signed off): 26 passed; failed: electrical; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

B failed the slew limit on one pin, which no pending row lists::

    fail slew/func/SS: 1 pins over; worst place15654/A 0.3238 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst place15654/A 0.3304 ns (at most 0.32)

.. list-table:: Sign-off figures of r22
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup at SS, func (ps)
     - -21.2 on 6 endpoints
     - -29.6 on 15 endpoints
   * - Hold, worst mode and corner (ps)
     - +10.0 (func, FF)
     - +7.7 (func and shift, FF)
   * - Setup at SS, shift (ps)
     - +515.9
     - +544.1
   * - Port-register offset from the mean (ps, limit 58.8)
     - 42.6
     - 33.8
   * - Clock skew at SS (ps)
     - 104.3
     - 103.3
   * - Clock-pin slew at TT (ps, limit 60)
     - 42.0
     - 40.3
   * - Data slew, worst pin (ps, limit 320)
     - within the limit
     - 330.4 at FF on ``place15654/A``
   * - IR drop, worst rail
     - 2.78% (19.5 mV)
     - 2.64% (18.5 mV)
   * - Power (mW, TT)
     - 61.6
     - 61.7
   * - Placed cells, SLVT share
     - 92,192, 4.88%
     - 90,192, 5.02%
   * - Die area (um2)
     - 48,050
     - 42,076
   * - Router and deck violations
     - 0, 0
     - 0, 0

B's ``frozen`` check passed against A's final database of this run. The
views with their read-back and the project's steps passed on both. The
make target ended with ``signoff: revisions A and B failed``, because B's
sign-off gave FAIL.

3 Cause and Fix of the Slew Miss
================================

``place15654`` is one of 20 loads of a reset-tree net driven by
``wire17980``, a BUFx24, the largest buffer. It stood 95 um from its
driver. The routed ECO's first round had already sized the driver up to
BUFx24. The second and third rounds each read the pin at 330.4 ps against
their own limit of 300 ps and did nothing, because a driver without a
larger cell only moved the load buffer of a net with one load.

Commit 1444e2d moves the buffer whose input is over the limit halfway
towards its driver on a net of any load count. The third round of the
new script, run on r22's B database from its second round, moved
``place15654``, ``place15650`` and ``place15652``, routed 27 nets again
with no violation, and left no pin over 320 ps in the flow's own check
on its extraction (``place15654/A`` at 117.7 ps). Setup stayed at
-29.6 ps. Sign-off was not run on that trial database.

4 Open
======

Release 1.0 is not named on this run, because B's sign-off failed a
check that no pending row lists. A's setup is 10.8 ps worse than in r21
from a new placement, and both revisions end on the value indexer's
address paths. The goals stay open as in r21.
