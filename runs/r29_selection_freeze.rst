==========================================================
r29 Placement of the Deferred-Acceptance RTL
==========================================================

The RTL of deferred acceptance (Harstad-SKD Specification, sections 3.4
and 8.1), with the review's changes up to commit 1661893, was synthesized
and placed with ``make place THREADS=4`` from an empty build folder on
commit 1efbe68, with the flow of release 1.0. Placement is timing-driven
and runs with the scan flops swapped in, the eight chains stitched, the 17
clock gates in place, and the SDC's uncertainty and 5% derate, at SS.

1 Results
=========

The cut of the segment finder's chunk queue from 32 to 4 chunks took
about 10,400 cells out of the netlist, and the die shrinks with it. The
table compares the placement with release 1.0's run.

.. list-table:: Release 1.0 (r23) and the new RTL (r29)
   :header-rows: 1

   * - Figure
     - r23
     - r29
   * - Synthesized cells
     - 76,825
     - 66,411
   * - Standard-cell area after synthesis (um2)
     - 9,185.2
     - 7,586.8
   * - Die at 48% starting utilization (um)
     - 173.232 x 277.290
     - 168.102 x 268.920
   * - Die area (um2)
     - 48,036
     - 45,205
   * - Cells placed, with scan, taps and placement buffers
     - 85,858
     - 70,049
   * - Setup at SS before placement repair (ps)
     - -808.8
     - -733.2
   * - Setup at SS after placement repair (ps)
     - -40.1
     - +5.4

Before repair the worst path ended at the value indexer's line registers
(``line_data``), whose enables fan out to 256 flops each. The placement
repair buffered and sized them (646 cells resized, 14 buffers inserted)
and left the worst path from the value indexer's ``parse_half_q`` to
``result_count``, at +5.4 ps, within 5% of the 1,176 ps period. The new
paths of the selection input end in registers. Five placement buffers
drive 25 to 52 loads against the fanout limit of 24, which the tree
stage's repair takes up.

The figures of the first column come from run r23's placement logs and
report, kept with its build. The clock
tree, routing and sign-off of the new RTL come in the release run.
