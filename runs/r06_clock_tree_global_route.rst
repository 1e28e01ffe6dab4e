==========================================
r06 Clock tree and global route of A
==========================================

The placement of RTL commit c53d45b (with the placement stage of commit
2166855, setup repair included) was taken on with ``make cts`` and
``make route`` stages in a separate build folder, 8 threads, SS and FF
loaded together. The first tree put about 17 delay buffers (about 500 ps at
SS) ahead of the divider's clock gate, which clocked the AXI4-Lite registers
about 400 ps after the core registers. ``flow/harstad_skd/clock.tcl`` now
removes them after the tree is built, and hangs the SRAM clock pins on the
register tree, skipping clock-gate nets.

.. list-table:: Slack in ps (WNS / TNS)
   :header-rows: 1

   * - Point
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - After the tree
     - -314 / -42,605
     - -67 / -34,461
     - +113 / 0
     - -140 / -52,775
   * - After repair at both corners
     - -44 / -665
     - +25 / 0
     - +183 / 0
     - -121 / -6,277
   * - Global route, no repair
     - -107 / -40,442
     - +26 / 0
     - +146 / 0
     - -114 / -3,850

Insertion delay is about 540 ps at SS and 265 ps at FF. The port registers
of each interface lie within 16 to 36 ps of their mean at SS (limit 58.8),
the AXI4-Lite ones within 5 ps (limit 117.6). Global route ended with no
overflow after two extra iterations, 708 mm of wire, M2 at 31% and M3 at
38% of their capacity, with layer adjustments of 0.45 on M2, 0.30 on M3
and 0.20 above. The hold repair added about 8,400 buffers (87,938 cells
with 7,470 taps, 53% utilization).

Three causes are left for the next run:

- The FF hold misses (-121 ps) are mostly core to AXI4-Lite paths. With two
  corners loaded, OpenSTA gives ``axil_clk`` the slow corner's latency up
  to the divider at FF too, so the flow repairs misses that a one-corner
  timing run may not see. Not yet confirmed by sign-off's timing.
- ``s_lvl_tvalid``, ``s_sel_tvalid`` and the packer's enable logic reach
  clock-gate enables through logic, and the gates sit about 300 ps ahead of
  the register mean, so these checks fail by 70 to 130 ps whatever the
  tree. The enables must be registered, or the gates cloned near their
  leaves.
- ``scan_en`` carries the functional 470 ps budget in the flow SDC, so its
  paths to every SE pin fail at SS in the flow; in sign-off's ``func`` mode
  it is a constant.

A setup repair at global route took the setup WNS from -191 to -63 ps but
cost 13 minutes, and the hold repair there made no progress in 15 minutes
and was stopped. Detailed routing was started afterwards on the global
route database (see the runs table). Not run: fill, GDS, routed timing and
any sign-off check on the routed layout.
