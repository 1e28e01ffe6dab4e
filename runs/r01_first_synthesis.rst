=====================================
r01 First synthesis at LANES = 8
=====================================

The first synthesis of the full RTL (commit 64b4356, ``LANES`` = 8) was run
with ``make synth`` at the slow corner, with the ABC area script and RVT and
LVT cells. The flat netlist holds 77,285 cells, of which 11,596 are flops,
against the plan's estimate of about 50,000 placed cells. The hierarchical
run of the same RTL gives the split by unit in the table below (its total is
higher, because flattening lets synthesis share logic across units).

.. list-table:: Cells by unit, hierarchical synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``skd_level_decoder``
     - 19,789
     - 2,335
   * - ``skd_value_indexer``
     - 16,056
     - 1,878
   * - ``skd_segment_finder``
     - 13,614
     - 1,509
   * - ``skd_output_packer``
     - 12,232
     - 1,729
   * - ``skd_unpack_array``
     - 9,469
     - 1,007
   * - ``skd_funnel_shifter``
     - 8,372
     - 980
   * - ``skd_skip_engine``
     - 3,811
     - 464
   * - ``skd_row_mapper``
     - 1,797
     - 196
   * - ``skd_axil_regs``
     - 1,464
     - 176
   * - wrappers, divider, synchronizers, top
     - 72
     - 12,953 (macros)

A trial placement of the same netlist held 85,192 placed cells (taps left
out), 14,187 of them buffers from port buffering and repair. The design is
therefore about 70% over the estimate at ``LANES`` = 8. The units whose size
follows ``LANES`` (unpack array, output packer and the funnel shifter's output
width) make up about a third of the cells, so ``LANES`` = 4, the lowest value
the plan allows, is the value that comes nearest 50,000. The level decoder,
indexer and segment finder do not scale with ``LANES``.

Not run here: a synthesis at ``LANES`` = 4, because the unpack array did not
elaborate at that value in this commit.
