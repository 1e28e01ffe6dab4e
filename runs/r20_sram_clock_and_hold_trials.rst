==========================================================
r20 SRAM Clock Skew and SRAM Hold Margin Trials
==========================================================

Two trials ran the stage after the tree (``flow/lib/cts_repair.tcl``) and
global route (``flow/lib/global_route.tcl``) on the tree databases of run
r19, A and B side by side at seven threads each, in build folders of
their own. Global route ran without repair, as in the flow. The figures
are the stage reports' (``4_cts_slack.rpt``, ``5_1_grt_slack.rpt``); the
hold buffers are those that repair after the tree inserted.

1 Cause
=======

In r19's final databases every SRAM's read paths kept 446 to 836 ps of
setup slack at SS, while the paths into the address pins were the worst
of the block (-30.0 ps into ``u_value_buf2`` on A). Each SRAM's clock
arrived (late, at SS) within 20 ps of the latest register that launches
into it, and the derate on the unshared part of the tree took the rest
of the setup check. The SRAM pins kept 30 to 42 ps of hold at FF with
sign-off's 8 ps of uncertainty. The flow gave the SRAM clock pins 28 ps
of hold uncertainty (8 and 20 more), and at global route B's worst SRAM
path, from ``u_segment_finder.read_half`` to an address pin of
``u_select_buf0``, held three hold buffers at its end, 140 ps at SS, the
last a BUFx2 driving 13.7 fF of wire to the pin.

2 Trials
========

Trial 1, SRAM clock skew and 18 ps of SRAM hold uncertainty: each SRAM's
clock pin got BUFx4 buffers in series, one a round, until it arrived
40 ps after the latest register launching into it (8 of A's 10 SRAMs and
6 of B's took one, 55 ps at SS on the estimate). Trial 2: the 18 ps of
SRAM hold uncertainty alone.

.. list-table:: Stage figures on r19's trees (setup WNS and TNS at SS in ps)
   :header-rows: 1

   * - Run
     - After the tree's repair, SS setup, FF hold
     - Hold buffers
     - Global route, SS setup WNS, TNS
   * - r19 A
     - +2.1, +16.1
     - 1,307
     - -51.0, -5,650
   * - Trial 1 A
     - +5.6, +2.2
     - 87
     - -73.6, -6,221
   * - Trial 2 A
     - +2.1, +15.8
     - 962
     - -47.3, -4,773
   * - r19 B
     - +2.2, +6.6
     - 3,740
     - -94.6, -11,241
   * - Trial 1 B
     - +2.9, +6.6
     - 2,814
     - -76.5, -9,973
   * - Trial 2 B
     - +2.9, +6.6
     - 2,885
     - -78.5, -10,379

Trial 1 made A worse. Its worst path at global route ran from
``u_segment_finder.search_value`` into ``u_select_buf1``, whose clock had
been delayed: against r19's worst path at global route, from the same
register into ``u_select_buf0``, the capture clock stood 30 ps later
relative to the launch, but the data arrived 58 ps later, through two
hold buffers at the address pin, the last a BUFx2 driving 12.2 fF. B's
worst path into ``u_select_buf0``, whose clock the rule left alone
(already 42 ps after its latest register), missed by 76.5 ps. The skew
was therefore not taken into the flow.

Trial 1 also showed that a buffer added to the tree after the tree stage
is skipped by ``global_connect`` once ``protect_clock_tree`` has set it
dont_touch (ODB-0383), which would leave it without supply. The flow adds
no such buffer now; any later one must be joined before the tree is
protected.

Trial 2 improved both revisions at global route (A by 3.7 ps, B by
16.1 ps of WNS) with fewer hold buffers, and commit 07e125f takes it into
the flow. B's worst path into ``u_select_buf0`` still holds hold buffers
at the address pin: the address bits need the SRAM's hold time at FF on
paths that share their last gates with the setup-critical path, so any
hold delay there costs setup at SS. Taking the address through a
register beside each SRAM, or giving the hold delay to the short branch
alone, would address that; neither was tried.
