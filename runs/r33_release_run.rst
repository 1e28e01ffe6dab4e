==================================================
r33 Release Run: Both Revisions Signed Off
==================================================

A clean clone of commit 657154d, with an empty build folder, ran
``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from 12:52 to 15:10
(about 2 h 18 min), from synthesis to the views and the project's checks
in one pass. Against run r32 it adds the routed ECO's port balance: a port
register later than 4% of the period after its clock's mean has the clock
buffers above it swapped to LVT of the same size (run r32, section 3).
The pending list was empty.

1 Flow Figures
==============

Slack at SS in ps as each stage's report gives it; hold at FF.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup after the tree and its repair
     - -4.1
     - +5.8
   * - Hold buffers of the tree repair
     - 6,072
     - 5,393
   * - Global route, overflow and setup
     - 0, -30.6
     - 0, -38.1
   * - Extracted, before the ECO
     - -25.6
     - -40.2
   * - Clock buffers swapped to LVT for late port registers
     - none (latest +42.4 ps, ceiling 47.0)
     - 7 (six leaves and their parent)
   * - Port registers of core_clk about the mean after the swaps, SS
     - -37.4 to +42.4
     - -28.4 to +41.3
   * - First round: cells resized, hold buffers, cells changed
     - 58, 12, 87
     - 148, 304, 548
   * - Second round: cells resized, hold buffers
     - 1, 1
     - 1, 18
   * - Final (flow session), setup at SS and hold at FF
     - +30.5, +10.2
     - +30.3, +10.0

A made no swap, so its run repeats r32's to the last figure of sign-off.
B's tree, global route and extraction before the ECO repeat r32's; the
swaps took its seven late s_val registers (+64.5 ps at sign-off in r32)
into the group, and the first round's hold repair, which sees the new
arrivals, inserted 304 buffers where r32's inserted 340. Every detailed
route ended with no violation.

2 Sign-off
==========

Both revisions give **SIGNOFF PASS** in the run (``--record`` wrote
``runs/signoff.csv``), and the project's eight steps passed on each:
views written and read back, X propagation, the scan shift through all
eight chains, the Vt mix, the clock tree in both modes at SS, TT and FF,
and the final floorplan.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``frozen`` included)
   * - Setup at SS, func and shift (ps)
     - +29.5, +507.6
     - +29.8, +542.7
   * - Hold at FF, func and shift (ps)
     - +10.3, +8.9
     - +9.9, +10.1
   * - Port-register skew about the mean, limit 58.8 ps
     - 49.8
     - 40.6
   * - Clock skew, clock-pin slew at TT
     - 108.0 ps, 48.9 ps
     - 156.4 ps, 42.8 ps
   * - Drop, VDD and VSS
     - 2.43%, 1.93%
     - 1.75%, 2.53%
   * - Power at TT with the TT extraction, workload run
     - 56.70 mW
     - 56.60 mW
   * - Die, placed cells, cell area
     - 45,088 um2, 77,250, 9,598.9 um2
     - 39,474 um2, 77,941, 9,607.2 um2
   * - Router and deck
     - 0 violations, drc pass
     - 0 violations, drc pass

B's ``frozen`` check compares B's final database with A's of the same
run and finds no change of logic, of the west, north and south pins'
places, or of the pin order.

3 Release Bars
==============

``signoff run --release`` then ran on each configuration, each in its own
output folder (``build/signoff_release_a`` and ``build/signoff_release_b``),
against the record that the run wrote, from 15:01 to 15:31:

- ``harstad_skd``: **SIGNOFF PASS**, 29 passed (``record`` included).
- ``harstad_skd_b``: **SIGNOFF PASS**, 30 passed (``record`` and
  ``frozen`` included).

Release 1.1 is therefore this run's layout of commit 657154d. Both layout
pictures, ``doc/images/harstad_skd_routed.png`` (A) and
``runs/r33_b_routed.png`` (B), and ``runs/signoff.csv`` come from it.
