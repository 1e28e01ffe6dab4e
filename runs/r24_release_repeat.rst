==========================================================
r24 Second Clean Run of Release 1.0
==========================================================

A second clean clone of commit f1e6142, which holds release 1.0's RTL,
flow and scripts (commit 1444e2d) with later changes to documents only,
ran ``make -j2 signoff THREADS=7`` with an empty build folder in
3 h 33 min. Its build folder is not kept on this machine. The figures
below are the lines that the run reported, and the layout itself was not
read again.

1 Results
=========

Synthesis gave 76,517 cells, against 76,825 in r23 from the same RTL, and
A's die came to 47,974 um2 against 48,036. Sign-off gave other verdicts
than r23::

    SIGNOFF FAIL harstad_skd (not signed off): 27 passed; failed: slack; open: goals
      fail setup/func/SS: -3.3e-05 ns, u_level_decoder.read_half$_SDFFE_PP0P_/QN to u_level_decoder.g_parse[1].line1[6]$_DFFE_PP_/D; 1 of 24237 endpoints miss
      fail hold/func/FF: -0.005446 ns, u_axil_regs.pending_errors[0]$_SDFF_PP0_/QN to u_axil_regs.error_status[0]$_SDFF_PP0_/D; 3 of 24235 endpoints miss (hold/shift/FF the same)
    SIGNOFF FAIL harstad_skd_b (not signed off): 27 passed; failed: record; open: slack, goals
      fail setup/func/SS: -0.045315 ns, u_segment_finder.change_count[1]$_SDFF_PP0_/QN to u_segment_finder.queue_used[3]$_SDFF_PP0_/D; 18 of 24237 endpoints miss
      fail setup_slack_ns: -0.045315, recorded as -0.007702 (within 0.0235)

The views and the project's other steps passed on both revisions.

The table sets the run beside r23. Slack is in ps.

.. list-table:: r23 and r24, the same RTL and flow
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Synthesized cells
     - 76,825
     - 76,517
   * - A, hold buffers of the tree repair
     - 4,653
     - 3
   * - B, hold buffers of the tree repair
     - 2,570
     - 4,767
   * - A, final setup at SS, flow
     - +5.2
     - -0.0
   * - A, final hold at FF, flow
     - not reported
     - +11.0
   * - A, sign-off setup and hold
     - +5.2, +9.0
     - -0.033, -5.4 (3 endpoints)
   * - B, final setup at SS, flow and sign-off
     - -7.7
     - -45.3

2 Diagnosis
===========

Release 1.0's verdicts did not repeat. A failed on one setup endpoint by
0.03 ps and on three hold endpoints of the AXI4-Lite registers by 5.4 ps,
and B missed setup by 45.3 ps on the change queue count into
``queue_used``, 37.6 ps worse than r23 and past the 2% of the period that
``record`` allows. The run points at three causes in the flow, none of
them in the RTL:

- Hold is repaired on a view that differs from sign-off's. The flow's
  multi-corner reports give -110 to -160 ps of hold at FF where sign-off
  gives +5 to +10, and the tree's hold buffers swing from 3 to 4,767 with
  it. Their setup cost follows them.
- Setup is closed on estimated wires that read about 50 ps better than
  the extraction, and each routed ECO round gives back part of its gain.
- The same commit does not synthesize the same way (76,517 against
  76,825 cells), so the outline, the placement and the closure differ
  from run to run.

These are the flow items of release 1.1 (runs r25 to r28).
