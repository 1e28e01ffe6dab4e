==========================================================
r39 Release 1.2: Gated SRAM Clocks, Routed Leaf Balance
==========================================================

A clean clone of commit 887a377, with an empty build folder and an empty
HOME, ran ``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from 00:32
to 03:18 (about 2 h 46 min) on the RTL frozen at 1a5daa3. Against run r38
(commit 6d36d5c) the flow adds two changes: the AXI4-Lite shift hold
extra of 45 ps in place of 35 ps (commit 5f07eea), and the routed leaf
balance in the first two rounds of the ECO (commit 887a377, Harstad-SKD
Specification, section 5.3.5). Then ``signoff run --release`` ran on each
revision, into ``build/signoff_release_a`` and ``build/signoff_release_b``.

Both revisions are signed off, the project's eight steps passed on each,
and the clock-tree script passes the skew limit on both. This run is
release 1.2. The mean insertion at SS stays later than release 1.1's
(section 3).

1 Flow Figures
==============

Slack at SS in ps as each stage's report gives it; hold at FF unless the
row says otherwise.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Tree stage: branch target, leaf skew after the balance
     - 654.1, 49.4
     - 679.2, 48.6
   * - Setup after the tree repair, hold cells of the repair
     - +1.7, 1,278 (r38: 1,260)
     - +3.8, 1,268 (r38: 1,259)
   * - Global route, overflow and setup
     - 0, -27.3
     - 0, -29.0
   * - Extracted, before the ECO
     - -40.3
     - -62.4
   * - Routed leaf balance, first and second round: buffers swapped, skew at SS (late arrival) before and after
     - 156, 101.9 to 68.0; 5, 68.4 to 67.8
     - 55, 94.9 to 74.5; 1, 74.5 to 74.5
   * - ECO hold buffers, first and second round
     - 6, 0
     - 24, 3
   * - Final (flow session), setup at SS, hold at SS and FF
     - +31.0, +19.3, +5.4
     - +30.0, +3.0, +5.1

Every detailed route ended with no violation. The tree stage repeated
r38's figures (branch target, leaf skew), but the tree repair added 18
more hold cells on A, so the stages after the tree differ from r38's at
the same inputs; the extracted setup before the ECO read -40.3 ps where
r38 read -30.6.

2 Sign-off
==========

.. list-table:: Sign-off figures against release 1.1 (run r33)
   :header-rows: 1

   * - Figure
     - A r33
     - A r39
     - B r33
     - B r39
   * - Verdict
     - PASS
     - PASS, 28 passed
     - PASS
     - PASS, 29 passed
   * - With ``--release``
     - PASS, 29
     - PASS, 29
     - PASS, 30
     - see below
   * - Setup at SS (ps)
     - +29.5
     - +31.0
     - +29.8
     - +30.0
   * - Hold, func and shift (ps)
     - +10.3, +8.9 (FF)
     - +5.4, +5.4 (FF)
     - +9.9, +10.1 (FF)
     - +1.9, +1.8 (SS)
   * - Power at TT (mW)
     - 56.70
     - 34.05
     - 56.60
     - 33.63
   * - Placed cells
     - 77,250
     - 73,026
     - 77,941
     - 73,151
   * - Port-register skew (ps, limit 58.8)
     - 49.8
     - 32.0
     - 40.6
     - 31.6
   * - Sign-off clock skew, clock-pin slew at TT (ps)
     - 108.0, 48.9
     - 66.3, 48.5
     - 156.4, 42.8
     - 57.4, 49.7
   * - Drop, VDD and VSS
     - 2.43%, 1.93%
     - 1.70%, 1.87%
     - 1.75%, 2.53%
     - 1.15%, 1.25%
   * - Die (um2), cell area (um2)
     - 45,088, 9,598.9
     - 45,028, 9,368.7
     - 39,474, 9,607.2
     - 39,434, 9,306.4
   * - SLVT share (project step)
     - 1.66%
     - 2.81%
     - 1.06%
     - 1.67%

``frozen`` passed on B against A's final database of the same run. B's
hold is thinnest at SS, on ``s_sel_tlast`` into
``u_segment_finder.head_last`` (+1.8 ps in shift, +1.9 ps in func); the
flow's own final session read +3.0 ps there. The flow repairs hold at FF
with a 5 ps margin and reads SS hold only in its reports.

Excerpts of the sign-off logs (``build/harstad_skd/logs/signoff_run.log``,
``build/harstad_skd_b/logs/signoff_run.log``, ``build/signoff_release_a``):

.. code-block:: text

   SIGNOFF PASS harstad_skd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS harstad_skd_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS harstad_skd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  ir  drop/VDD 1.7029 % (at most 3), 11.9 mV at clkbuf_1_1__f_skip_clk_regs
             drop/VSS 1.8677 % (at most 3), 13.1 mV at clkbuf_0_clk
   (B)       drop/VDD 1.1464 %, 8.02 mV; drop/VSS 1.2493 %, 8.74 mV at u_value_runs0.u_macro

3 Project Steps
===============

On both revisions all eight steps passed: the views written and read
back, X propagation, the scan shift through all eight chains, the Vt mix,
the clock tree in both modes at three corners, and the final floorplan
(``8 passed, 0 failed`` on each; the run ended with ``signoff: revisions
A and B passed``).

.. list-table:: Clock-tree script, core clock, ps
   :header-rows: 1

   * - Figure
     - A r38
     - A r39
     - B r38
     - B r39
   * - Mean insertion, SS (goal: no later than release 1.1's 505.7)
     - 576.1
     - 585.1
     - 599.6
     - 600.5
   * - Skew over register and SRAM pins, SS, TT, FF (limit 80)
     - 98.6, 83.1, 74.3
     - 66.4, 64.7, 62.5
     - 86.4, 67.4, 57.1
     - 69.5, 57.9, 50.6
   * - Skew over registers alone, SS
     - 98.6
     - 66.3
     - 70.3
     - 54.3
   * - Hold cells of the tree repair (limit 2,000)
     - 1,260
     - 1,278
     - 1,259
     - 1,268
   * - Port registers about the mean, SS (limit 58.8)
     - -36.6 to +40.5
     - -31.8 to +23.5
     - -31.1 to +21.0
     - -29.4 to +25.4

The routed leaf balance took A's skew from 101.9 to 67.8 ps (late
arrival at SS, the flow's figure) with 161 buffer swaps, and B's from
94.9 to 74.5 ps with 56, where B's early end is one SRAM
(``u_select_buf1``, 49 ps before the mean in r38), which the balance does
not move.
Its early end moved too: A's earliest register stood at 542.5 ps, where
r38's stood at 526.0, so the mean insertion rose by 9 ps although the
swaps take the late end earlier. The routes differ from r38's (section 1),
so the two runs do not isolate that shift.

The insertion goal is missed on both revisions, at 585.1 ps on A
(79.4 ps later than release 1.1) and 600.5 ps on B. The branch balance
brings every branch to the latest, and the latest are the gated branches
that stand one gate deeper since the freeze at 1a5daa3. Three attempts
were made: raising nested gates in their parent's tree (r38, branch
target 673.7 to 654.1 ps at the tree stage), the routed leaf balance of
this run (late end earlier, mean not), and an LVT tree (run r40), which
took A's final mean insertion to 490.2 ps but failed its sign-off on one
divided-clock hold path by 4.1 ps.

4 Breakdown
===========

``make breakdown`` on this run's sign-off output and final databases
(commit 887a377's scripts).

.. list-table:: Power at TT with the TT extraction, workload run, mW
   :header-rows: 1

   * - Part
     - A r33
     - A r39
     - B r39
   * - SRAM macros, stated access power
     - 18.00
     - 18.00
     - 18.00
   * - SRAM macros, clock-pin energy
     - 22.87
     - 2.38
     - 2.38
   * - SRAM macros, other pins and leakage
     - 1.32
     - 1.32
     - 1.33
   * - Registers
     - 7.10
     - 5.30
     - 5.32
   * - Clock network
     - 4.86
     - 4.54
     - 4.31
   * - Other logic
     - 2.55
     - 2.49
     - 2.29
   * - Total
     - 56.70
     - 34.05
     - 33.63

.. list-table:: Placed cells by origin
   :header-rows: 1

   * - Origin
     - A r33
     - A r39
     - B r39
   * - Synthesis (registers, gates, logic)
     - 60,855
     - 60,617
     - 60,605
   * - Port and scan-chain buffers
     - 1,181
     - 1,179
     - 1,189
   * - Global placement repair
     - 6,294
     - 6,569
     - 7,206
   * - Electrical and setup repair
     - 1,740
     - 1,784
     - 1,418
   * - Clock tree and the flow's clock edits
     - 1,063
     - 1,580
     - 1,428
   * - Hold repair
     - 6,107
     - 1,287
     - 1,295
   * - Tie cells
     - 10
     - 10
     - 10
   * - Placed cells
     - 77,250
     - 73,026
     - 73,151

.. list-table:: Hold misses at FF before the tree repair
   :header-rows: 1

   * - Class
     - A r39, endpoints (worst ps)
     - B r39, endpoints (worst ps)
   * - Flop data
     - 1,168 (-39.8)
     - 548 (-39.8)
   * - Scan input
     - 22 (-23.3)
     - 219 (-45.9)
   * - SRAM pin
     - 421 (-49.4)
     - 591 (-34.7)
   * - AXI4-Lite register
     - 67 (-38.8)
     - 61 (-37.3)
   * - All: skew, short path, margin
     - 1,094, 0, 584
     - 482, 5, 932

5 Worst Paths
=============

The worst path of each check as sign-off reports it
(``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``), slack in ps.

.. list-table:: Revision A
   :header-rows: 1

   * - Mode, corner, check
     - Start
     - End
     - Slack
   * - func SS setup
     - ``sel_buf0_wd[95]``
     - ``u_segment_finder.line_all[1][35]``
     - +31.0
   * - func SS, shift SS hold
     - ``u_segment_finder.read_half``
     - ``u_segment_finder.queue_row_end[0][4]``
     - +19.3
   * - func TT setup, hold
     - ``s_sel_tvalid``; ``s_sel_tdata[181]``
     - ``sel_buf0_wd[220]``; ``sel_buf0_wd[181]``
     - +198.1, +13.2
   * - func FF setup, hold
     - ``s_sel_tvalid``; ``sel_buf0_wd[10]``
     - ``sel_buf0_wd[220]``; ``u_select_buf1.u_macro``
     - +258.8, +5.4
   * - shift SS, TT, FF setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg``
     - +511.1, +538.8, +550.9
   * - shift TT, FF hold
     - ``s_sel_tdata[181]``; ``sel_buf0_wd[10]``
     - ``sel_buf0_wd[181]``; ``u_select_buf1.u_macro``
     - +13.4, +5.4

.. list-table:: Revision B
   :header-rows: 1

   * - Mode, corner, check
     - Start
     - End
     - Slack
   * - func SS setup
     - ``u_segment_finder.change_count[1]``
     - ``u_segment_finder.build_state[2]``
     - +30.0
   * - func SS, TT hold
     - ``s_sel_tlast``
     - ``u_segment_finder.head_last``
     - +1.9, +3.2
   * - func TT, FF setup
     - ``s_sel_tdata[53]``; ``s_sel_tvalid``
     - ``select_tready``; ``sel_buf0_wd[54]``
     - +194.6, +269.2
   * - func FF hold
     - ``s_val_tdata[33]``
     - ``u_value_indexer.skid_entry1[33]``
     - +3.4
   * - shift SS, TT, FF setup
     - ``rst_n``; ``rst_n``; ``axil_rst_n``
     - the reset synchronizers' first stages
     - +542.7, +558.0, +564.9
   * - shift SS, TT hold
     - ``s_sel_tlast``
     - ``u_segment_finder.head_last``
     - +1.8, +2.3
   * - shift FF hold
     - ``s_val_tdata[33]``
     - ``u_value_indexer.skid_entry1[33]``
     - +3.5

The shift-mode setup figures are the 588 ps maximum delay of the reset
inputs; the scan paths themselves have several ns. B's shift FF hold,
which failed in r38 on ``s_axil_awvalid``, passes under the 45 ps extra.

6 Not Done
==========

The mean insertion goal is missed (section 3). B's hold at SS rests on
+1.8 ps at an input register, which the flow's FF-only hold repair does
not target. The hand-off views of both revisions were rebuilt and read
back by the run's ``views`` and ``views-check`` steps; the layout
pictures are ``doc/images/harstad_skd_routed.png`` (A) and
``runs/r39_b_routed.png`` (B).
