=====================================
r37 Delay Cells for Hold Repair
=====================================

Run r36 set the tree repair's hold margins from the flow's correlation with
extraction and sign-off, and still left 4,925 hold buffers on revision A
and 3,525 on B, against a goal of 2,000. Every one of r33's hold buffers
is a ``BUFx2``, which gives about 10 ps at FF, so an endpoint 40 ps short
takes a chain of four. The kit's delay cells (``HB1xp67`` to ``HB4xp67``)
are barred by the platform's ``*xp*`` pattern, which bars its narrow cells
to ease congestion, and so hold repair never saw them.

1 Change
========

The block's settings name the RVT delay cells as ``hold_cells``, and the
tree repair and the routed ECO lift the bar on them just before their
hold repair. Every other repair keeps the platform's list. The cells are
RVT, so the Vt mix does not change.

2 Trial
=======

r33's ``4_1_cts_tree.odb`` of revision A ran through
``flow/lib/cts_repair.tcl`` of commit 3160c39 (r36's margins) with the bar
lifted, at four threads. The repair found the same 1,742 endpoints as in
r36 and met them with 1,632 cells.

.. code-block:: text

   [INFO RSZ-0046] Found 1742 endpoints with hold violations.
   stage        corner  setup_wns    setup_tns   hold_wns     hold_tns
   4_cts        SS            0.3          0.0       24.5          0.0
   4_cts        FF          239.8          0.0        8.3          0.0

The table compares the hold cells of the tree repair on r33's tree of A.

.. list-table::
   :header-rows: 1

   * - Tree repair
     - Hold cells
     - Setup at SS after repair (ps)
     - Hold at FF after repair (ps)
   * - r33 (20 ps margin, ``BUFx2`` only)
     - 6,072 ``BUFx2``
     - -4.1
     - met
   * - r36 (margins of section 7.3)
     - 4,925 ``BUFx2``
     - +1.6
     - met
   * - r37 (r36 with the delay cells)
     - 1,627 ``HB4xp67``, 5 ``BUFx2``
     - +0.3
     - +8.3 (margin 9)

The design area after the repair rose by 0.7% over the repair's start, the
same share as with ``BUFx2`` chains.

3 Not checked
=============

The trial stopped at the tree repair. Routing of the delay cells, the
routed ECO's use of them and B were left to the next full run, which is
the first to place them on the frozen RTL of 1a5daa3.
