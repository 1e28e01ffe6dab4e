=======================================
r05 The project's checks on bad inputs
=======================================

Each check that the project writes was run once on a deliberately bad input
and seen to fail, and on the good input and seen to pass. The floorplan and
constraint checks were run by ``make check-faults`` on the global placement
of commit f26499f: it plants each fault in a copy of the database (or of
the SDC) under ``build/check_faults`` and runs the check that must catch it.
The first run could not plant two of the pin faults, because the planting
script named the bus bits with escaped brackets; with that fixed, all
fourteen are caught.

.. list-table:: Planted faults and what caught them
   :header-rows: 1

   * - Fault
     - Caught by (item)
   * - macro rotated R180
     - ``check_floorplan`` (macro_orientation)
   * - macro moved off the core
     - ``check_floorplan`` (macro_placement)
   * - two macros overlapping
     - ``check_constraints`` (macros_legal)
   * - channel blockages removed
     - ``check_floorplan`` (macro_channels)
   * - three macros removed
     - ``check_floorplan`` (utilization, 42.3%)
   * - die 5 um wider
     - ``check_floorplan`` (outline_ratio, 1.5545)
   * - one west pin moved to the east edge
     - ``check_floorplan`` (pin_sides, pin_interfaces)
   * - two data pins swapped
     - ``check_floorplan`` (west_order)
   * - ``irq`` at 90% of the north edge
     - ``check_floorplan`` (pin_span)
   * - one SI pin tied to its own flop
     - ``check_floorplan`` (scan_chain_links)
   * - routing layer limit raised to M8
     - ``check_floorplan`` (signal_layers)
   * - one supply pin disconnected
     - ``check_constraints`` (supply_pins)
   * - an SDC port name that matches nothing
     - ``check_constraints`` (sdc_read, STA-0366)
   * - the selection input delays deleted
     - ``check_constraints`` (check_setup, 258 ports)

The other three scripts were shown to fail by hand on bad inputs made under
``build/checks``:

- ``make xprop`` with the reset of ``s_axil_bvalid`` removed from a copy of
  the register file: ``XPROP FAIL s_axil_bvalid = x at edge 6``.
- ``make scan-sim`` on a database with one SI pin tied to its own flop:
  ``SCAN FAIL 1 of 8 chains``.
- ``make vt-mix VT_SLVT_MAX=2`` on the placed database (4.01% SLVT at the
  time), and on a copy with 20,000 cells swapped to SLVT (29.14%): both
  fail.

The model's self-test was shown to fail on deliberately wrong expectations
(three failures, exit 1). Not repeated in CI: the fault runs take about
three minutes and need a placed database.
