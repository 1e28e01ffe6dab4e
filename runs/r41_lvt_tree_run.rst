=====================================================================
r41 LVT Clock Tree, Clean Run: A Signed Off, B Failed on Two Slews
=====================================================================

A clean clone of commit cea4ba8, with an empty build folder and an empty
HOME, ran ``make -j2 signoff THREADS=7 SIGNOFF_ARGS=--record`` from 06:00
to 09:00 (3 h 0 min; a trial of B's last two ECO rounds ran beside it for
its first 70 minutes). Against release 1.2 (run r39, commit 887a377) the
flow has two changes, both in cea4ba8:

- every clock tree buffer is LVT, where r39's were RVT (the tree of trial
  r40), and
- the routed ECO gives a delay cell of its own to each endpoint that was
  below the hold margin on the extraction and whose worst path after the
  hold repair holds no cell that the repair added (Harstad-SKD
  Specification, section 7.3). r40's sign-off failure was such an
  endpoint: the resizer had backed its buffer out and left the net on a
  placement estimate that read the path as repaired.

Revision A is signed off, with every goal of release 1.2 met, the mean
insertion at SS among them (496.4 ps against release 1.1's 505.7).
Revision B failed sign-off on two slew items, one clock pin and one
signal net; both causes are in the flow and were changed in commit
ce8a2ea (section 4). This run is not a release: release 1.2 (run r39)
stands.

1 Flow Figures
==============

Slack in ps as each stage's report gives it, setup at SS and hold at FF
unless the row says otherwise.

.. list-table:: Revision A and B by stage
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Tree stage: branch target (r39)
     - 555.1 (654.1)
     - 552.3 (679.2)
   * - Setup after the tree repair, hold cells of the repair (clock-tree script)
     - +1.2, 1,199 (r39: 1,278)
     - +3.9, 904 (r39: 1,268)
   * - Global route, overflow and setup
     - 0, -10.0
     - 0, -21.9
   * - Extracted, before the ECO: setup, hold
     - -7.9, -6.6
     - -56.1, -3.0
   * - Routed leaf balance, first and second round: buffers swapped to a faster Vt, skew at SS (late arrival) before and after
     - 33, 68.6 to 59.9; 0
     - 92, 87.9 to 64.4; 7, 64.4 to 58.5
   * - ECO hold buffers of the repair, and the ECO's own hold cells, first and second round
     - 2 and 1; none (no violation)
     - 6 and 0; 1 and 0
   * - Final (flow session): setup at SS, hold at SS and FF
     - +30.6, +19.7, +6.1
     - +30.3, +6.9, +5.2

Every detailed route ended with no violation. On A the ECO's own hold
cell went ahead of ``u_axil_regs.pending_errors[4]``, 0.4 ps short of the
5 ps margin on the extraction, the path class that failed r40 by 4.1 ps.
The cell chosen was HB3xp67, adding 33.7 ps as the session read it, since
HB1xp67 and HB2xp67 read as adding less than 0.4 ps on the estimates of a
net that the repair had backed out; sign-off's worst hold on A then stood
elsewhere.

2 Sign-off
==========

.. list-table:: Sign-off figures against release 1.2 (run r39)
   :header-rows: 1

   * - Figure
     - A r39
     - A r41
     - B r39
     - B r41
   * - Verdict
     - PASS, 28 passed
     - PASS, 28 passed
     - PASS, 29 passed
     - **FAIL**, 27 passed; ``clocks``, ``electrical``
   * - With ``--release``
     - PASS, 29
     - PASS, 29
     - PASS, 30
     - not run
   * - Setup at SS (ps)
     - +31.0
     - +30.6
     - +30.0
     - +25.6
   * - Hold, func and shift (ps)
     - +5.4, +5.4 (FF)
     - +6.1, +6.1 (FF)
     - +1.9, +1.8 (SS)
     - +5.0, +5.2 (SS)
   * - Power at TT (mW)
     - 34.05
     - 34.52
     - 33.63
     - 34.02
   * - Placed cells
     - 73,026
     - 72,992
     - 73,151
     - 72,811
   * - Port-register skew (ps, limit 58.8)
     - 32.0
     - 28.5
     - 31.6
     - 26.1
   * - Sign-off clock skew, clock-pin slew at TT (ps)
     - 66.3, 48.5
     - 58.2, 48.1
     - 57.4, 49.7
     - 59.2, **65.4** (limit 60)
   * - Drop, VDD and VSS
     - 1.70%, 1.87%
     - 1.76%, 2.19%
     - 1.15%, 1.25%
     - 0.92%, 1.35%
   * - Die (um2), cell area (um2)
     - 45,028, 9,368.7
     - 45,028, 9,366.0
     - 39,434, 9,306.4
     - 39,434, 9,267.8
   * - SLVT share (project step)
     - 2.81%
     - 2.83%
     - 1.67%
     - 1.53%

``frozen`` passed on B against A's final database of the same run.
B's two failures, from ``build/harstad_skd_b/logs/signoff_run.log``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _098230_/A 0.3527 ns (at most 0.32),
         u_level_decoder.line_q[0][104]$_DFFE_PP_/SI 0.3453 ns (at most 0.32)
   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 65.449 ps (at most 60), u_value_indexer.line_q[221]$_DFF_P_/CLK;
         1 of 9254 pins over
   SIGNOFF FAIL harstad_skd_b (not signed off): 27 passed; failed: clocks, electrical

and A's verdicts, without and with ``--release``
(``build/harstad_skd/logs/signoff_run.log``, ``build/signoff_release_a``;
``record`` compared against the figures that this run wrote, as in r39):

.. code-block:: text

   SIGNOFF PASS harstad_skd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS harstad_skd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst path of each mode and corner as sign-off reports them (start, end,
slack in ps), A:

.. code-block:: text

   func  SS setup  u_segment_finder.pending[17]     u_segment_finder.change_row[3][6]   +30.6
   func  SS hold   u_value_indexer.cur_line[0]      u_value_indexer.skid_entry1[219]    +19.7
   func  TT setup  s_sel_tvalid                     sel_buf0_wd[242]                   +193.3
   func  TT hold   u_value_indexer.cur_line[0]      u_value_indexer.skid_entry1[219]    +15.2
   func  FF setup  s_sel_tvalid                     sel_buf0_wd[242]                   +255.1
   func  FF hold   sel_buf0_wd[239]                 u_select_buf1.u_macro               +6.1
   shift SS setup  rst_n                            u_core_reset_sync.sync_stage1_reg  +510.9
   shift SS hold   u_value_indexer.cur_line[0]      u_value_indexer.skid_entry1[219]    +19.7
   shift FF hold   sel_buf0_wd[239]                 u_select_buf1.u_macro               +6.1

B:

.. code-block:: text

   func  SS setup  s_sel_tdata[83]                  select_tready                       +25.6
   func  SS hold   scan_in[7]                       sel_buf0_wd[213]                    +5.0
   func  TT hold   s_lvl_tdata[74]                  u_level_decoder.beat_data[74]       +8.7
   func  FF setup  s_sel_tvalid                     sel_buf0_wd[166]                   +259.3
   func  FF hold   u_value_indexer.line_data[0][168] u_value_indexer.line_data[0][177] +5.2
   shift SS hold   scan_in[7]                       sel_buf0_wd[213]                    +5.2
   shift FF hold   u_value_indexer.line_data[0][168] u_value_indexer.line_data[0][177] +5.2

3 Project Steps and Clock Tree
==============================

A passed all eight project steps. B passed seven; the eighth is its
sign-off run. The clock-tree script read, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - A r39
     - A r41
     - B r39
     - B r41
   * - Mean insertion (goal: no later than release 1.1's 505.7 on A, 502.5 on B)
     - 585.1
     - **496.4**
     - 600.5
     - **487.0**
   * - Core-clock skew (limit 80)
     - 66.4
     - 57.4
     - 69.5
     - 54.9
   * - Tree-repair hold cells (limit 2,000)
     - 1,278
     - 1,199
     - 1,268
     - 904

At TT the means are 365.6 ps (A) and 361.2 ps (B), at FF 292.5 and
290.5 ps. Every port-register spread is within its limit on both.

The breakdown of A (``make breakdown`` on this run) splits the 34.52 mW
as 18.00 mW of stated macro access power, 2.38 mW at the macro clock pins,
1.29 mW of macro leakage, 5.31 mW in 9,254 registers, 5.01 mW in 1,662
clock network cells and 2.50 mW of other logic. Against r39 the clock
network draws about 0.5 mW more with its LVT buffers. Of the 72,992
placed cells, 1,209 carry the hold repair's names (1,200 HB4xp67, 8
BUFx4 in SLVT and the ECO's own HB3xp67), and 1,627 are clock tree cells
and the flow's clock edits. The tree
repair's hold misses at FF are 1,572 endpoints, 1,049 of them clock skew
and 523 the flow's margins.

4 B's Two Failures
==================

**Clock-pin slew.** ``clkbuf_leaf_21_u_value_indexer.line0_clk`` drives
three registers at y = 6 um and ``u_value_indexer.line_q[221]`` at
y = 116 um, which the tree builder clustered into one leaf of the read
gate's small branch. The clock script sizes clock drivers for pins over
55 ps at SS, in three rounds. Its third round upsized this driver to
BUFx24, the largest, and no round followed, so the far pin kept 76.5 ps
at SS on the tree stage's estimate (read on ``4_cts.odb``) and came out
at 65.4 ps at TT at sign-off. A fourth round would have given the pin a
buffer of its own, as the script does for a slow pin behind the largest
buffer. Swapping the leaf driver to SLVT, tried on the final database,
moved the pin only from 65.4 to 64.8 ps, since the wire sets the slew.
Commit ce8a2ea runs the sizing rounds until one changes nothing (at most
six). On A's tree stage no clock pin read over 50 ps at SS.

**Signal slew.** Net ``_000319_`` from the scan register
``u_level_decoder.line_q[0][106]`` (SDFHx1) to three loads over 75 um
read 345 to 353 ps at SS from the first ECO round on. The ECO's slew
repair found it in all three rounds and sized nothing, because it looked
the driver up in the database by the timer's name, and the database
escapes a register's brackets: the lookup failed and the driver was
skipped without a word. SDFHx2 reads 208 ps there on the final database.
Commit ce8a2ea takes the database instance from the timer's, and
``frozen`` allows sizes to differ.

Not Done
========

Neither change has run in a clean build. A trial of commit ce8a2ea from
this run's placed databases (A's tree stage alone, B to sign-off) is
given in the runs table. Adopting the LVT tree as a release needs one
clean run of both revisions with both changes, about three hours.
