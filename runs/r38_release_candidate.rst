==========================================================
r38 Release 1.2 Candidate: Gated SRAM Clocks
==========================================================

A clean clone of commit 6d36d5c, with an empty build folder, ran
``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from 20:53 to 23:27
(about 2 h 34 min) on the RTL frozen at 1a5daa3: every macro clocked
through its own gate on its access, seven register group gates, and the
packer's closing beat removed. The flow adds r36's hold margins, r37's
delay cells for hold repair and r35's leaf balance, with nested gates
raised in the tree before the branch balance. An earlier start on
ac72745 stopped at B's floorplan (MPL-0034), because the smaller cell
area gave a core 0.27 um lower and B's east column of four macros no
longer fitted with 4 um gaps; commit a3e0c9e fixed that before this run.

Sign-off passes revision A, and with ``--release``, but the run misses two
things that release 1.2 needs, so it is not a release. The project's
clock-tree script fails the core clock's skew on both revisions (98.6 ps
on A and 86.4 ps on B at SS, limit 80), and B's sign-off fails one
shift-mode hold endpoint by 3.3 ps at FF.

1 Flow Figures
==============

Slack at SS in ps as each stage's report gives it; hold at FF.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Tree stage: branch target, leaf skew after the balance
     - 654.1, 49.4
     - 679.2, 48.6
   * - Setup after the tree repair, hold cells of the repair
     - +1.7, 1,260 (r33: -4.1, 6,072)
     - +3.8, 1,259 (r33: +5.8, 5,393)
   * - Global route, overflow and setup
     - 0, -27.8
     - 0, -29.0
   * - Extracted, before the ECO
     - -30.6
     - -58.3
   * - ECO hold buffers, first and second round
     - 12, 0
     - 29, 0
   * - Final (flow session), setup at SS and hold at FF
     - +29.9, +0.4
     - +30.8, +5.1

Every detailed route ended with no violation. A's second ECO round found
two endpoints under its 5 ps hold margin (``sel_buf0_wd[194]`` worst) and
inserted nothing, because its hold repair keeps 20 ps of setup, so A's
final hold stayed at +0.4 ps.

2 Sign-off
==========

.. list-table:: Sign-off figures against release 1.1 (run r33)
   :header-rows: 1

   * - Figure
     - A r33
     - A r38
     - B r33
     - B r38
   * - Verdict
     - PASS
     - PASS, 28 passed
     - PASS
     - FAIL, 28 passed, ``slack`` failed
   * - Setup at SS (ps)
     - +29.5
     - +30.0
     - +29.8
     - +30.8
   * - Hold at FF, func and shift (ps)
     - +10.3, +8.9
     - +0.4, +0.4
     - +9.9, +10.1
     - +4.1, -3.3
   * - Power at TT (mW)
     - 56.70
     - 34.01
     - 56.60
     - 33.59
   * - Placed cells
     - 77,250
     - 73,016
     - 77,941
     - 73,144
   * - Port-register skew (ps, limit 58.8)
     - 49.8
     - 41.8
     - 40.6
     - 37.7
   * - Sign-off clock skew, clock-pin slew at TT (ps)
     - 108.0, 48.9
     - 98.6, 44.6
     - 156.4, 42.8
     - 70.3, 51.1
   * - Core-clock insertion at SS (ps)
     - 505.7
     - 576.1
     - 502.5
     - 599.6
   * - Drop, VDD and VSS
     - 2.43%, 1.93%
     - 1.69%, 1.85%
     - 1.75%, 2.53%
     - 1.15%, 1.25%
   * - Die (um2), cell area (um2)
     - 45,088, 9,598.9
     - 45,028, 9,367.7
     - 39,474, 9,607.2
     - 39,434, 9,305.7
   * - SLVT share
     - 1.66%
     - 2.77%
     - 1.06%
     - 1.60%

B's miss is one AXI4-Lite path in shift mode:

.. code-block:: text

   FAIL  slack  35 of 36 items passed
         fail hold/shift/FF: -0.003276 ns (at least 0), s_axil_awvalid to
         s_axil_bvalid$_SDFFE_PP0P_/D; 1 of 20032 endpoints miss

The flow cannot time shift mode through the divider's gate and covers it
with an extra on the AXI4-Lite inputs, which r36 lowered from 50 to 35 ps
on r33's difference of 38.4 ps between shift and functional hold at FF.
This path's difference was 43.3 ps. Commit 5f07eea sets the extra to
45 ps; no run has built with it.

``signoff run --release`` passed revision A (29 passed, ``record``
included, ``build/signoff_release_a``). It was not run on B, which failed.
``frozen`` passed on B against A's final database of the same run.

3 Project Steps
===============

On both revisions the views were written and read back, X propagation,
the scan shift through all eight chains, the Vt mix and the final
floorplan passed. The clock-tree script failed on skew alone, as below.

.. list-table:: Clock-tree script, core clock, ps
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Mean insertion, SS (release 1.1: 505.7)
     - 576.1
     - 599.6
   * - Skew over register and SRAM pins, SS, TT, FF (limit 80)
     - 98.6, 83.1, 74.3
     - 86.4, 67.4, 57.1
   * - Skew over registers alone, SS
     - 98.6
     - 70.3
   * - Hold cells of the tree repair (limit 2,000)
     - 1,260
     - 1,259
   * - Port registers about the mean, SS (limit 58.8)
     - -36.6 to +40.5
     - -31.1 to +21.0

The tree stage estimated A's leaf skew at 49.4 ps. On the routed and
extracted database the earliest registers are the funnel shifter's and
unpack lanes' under three leaves of ``u_cg_unpack`` (561 ps late arrival
at SS) and the latest the level decoder's parse lines under two leaves of
``u_level_decoder.u_data_gate`` (667 ps), so the estimate's error differs
by branch. The insertion is 70 ps later than release 1.1's, because the
gates nested below unit gates stand one gate deeper and the branch
balance brings every branch to the latest. Raising nested gates in their
parent's tree took the target from 673.7 to 654.1 ps; gates of one level
with their unit's enable in the AND were not tried, since they change the
RTL.

4 Breakdown
===========

``make breakdown`` on this run's sign-off output and final databases
gives the tables below (commit 5f07eea's scripts).

.. list-table:: Power at TT with the TT extraction, workload run, mW
   :header-rows: 1

   * - Part
     - A r33
     - A r38
     - B r38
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
     - 5.31
   * - Clock network
     - 4.86
     - 4.51
     - 4.27
   * - Other logic
     - 2.55
     - 2.49
     - 2.29
   * - Total
     - 56.70
     - 34.01
     - 33.59

.. list-table:: Placed cells by origin
   :header-rows: 1

   * - Origin
     - A r33
     - A r38
     - B r38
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
     - 1,277
     - 1,288
   * - Tie cells
     - 10
     - 10
     - 10
   * - Placed cells
     - 77,250
     - 73,016
     - 73,144

.. list-table:: Hold misses at FF before the tree repair
   :header-rows: 1

   * - Class
     - A r38, endpoints (worst ps)
     - B r38, endpoints (worst ps)
   * - Flop data
     - 1,168 (-39.8)
     - 548 (-39.8)
   * - Scan input
     - 22 (-23.3)
     - see below
   * - SRAM pin
     - 421 (-49.4)
     - 591 (-34.7)
   * - AXI4-Lite register
     - 62 (-28.8)
     - 57 (-27.3)
   * - All: skew, short path, margin
     - 1,094, 0, 579
     - 482, 5, 928

B's scan inputs make up the rest of its 1,415 endpoints. Against r33, A's
misses fell from 1,907 to 1,673 and their worst from -75.2 to -49.4 ps,
and the delay cells met them with 1,260 cells in place of 6,072.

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
     - ``s_sel_tdata[178]``
     - ``select_tready``
     - +30.0
   * - func SS hold
     - ``s_sel_tvalid``
     - ``u_segment_finder.held_page[0]``
     - +10.6
   * - func TT setup, hold
     - ``s_sel_tvalid``; ``s_sel_tvalid``
     - ``sel_buf0_wd[242]``; ``u_segment_finder.held_page[0]``
     - +193.1, +8.8
   * - func FF setup, hold
     - ``s_sel_tvalid``; ``error_event[1]``
     - ``sel_buf0_wd[242]``; ``u_axil_regs.pending_errors[1]``
     - +255.5, +0.4
   * - shift SS, TT, FF setup
     - ``rst_n``
     - ``u_core_reset_sync.sync_stage1_reg``
     - +513.0, +539.4, +551.3
   * - shift SS, TT, FF hold
     - ``s_sel_tvalid``; ``s_axil_araddr[7]``; ``error_event[1]``
     - ``held_page[0]``; ``s_axil_rdata[17]``; ``pending_errors[1]``
     - +10.8, +8.9, +0.4

.. list-table:: Revision B
   :header-rows: 1

   * - Mode, corner, check
     - Start
     - End
     - Slack
   * - func SS setup
     - ``u_segment_finder.change_count[1]``
     - ``u_segment_finder.value_next``
     - +30.8
   * - func SS, TT, FF hold
     - ``s_sel_tdata[108]``; ``s_sel_tdata[80]``; ``s_sel_tdata[80]``
     - ``sel_buf0_wd[108]``; ``sel_buf0_wd[80]``; ``sel_buf0_wd[80]``
     - +8.0, +5.3, +4.1
   * - func TT, FF setup
     - ``s_sel_tdata[189]``; ``s_sel_tvalid``
     - ``select_tready``; ``sel_buf0_wd[6]``
     - +192.8, +269.7
   * - shift SS, TT, FF setup
     - ``rst_n``; ``rst_n``; ``axil_rst_n``
     - the reset synchronizers' first stages
     - +542.7, +558.0, +564.9
   * - shift SS, TT hold
     - ``s_sel_tdata[108]``; ``s_sel_tdata[80]``
     - ``sel_buf0_wd[108]``; ``sel_buf0_wd[80]``
     - +8.2, +6.6
   * - shift FF hold
     - ``s_axil_awvalid``
     - ``s_axil_bvalid``
     - -3.3

The shift-mode setup figures are the 588 ps maximum delay of the reset
inputs; the scan paths themselves have several ns.

6 Not Done
==========

No run has built commit 5f07eea's AXI4-Lite extra. The skew limit needs a
fix on the routed clock, where the tree stage's estimate read 49.4 ps; a
routed leaf balance by Vt and size, like the routed ECO's port-register
swap, was not written. The insertion goal (no later than 505.7 ps at SS)
is missed by 70 ps on A. A's functional hold at FF rests on +0.4 ps.
