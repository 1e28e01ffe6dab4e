===============================
r02 Choice of LANES
===============================

The unpack array, the output packer and the width of the funnel shifter's
output follow ``LANES``; the level decoder, the indexer and the segment
finder do not. Once the unpack array elaborated at every value from 4 to 8,
the same RTL (commit c53d45b) was synthesized at both ends of the range with
``make synth``.

.. list-table:: Flat synthesis at both ends of the range
   :header-rows: 1

   * - ``LANES``
     - Cells
     - take_rate
     - skip_cost
   * - 8
     - 81,097
     - 0.985
     - 1.023
   * - 4
     - 67,219
     - 0.992
     - 1.023

Neither value reaches the estimate of about 50,000 placed cells, and 4 comes
nearest, so ``skd_pkg`` sets ``LANES`` to 4. The bench passes at both
values, since ``take_rate`` is counted per lane. The price is peak
throughput, which halves to one full output beat every second cycle.

Later changes moved the count. The segment finder's 32-chunk crossing queue,
which the plan's fix for its review finding 2 needs, added about 16,000
cells, and the packer and level decoder rewrites removed about 7,000. The
flat netlist of commit f26499f holds 75,446 cells (record r04).
