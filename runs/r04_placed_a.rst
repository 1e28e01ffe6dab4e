=================================
r04 Revision A placed
=================================

Commit f26499f was taken through ``make ci-flow`` with 8 threads: synthesis,
floorplan, power grid, scan swap, global placement, scan stitch, repair and
detailed placement with setup repair, then the floorplan, scan and
constraint checks and ``signoff run --early``. Timing is at the slow corner
with placement parasitics, ideal clocks, 5% derates and the SDC's
uncertainty.

.. list-table:: Figures of the placed design
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after synthesis (flat)
     - 75,446
   * - Placed cells (taps and macros left out)
     - 83,319, of which 13,640 repair buffers
   * - Die, core
     - 172.9 x 276.5 um, 168.5 x 272.2 um (west edge 1.5995 times north)
   * - Starting utilization
     - 48.0% (52% after repair)
   * - Setup WNS, TNS
     - -49.6 ps, -3,647 ps
   * - SLVT share
     - 4.08% of cells
   * - Scan
     - 8 chains of 1,418 or 1,419 flops, synchronizers out
   * - Run time
     - synthesis 84 s, floorplan 10 s, grid 68 s, global placement 644 s, detailed placement with repair 533 s

The setup repair reported, in its own words::

    final |      13 |    3984 |      221 |      9 |   243 |    +0.1% |  -43.378 |    -5585.3 |    -2427.1 |    389 | u_level_decoder.defs_before\[15\]$_SDFFE_PP0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths left are the AXI4-Lite slot and page counters
(``u_axil_regs.pending_slots`` to ``slot_count[31]``, -40 ps), a 32-bit
increment whose carry runs through a chain of AND gates, and the level
decoder's defined count (``defs_before``). Both are within the placed bound
of 59 ps (5% of the period) that this stage is held to. The counter would be
split into two 16-bit halves with a registered carry if the margin is needed
after the clock tree.

The floorplan check passed every item, the constraint check every item, and
the early sign-off run passed lock, placement (taps), sdc, constrained and
exceptions in both modes. Not run here: clock tree, routing, hold, and any
corner but the slow one.
