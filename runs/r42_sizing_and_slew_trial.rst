==========================================================
r42 Trial of the Clock Sizing Rounds and the ECO Slew Fix
==========================================================

A trial of commit ce8a2ea, run from a clone of it on run r41's placed
databases (``3_place.odb`` and the stages before it, taken as built), at
seven threads for each revision: A from its tree stage to sign-off, and
B from its tree stage through the flow. B's netlist and ``frozen``
reference are r41's A. The commit changes two things against r41's
commit cea4ba8 (run r41, section 4):

- the clock script's driver sizing runs until a round changes nothing,
  at most six rounds, where it ran three, and
- the ECO's slew repair takes a driver's database instance from the
  timer's, where it looked it up by a name whose brackets the database
  escapes.

Both revisions started at 09:04; A's flow ended at 10:50 and B's at
11:08. This is a trial, not a clean run, and no release.

1 Tree Stage
============

On B the fourth sizing round gave ``u_value_indexer.line_q[221]`` a
buffer of its own, and the fifth changed nothing. After the tree repair
the estimate read no clock pin over 55 ps at SS (the worst 50.9 ps), where
r41 read 76.5 ps on that pin.

On A the fourth to sixth rounds each upsized one more clock driver, and
the sixth round still changed one, so A's tree differs from r41's: the
leaf balance's mean moved by 0.1 ps, and after the tree repair no clock
pin read over 50 ps at SS, as in r41. The tree repair added 1,199 hold
cells, as in r41.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - A r41
     - A r42
     - B r41
     - B r42
   * - ECO's own hold cells, first and second round
     - 1, 0
     - 1, 0
     - 0, 0
     - 16, 3
   * - ECO slew drivers sized up, first round
     - 1
     - 1 (``place8465``)
     - 0 (one violator skipped)
     - 1 (``u_level_decoder.line_q[0][106]``)
   * - Final (flow session): setup at SS, hold at FF (ps)
     - +30.6, +6.1
     - +31.1, +6.0
     - +30.3, +5.2
     - +30.2, +5.0
   * - Worst clock-pin slew at TT on the final extraction (ps, limit 60)
     - 48.1 (sign-off)
     - 46.1
     - 65.4 (sign-off)
     - 43.1
   * - Signal pins over 320 ps at SS on the final extraction
     - 0
     - 0
     - 4 (sign-off)
     - 0
   * - Mean insertion at SS, skew (clock-tree script, ps)
     - 496.4, 57.4
     - 494.5, 44.9
     - 487.0, 54.9
     - 485.1, 58.5
   * - Tree-repair hold cells
     - 1,199
     - 1,199
     - 904
     - 904
   * - Sign-off
     - PASS (28)
     - PASS (28; ``lock`` not applicable in the trial's folder)
     - FAIL (27)
     - 24 checks passed by 11:29, ``clocks`` and ``electrical`` among them; ``drc``, ``mutants``, ``rtl``, ``goals`` and ``record`` unfinished at commit, no verdict read

The clock-pin and signal slews of r42 were read by a query of the final
database and extraction at TT and SS in OpenSTA, not by sign-off, except
where the row says so.

On B the ECO added 19 delay cells of its own over two rounds, where r41
added none. Each went to an endpoint that was below the 5 ps margin on
the extraction and whose worst path after the repair held no new cell.
The check does not tell a backed-out buffer from a path that the repair
mended another way, so some of these cells may not have been needed.

Not Done
========

A's sign-off passed: setup +30.8 ps at SS, hold +6.0 ps at FF, 34.53 mW,
72,994 placed cells, clock-pin slew 46.1 ps at TT. B's sign-off had not
finished when this record was committed: by 11:29 it had passed 24
checks, among them ``clocks`` (r41's clock-pin slew failure), ``electrical``
(r41's signal slew failure), ``slack``, ``frozen`` and ``equiv``, and
``drc``, ``mutants``, ``rtl``, ``goals`` and ``record`` were still
running, so B's verdict was not read. The flow's own reading of B's
final database gave the worst clock pin 43.1 ps at TT, no signal pin
over 320 ps at SS, setup +30.2 ps and hold +5.0 ps at FF. A clean run of both
revisions at the head of ``main``, with sign-off and ``--release`` on
each, is still needed before the LVT tree can be a release.
