==========================================
r07 Routed layout and first sign-off look
==========================================

The global route of r06 was taken through detailed routing, fill and GDS
(``flow/lib/detail_route.tcl`` and ``flow/lib/finish.tcl``, 12 threads), and
``signoff run --only timing,layout,decks`` was run on the result with
``-D build=build/flow_pd2``. The layout comes from RTL commit c53d45b, not
the current RTL, so the function and logic checks were not run on it.

The router ended clean::

    [INFO DRT-0199]   Number of violations = 16250.
    [INFO DRT-0199]   Number of violations = 1828.
    [INFO DRT-0199]   Number of violations = 1105.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 13.5 minutes. The first fill stopped with
``[ERROR DPL-0050] No fillers found for SLVTN.``, because only RVT fillers
were named while repair had placed LVT and SLVT cells; fillers of every Vt
fixed it.

.. list-table:: Sign-off figures of the routed layout
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -68 ps at SS (205 of 21,728 endpoints, into ``u_value_indexer.cur_line``); hold -12 ps at SS and -31 ps at FF (98 endpoints, level-buffer write data into the macro); the shift mode meets setup by 546 ps
   * - clocks
     - clock-pin slew 111 ps at TT against 60 (116 pins, ``u_value_indexer.desc_q``); port-register skew 67 ps against 59 on 116 of 1,585 output registers; insertion 470 ps, skew 173 ps
   * - electrical
     - slew 443 ps against 320 on the ``scan_en`` net into the packer's clock-gate SE pins (205 pins at SS)
   * - drc
     - 111 markers of M6.W.2 (maximum vertical width of M6, 640 nm) at the grid's M6 via landings; 24,505 stock markers not judged
   * - routing, lvs, grid, placement, macros, parasitics, corners
     - pass; 80,458 placed cells, 52.8% utilization, 573 mm of wire
   * - power, ir
     - pass; 58.0 mW on the workload, 1.55% static drop, fed over the M9 pin shapes rather than the bump sites of the integration notes
   * - sdc, constrained, exceptions
     - pass
   * - antenna
     - not applicable, the kit has no antenna rules

The flow's own report on the same layout read FF hold at -107 ps, against
-31 ps in sign-off. The difference is the multi-corner trap: with SS and FF
loaded in one session, the AXI4-Lite clock takes the slow corner's latency
up to its divider at FF as well. Sign-off times one corner at a time.

Each failure has a cause to work on: the clock tree needs the slew limit at
the slow corner and the output registers on one balanced branch; the
``scan_en`` net needs buffering to the packer's gates; the grid's M6 via
landings must stay under 640 nm; the hold misses into the macro need the
50 ps of fakeram hold allowed for. Not run: gatesim, equivalence, structure,
crossings and the rest of the function and logic checks on this layout, and
the IR drop fed at the bump sites.
