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

4 Worst Paths
=============

Sign-off times both modes at SS, TT and FF, and its timing output of this
run (``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt`` in each
revision's sign-off folder) gives the paths below as the worst of each
check. Their slacks are the figures of ``report.json``.

.. list-table:: Worst paths of revision A, slack in ps
   :header-rows: 1
   :widths: 12 8 36 36 8

   * - Mode, corner
     - Check
     - Startpoint
     - Endpoint
     - Slack
   * - ``func``, SS
     - setup
     - ``s_lvl_tvalid``
     - ``u_level_decoder.beat_data[175]$_DFFE_PP_``
     - +29.5
   * - ``func``, SS
     - hold
     - ``m_out_tready``
     - ``page_error$_SDFF_PP0_``
     - +32.7
   * - ``func``, TT
     - setup
     - ``s_sel_tvalid``
     - ``sel_buf0_wd[91]$_DFFE_PP_``
     - +173.0
   * - ``func``, TT
     - hold
     - ``s_val_tdata[79]``
     - ``u_value_indexer.skid_entry0[79]$_DFFE_PP_``
     - +19.5
   * - ``func``, FF
     - setup
     - ``s_sel_tvalid``
     - ``sel_buf0_wd[91]$_DFFE_PP_``
     - +251.3
   * - ``func``, FF
     - hold
     - ``s_val_tdata[5]``
     - ``u_value_indexer.skid_entry1[5]$_DFFE_PP_``
     - +10.3
   * - ``shift``, SS
     - setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg$_DFF_P_``
     - +507.6
   * - ``shift``, SS
     - hold
     - ``m_out_tready``
     - ``page_error$_SDFF_PP0_``
     - +32.7
   * - ``shift``, TT
     - setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg$_DFF_P_``
     - +536.0
   * - ``shift``, TT
     - hold
     - ``s_val_tdata[79]``
     - ``u_value_indexer.skid_entry0[79]$_DFFE_PP_``
     - +19.3
   * - ``shift``, FF
     - setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg$_DFF_P_``
     - +549.6
   * - ``shift``, FF
     - hold
     - ``s_val_tdata[5]``
     - ``u_value_indexer.skid_entry1[5]$_DFFE_PP_``
     - +8.9

.. list-table:: Worst paths of revision B, slack in ps
   :header-rows: 1
   :widths: 12 8 36 36 8

   * - Mode, corner
     - Check
     - Startpoint
     - Endpoint
     - Slack
   * - ``func``, SS
     - setup
     - ``s_lvl_tvalid``
     - ``u_level_decoder.beat_data[216]$_DFFE_PP_``
     - +29.8
   * - ``func``, SS
     - hold
     - ``s_val_tdata[198]``
     - ``u_value_indexer.skid_entry1[198]$_DFFE_PP_``
     - +13.2
   * - ``func``, TT
     - setup
     - ``s_sel_tvalid``
     - ``sel_buf0_wd[212]$_DFFE_PP_``
     - +174.6
   * - ``func``, TT
     - hold
     - ``s_val_tdata[198]``
     - ``u_value_indexer.skid_entry1[198]$_DFFE_PP_``
     - +11.8
   * - ``func``, FF
     - setup
     - ``s_sel_tvalid``
     - ``sel_buf0_wd[212]$_DFFE_PP_``
     - +252.9
   * - ``func``, FF
     - hold
     - ``s_val_tdata[198]``
     - ``u_value_indexer.skid_entry1[198]$_DFFE_PP_``
     - +9.9
   * - ``shift``, SS
     - setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg$_DFF_P_``
     - +542.7
   * - ``shift``, SS
     - hold
     - ``s_val_tdata[198]``
     - ``u_value_indexer.skid_entry1[198]$_DFFE_PP_``
     - +15.7
   * - ``shift``, TT
     - setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg$_DFF_P_``
     - +558.1
   * - ``shift``, TT
     - hold
     - ``s_val_tdata[198]``
     - ``u_value_indexer.skid_entry1[198]$_DFFE_PP_``
     - +12.2
   * - ``shift``, FF
     - setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg$_DFF_P_``
     - +566.9
   * - ``shift``, FF
     - hold
     - ``s_val_tdata[198]``
     - ``u_value_indexer.skid_entry1[198]$_DFFE_PP_``
     - +10.1

The worst functional setup path at SS is a level input into the level
decoder's beat register on both revisions. A's report gives it as follows,
in part::

    Startpoint: s_lvl_tvalid (input port clocked by core_clk)
    Endpoint: u_level_decoder.beat_data[175]$_DFFE_PP_
                                  0.4700    1.0102 ^ input external delay
                                            1.6160   data required time
                                           -1.5864   data arrival time
                                            0.0295   slack (MET)

The input delay counts from the clock arrival of the register that
``at_mean_arrival`` picks (0.5402 ns on this path), and the level
decoder's register is clocked 0.4958 ns after its edge, so the path loses
44.4 ps against that reference. Every worst hold path is likewise a port
input into its first register, mostly the value indexer's skid entries,
whose clock arrives 39 to 83 ps after the reference register's. A's paths
carry up to five hold buffers and B's none. The worst hold of each
revision is at FF, +8.9 ps on A in ``shift`` and +9.9 ps on B in
``func``.

In ``shift`` the worst setup path at every corner is the 588 ps
``set_max_delay`` from ``rst_n`` to the core reset synchronizer, which
both modes' constraints set and which ignores clock latency. The shift
setup figure (+507.6 ps on A, +542.7 ps on B at SS) therefore judges the
reset input, not the scan clock. The worst path of ``scan_clk`` itself,
from ``s_axil_araddr[6]`` to an ``s_axil_rdata`` register, has +5,191.3 ps
on A and +5,156.5 ps on B at SS.
