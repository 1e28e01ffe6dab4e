==========================================================
r26 Hold as Sign-off Times It
==========================================================

The flow times both corners, SS and FF, in one OpenROAD session, and
sign-off loads one corner in each session. Run r26 compares the two on
r23's databases, changes the corner timing in ``flow/lib/corners.tcl``,
and repeats r23's repair after the tree on both revisions with and
without the change. Every repair ran at two threads
(``openroad -threads 2``), every timing session at one, on OpenROAD 26Q2.
The flow's extraction of r23's final databases (``6_final.spef``) equals
sign-off's byte for byte past its header, so the two timed the same
wires.

1 Cause
=======

The divider's clock gate, ``u_divider.u_clock_gate.u_icg``, carries the
generated clock ``axil_clk``. With both corners loaded, OpenSTA computes
that clock's source latency once for the session, and it takes the
earliest arrival at the gate over both corners and the latest one. On
r23's tree database of A, the gate's output read 190.7 ps early and
359.2 ps late at both corners, where FF alone gives 190.7 and 216.2 ps
and SS alone 316.0 and 359.2 ps (rising edge). Each check that the
divided clock launches or captures therefore read short at one corner,
as the following table shows for the worst of them.

.. list-table:: Checks that carried the difference (ps)
   :header-rows: 1

   * - Check
     - Database, path
     - Flow, both corners
     - One corner
   * - FF hold into ``axil_clk``
     - A final, ``u_axil_reset_sync.logic_reset_reg`` to ``u_axil_regs.page_count[28]``
     - -132.0
     - +9.0 (sign-off)
   * - FF hold into ``axil_clk``
     - B final, ``u_segment_finder.line_any[0][40]`` to ``u_axil_regs.page_count[25]/SI``
     - -154.7
     - +5.1 (sign-off)
   * - FF setup out of ``axil_clk``
     - A final, ``u_axil_regs.scratch[11]`` to ``scan_out[4]``
     - +204.3
     - +260.1 (sign-off)
   * - SS setup into ``axil_clk``
     - A tree, ``u_axil_reset_sync.logic_reset_reg`` to ``u_axil_regs.page_count[0]``
     - -344.5
     - -210.6

SS hold out of the divided clock reads short too, but it set none of
the worst figures on r23's databases.

Hold repair after the tree did not rest on this view in r23. The flow
took the hold checks into ``axil_clk`` out of repair
(``release_divided_clock_hold``), and with them out, the repair's view of
A's tree equalled the one-corner view: all 2,118 FF endpoints and 1,113
SS endpoints under the repair's 20 ps read the same to 0.3 ps. The 4,653
hold buffers of r23 answer hold checks that a one-corner session also
finds under the flow's margins (the SRAM hold extra, the 50 ps AXI4-Lite shift extra and
the 20 ps that covers the change from estimates to extraction). The
count repeated exactly from r23's trees at two threads (4,653 on A and
2,570 on B, as at seven in r23), so its spread from run to run (1,495 on
A in r22, 3 on A in the second run of f1e6142) comes with the netlists
and trees of those runs. It was not traced further.

What the release did was hide true misses. At FF alone, 20 checks into
``axil_clk`` lay under 20 ps on A's tree, the lowest at 5.9 ps
(``pending_errors[3]`` to ``error_status[3]``), and none of them was
repaired. The second run of f1e6142 failed sign-off's hold at FF on
``pending_errors[0]`` to ``error_status[0]`` (-5.4 ps), one of these
paths.

A session with one mode for each corner (``define_scene -mode``) would
time each corner apart in OpenSTA. In OpenROAD 26Q2 the SS scene then
timed no path and the FF scene read -28,279 ps of setup on A's tree, so
that was not used.

2 Fix
=====

``flow/lib/corners.tcl`` rebuilds the divided clock's source latency at
each corner from the master clock's arrival at the gate's clock pin and
the gate's own arc delay (``report_dcalc``), with the derates taken from
the two latencies that the session gets right. ``time_divided_clock_at``
sets one corner's latency on ``axil_clk`` (``set_clock_latency
-source``), which times that corner as sign-off does, and
``clear_divided_clock_latency`` removes it. The stage reports
(``report_corner_slack``, ``write_corner_paths``) time each corner with
its own latency. The tree's repair (``flow/lib/cts_repair.tcl``) and the
routed ECO (``flow/lib/eco.tcl``) no longer release the checks into the
divided clock. Hold is repaired with FF's latency set, the corner where
those checks bind. Sign-off's 8 ps of hold uncertainty and the SRAM hold
extra stay as they were.

Two differences remain, and both make the flow read short:

- A check from ``core_clk`` into ``axil_clk`` loses the reconvergence
  credit of the tree above the gate, since the set latency has no clock
  path. That credit was 4.2 ps at FF on A's ``page_count[28]`` path and
  17.5 ps on B's ``page_count[25]/SI`` path in the final databases. On
  the repaired trees of section 4, every FF hold check under 40 ps was
  compared with a session of FF alone. The 31 checks from ``core_clk``
  into ``axil_clk`` on A read 4.6 to 10.7 ps short, and B's 15 read
  5.9 ps short. The checks within the divided clock (182 and 181) read
  the same, and the other 13,628 and 12,495 checks within 0.7 ps.
- The input budgets count from the register that ``at_mean_arrival``
  picks nearest the mean at both corners, where sign-off picks it at one.
  ``s_val_tdata[17]`` read 2.7 ps less hold at SS on A for that reason.

3 Flow and Sign-off on One Database
===================================

The tables give the worst slack in ps on r23's final databases, A and B,
per mode and corner. The flow's figures come from a session that times
the database as the final stage does (``flow/lib/finish.tcl``, with both
corners, ``read_spef -corner`` for each and ``report_corner_slack``),
read with sign-off's constraint files for the mode and without the
flow's release of the scan enable, once with r23's ``corners.tcl`` and
once with this change. Sign-off's figures are r23's (``report.json``).
The session of A's functional mode after the change reported::

    stage        corner  setup_wns    setup_tns   hold_wns     hold_tns
    new_func     SS            5.2          0.0       11.4          0.0
    new_func     FF          260.2          0.0        4.9          0.0

.. list-table:: Revision A, r23 final database
   :header-rows: 1

   * - Mode, corner
     - Setup, flow before
     - Setup, flow after
     - Setup, sign-off
     - Hold, flow before
     - Hold, flow after
     - Hold, sign-off
   * - func, SS
     - +5.2
     - +5.2
     - +5.2
     - +11.4
     - +11.4
     - +14.1
   * - func, FF
     - +204.3
     - +260.2
     - +260.1
     - -132.0
     - +4.9
     - +9.0
   * - shift, SS
     - +541.4
     - +541.4
     - +541.4
     - +32.7
     - +32.7
     - +14.2
   * - shift, FF
     - +564.0
     - +564.0
     - +564.0
     - +17.9
     - +17.9
     - +9.0

.. list-table:: Revision B, r23 final database
   :header-rows: 1

   * - Mode, corner
     - Setup, flow before
     - Setup, flow after
     - Setup, sign-off
     - Hold, flow before
     - Hold, flow after
     - Hold, sign-off
   * - func, SS
     - -7.7
     - -7.7
     - -7.7
     - +16.6
     - +16.6
     - +18.1
   * - func, FF
     - +163.2
     - +244.2
     - +244.1
     - -154.7
     - -12.4
     - +5.1
   * - shift, SS
     - +545.6
     - +545.6
     - +545.6
     - +27.1
     - +27.1
     - +18.1
   * - shift, FF
     - +568.5
     - +568.5
     - +568.5
     - +11.7
     - +11.7
     - +5.1

In functional mode every figure of A now lies within 5 ps of sign-off's,
and so do three of B's. B's FF hold reads 17.5 ps short on
``line_any[0][40]`` to ``page_count[25]/SI``, the reconvergence credit of
section 2. Shift mode has no divided clock, so the change leaves it as it
was. Its setup agrees, and its hold does not, because the flow's
OpenSTA passes no edge through a clock gate whose SE is held at 1. The
registers behind the gates go untimed in the flow's shift session
(``page_count[28]``, sign-off's worst at FF on A, among them), and the
mean arrival that the port budgets count from is taken over the other
registers alone. On A at SS the input delay of ``s_val_tdata[17]``
counted from 516.3 ps in the flow and from 497.8 ps at sign-off, which
gave 32.7 against 14.2 ps of hold into ``skid_entry1[17]``. The flow's
own constraint leaves the scan enable free and times those paths on the
core clock. It read +11.4 and +4.9 ps at SS and FF on A after the change
(r23's stage report read +11.4 and -132.0).

4 Repair After the Tree
=======================

``4_2_cts_repair`` ran from r23's ``4_1_cts_tree.odb`` of each revision,
once with the flow of f1e6142 and once with this change, at two threads
each, in the build folder. Setup and slew repair are the same in both,
so the setup repair's log lines repeat to the digit. The stage's reports
on A before the change::

    4_cts_tree   SS         -344.5    -107617.2      -42.1      -5321.5
    4_cts_tree   FF          -21.1        -32.4     -141.9     -16728.1
    [INFO RSZ-0046] Found 2244 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4653 hold buffers.
    4_cts        SS            3.9          0.0       25.7          0.0
    4_cts        FF          202.8          0.0       15.5          0.0

and after it, with each corner on its own latency::

    4_cts_tree   SS         -283.8    -101140.7      -42.1      -5321.5
    4_cts_tree   FF          122.0          0.0      -51.4     -13180.8
    [INFO RSZ-0046] Found 2271 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4685 hold buffers.
    4_cts        SS            3.9          0.0       25.7          0.0
    4_cts        FF          265.9          0.0       15.5          0.0

The table compares the four runs.

.. list-table:: Repair after the tree, r23's trees (ps)
   :header-rows: 1

   * - Run
     - Hold endpoints found
     - Hold buffers
     - SS setup, stage report
     - SS hold after repair
     - FF hold after repair
     - Run time
   * - A, before
     - 2,244
     - 4,653
     - +3.9
     - +22.9
     - -3.2
     - 2,425 s
   * - A, after
     - 2,271
     - 4,685
     - +3.9
     - +22.9
     - +19.2
     - 2,179 s
   * - B, before
     - 3,195
     - 2,570
     - +3.7
     - +10.6
     - -2.1
     - 1,697 s
   * - B, after
     - 3,220
     - 2,602
     - +3.7
     - +33.2
     - +18.5
     - 1,406 s

The change adds 32 hold buffers on each revision, on the checks into the
divided clock that the release had left unrepaired. The two hold columns
come from a fresh session of this change's timing on each ``4_cts.odb``
with sign-off's margins alone (``report_corner_slack``, placement
estimates), the lost credit of section 2 included. Before the change,
every FF hold check under 0 ps in those sessions ended at a register of
the divided clock. The same sessions read SS setup at -13.4 ps on
``u_select_buf0/addr_in[0]`` on both of A's databases, against +3.9 ps
in the stage's own report. That difference of estimates between a fresh
session and the stage was not traced.

5 Routed ECO
============

The first ECO round (``5_3_eco``) ran with this change on r23's routed
database of A (``5_2_route.odb`` and its extraction), at two threads. Its
setup repair and slew sizing repeated r23's (+5.0 ps at SS, the same
seven drivers). Its hold repair, with FF's latency on the divided clock,
found 98 endpoints and inserted 87 hold buffers, against 91 and 81 in
r23's round at seven threads with the checks into the divided clock
released. Its 1,451 nets were routed again with no violation left, in
2,818 s for the whole round. Its report before repair read the extracted
database at::

    5_3_eco_before SS          -52.4      -2851.5       -7.0        -37.5
    5_3_eco_before FF          260.8          0.0       -6.2        -35.3

where r23's read -132.1 ps of hold and +202.9 ps of setup at FF.

6 Not Checked
=============

- No run went past the tree's repair and the first ECO round with this
  change, so its effect on the later rounds, the final database and
  sign-off is not measured.
- The reconvergence credit lost on checks from ``core_clk`` into
  ``axil_clk`` makes hold repair add buffers there that sign-off would
  not ask for. Repairing hold in a session with FF alone, or a source
  latency for each scene in OpenSTA, would remove it.
- The SS hold into ``axil_clk`` is repaired with FF's latency set, so it
  reads better than it is during that repair. The stage reports after
  repair time it with SS's own latency, and on r23's trees it read
  +22.9 ps (A) and +33.2 ps (B) after the change.
- Shift mode's hold in the flow's own timing misses the registers behind
  clock gates, as before.
