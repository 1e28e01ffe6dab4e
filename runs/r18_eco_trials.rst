==========================================================
r18 ECO trials on the routes of r17
==========================================================

The routed ECO of r17 left setup at -21.1 ps (A) and -23.6 ps (B), slew on
three pins and hold on one input of B. These trials ran the ECO on r17's
detailed routes and their extraction (``5_2_route.odb`` and
``5_2_route.spef`` of both revisions), so that every change is judged
against the same start. The start read -47.6 ps (A) and -76.5 ps (B) at
SS, as in r17. The ECO ran in two rounds, the second on the first round's
extraction (``5_3_eco.spef``), and each result was extracted once more and
timed in a session of its own.

1 Setup Moves
=============

The first trial named the moves ``vt_swap,sizeup,swap_pins,buffer,clone``.
OpenROAD stopped in the parser of the move list with an uncaught exception
(signal 6) before any repair, so the flow no longer names moves beyond
``vt_swap`` and ``sizeup``. The second trial ran the repair's own move set
less buffer removal and sizing down in one pass. On B it stopped with
RSZ-0074 (a net's global route reached one of its four pins) at -27.1 ps,
and A's run was stopped for the next trial before it ended.

The third trial repaired in two passes, first Vt, size and pin swap, then
the whole move set, with the drivers of slew sized against 300 ps.

.. list-table:: Third trial, slack at SS in ps
   :header-rows: 1

   * - Step
     - A
     - B
   * - Start (r17's route)
     - -47.6
     - -76.5
   * - First round, as the repair saw it
     - +5.1 (92 resized, 79 pin swaps)
     - +5.1 (134 resized, 86 pin swaps)
   * - First round, nets routed again
     - 1,217
     - 2,477
   * - Extracted after the first round
     - -24.1
     - -22.1
   * - Second round, as the repair saw it
     - -1.6 (54 resized, 42 pin swaps, then RSZ-0074 in buffering)
     - +5.0 (15 resized, 38 pin swaps)
   * - Extracted after the second round
     - -24.2
     - -20.6
   * - r17, Vt and size in one round
     - -21.1
     - -23.6

The pin swaps' gain did not survive the route. The swapped nets are timed
on estimates until the next extraction, and the paths that they repaired
were as late after it as r17's. A stopped in the second round's buffering
at -1.6 ps after the sizing pass had reached +1.1 ps, so a pass that stops
in RSZ-0074 leaves part of its work undone. The flow therefore keeps
setup repair to Vt and size (commit 0e57143).

In the second round of B, hold repair added two buffers to an address path
of ``u_level_buf1``, which then held eight hold buffers and ended at
-20.6 ps, the worst endpoint of B::

    hold23588/Y (BUFx2_ASAP7_75t_R)   29.7  1520.9 v
    hold17506/Y (BUFx2_ASAP7_75t_R)   28.3  1549.2 v
    hold23589/Y (BUFx2_ASAP7_75t_R)   28.1  1577.3 v
    u_level_buf1.u_macro/addr_in[6]          1676.6 v   slack -20.6

Hold repair now inserts buffers only where setup keeps 20 ps as the repair
sees it.

2 Slew and Hold
===============

The second round cleared A's slew. It sized ``place10330``, the BUFx3
that drives 132 um of wire to ``place10329`` and ``_136919_`` in r17, and
``place11182``. B kept one pin, ``input798/A`` at 321.5 ps, whose net is
driven by an input port and has no driver cell to size. B's
hold at SS rose from -4.4 ps after the first round to +9.1 ps after the
second.

3 The Committed ECO on B
========================

The committed ECO (Vt and size, hold repair that keeps 20 ps of setup, two
rounds) then ran on B's route of r17 at five threads beside the release
run. Its first round repaired to -13.1 ps as in r17 and read -20.6 ps on
its extraction. The second repaired to -13.8 ps, and the end read
-20.6 ps on the same address path of ``u_level_buf1``, whose hold buffers
come from the first round. ``input798/A`` read 322.8 ps and hold at SS
+8.0 ps. None of these trials reached GDS or sign-off.
