==========================================================
r36 Hold Misses at the Tree Repair by Cause
==========================================================

Run r33's tree repair inserted 6,072 hold buffers on revision A and 5,393
on B, for 1,907 and 2,791 endpoints under its margins at FF. This run
finds where those misses come from and where the buffers went, measures
how the flow's FF hold at the tree stage correlates with the routed
extraction and with sign-off, and sets the flow's hold margins from that
correlation. Every database is r33's (commit 657154d, whose flow equals
c1d50e7's). Every OpenROAD session ran at four threads on four pinned
cores (``taskset``, ``openroad -threads 4``).

1 Method
========

r33's ``4_1_cts_tree.odb`` of each revision was copied into a build
folder, and a copy of ``flow/lib/cts_repair.tcl`` cut just before
``repair_timing -hold`` wrote the database that the hold repair starts
from. Its reports before repair repeat r33's stage log to the digit. A
session on that database then listed every FF hold check under 60 ps
twice, once with sign-off's constraints alone
(8 ps of uncertainty, minimum input delay 0) and once as the repair sees
it (SRAM extra, AXI4-Lite shift extra, 20 ps margin), with FF's own
latency on the divided clock. The second list holds 1,906 endpoints on A
and 2,790 on B, against the repair's own 1,907 and 2,791, with the same
worst endpoints (``u_select_buf0.u_macro/wd_in[239]`` at -75.2 ps on A,
``u_level_buf0.u_macro/addr_in[5]`` at -103.6 ps on B).

Each endpoint is classed by what it ends on: an SRAM pin, an AXI4-Lite
check (captured by ``axil_clk`` or launched by an ``s_axil_`` input), a
scan input (``SI``) or a flop's ``D``. Its cause is "margin alone" when
sign-off's constraints leave it at 0 ps or more, "capture clock later
than launch" when the capture clock's lead over the launch makes the
miss (the check would pass at zero skew), and "short path" otherwise.
The deficit is what the repair must add to reach its target, and "of it,
margins" is the part that the flow's margins add on top of sign-off's
bound.

2 Causes
========

The tables give the misses as the repair found them. Slack is with
sign-off's constraints, in ps.

.. list-table:: Revision A, r33's tree after setup repair, FF
   :header-rows: 1

   * - Class, cause
     - Endpoints
     - Worst slack
     - Deficit (ps)
     - Of it, margins (ps)
   * - Flop D, capture later than launch
     - 953
     - -58.6
     - 40,233
     - 19,060
   * - Flop D, margin alone
     - 98
     - 0.0
     - 1,546
     - 1,546
   * - SRAM pin, short path
     - 282
     - -65.2
     - 18,151
     - 8,460
   * - SRAM pin, capture later than launch
     - 142
     - -48.4
     - 7,045
     - 4,260
   * - SRAM pin, margin alone
     - 237
     - 0.0
     - 4,146
     - 4,146
   * - AXI4-Lite, margin alone
     - 76
     - +7.1
     - 2,885
     - 2,885
   * - Scan input, margin alone
     - 116
     - +1.4
     - 506
     - 506
   * - Scan input, capture later than launch
     - 2
     - -22.1
     - 69
     - 40
   * - All
     - 1,906
     - -65.2
     - 74,581
     - 40,903

.. list-table:: Revision B, r33's tree after setup repair, FF
   :header-rows: 1

   * - Class, cause
     - Endpoints
     - Worst slack
     - Deficit (ps)
     - Of it, margins (ps)
   * - Flop D, capture later than launch
     - 326
     - -28.3
     - 10,428
     - 6,520
   * - Flop D, margin alone
     - 270
     - +0.1
     - 2,628
     - 2,628
   * - SRAM pin, capture later than launch
     - 403
     - -93.6
     - 19,610
     - 12,090
   * - SRAM pin, margin alone
     - 532
     - 0.0
     - 8,871
     - 8,871
   * - SRAM pin, short path
     - 51
     - -93.5
     - 2,701
     - 1,530
   * - AXI4-Lite, margin alone
     - 92
     - +6.1
     - 2,881
     - 2,881
   * - Scan input, margin alone
     - 1,094
     - +0.3
     - 4,166
     - 4,166
   * - Scan input, capture later than launch
     - 22
     - -31.8
     - 712
     - 440
   * - All
     - 2,790
     - -93.6
     - 51,997
     - 39,126

The flow's margins make 55% of A's deficit and 75% of B's. The rest has
two causes.

- Stream inputs. 1,033 of A's flop misses and 537 of B's are first
  registers of the stream inputs. Their input delay counts from the
  register nearest the core clock's mean arrival, and sign-off times that
  reference early and the capture clock late, with no reconvergence
  credit between them. At FF the input registers of A that miss were
  clocked 27 to 72 ps (median 50 ps) after the reference, and B's 20 to
  63 ps (median 35 ps). Sign-off's worst hold of A in r33 is such a
  path, with six hold buffers on it (FF, ns)::

      0.2651 ^ clkbuf_leaf_113_clk_regs/Y (BUFx8_ASAP7_75t_R)
      0.2654 ^ u_value_indexer.line_q[0][222]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.2654 v input external delay
      0.3634 v u_value_indexer.skid_entry1[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      0.3393 ^ clkbuf_leaf_15_clk_regs/Y (BUFx8_ASAP7_75t_R)
      0.3403 ^ u_value_indexer.skid_entry1[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.3483   clock reconvergence pessimism
      0.0103   slack (MET)

  The port-register balance of the tree (``balance_port_registers``) only
  moves early port registers later, towards the mean of the port
  registers, which at FF lay 6 ps after the reference in r33's tree
  (280.7 against 274.6 ps).
- SRAM pins. The macros' views hold every input for 50 ps (typical view,
  with the 10% derate), and the read and write registers stand next to
  the pins. A's 282 short paths miss even at zero skew. On B, 403 pins
  miss because the macro's clock pin is later than the launching
  register, by up to 118 ps.

Scan inputs are not a cause of their own. Of B's 1,116 scan-input misses,
1,094 pass sign-off's bound before repair and miss only the 20 ps margin.
Their capture and launch clocks differ by 3.3 ps at the median. B keeps
A's chain order, because its ``frozen`` check compares logic, and a chain
order is the connection of each ``QN`` to the next ``SI``. Since the
misses come from the margin and not from the order, no stitch was changed.

3 Where the Buffers Went
========================

r33's ``4_cts.odb`` was read with odb alone, and each hold buffer was
followed down to the pins that it finally drives and up to the cell that
drives its chain. Every one is a ``BUFx2_ASAP7_75t_R``.

.. list-table:: r33's hold buffers by what drives their chain
   :header-rows: 1

   * - Driver
     - A
     - B
   * - Input port or input buffer
     - 2,960
     - 1,123
   * - Scan flop output
     - 1,121
     - 2,198
   * - Other logic or repair buffer
     - 1,991
     - 2,072
   * - Total
     - 6,072
     - 5,393

Of B's buffers, 1,107 end only on scan inputs, and a further 130 on scan
inputs and logic (A: 126 and 2). Of A's, 329 end on SRAM write data and
61 on SRAM addresses (B: 332 and 59). Most of the rest drive logic ahead
of a register's ``D``.

The databases of r23 are not on this machine, so the rise from r23's
4,653 and 2,570 buffers was not traced endpoint by endpoint. The margins
were the same in r23 (20 ps, SRAM extra 10 ps, AXI4-Lite extra 50 ps),
so the rise comes with the tree and the netlist. The port registers'
offset from the mean grew from 33.1 ps (A) and 39.0 ps (B) in r23 to
49.8 ps and 40.6 ps in r33, and the netlist of the freeze at 1661893
(run r29) and the gates at their branch roots (run r28, 4,868 buffers
against 4,653) came in between.

4 Correlation with Sign-off
===========================

The flow's FF hold on r33's ``4_cts.odb``, with sign-off's constraints,
was compared endpoint by endpoint with two later readings of the same
checks: r33's routed database before the ECO with its extraction
(``5_2_route.odb`` and ``.spef``, the extraction that sign-off also
makes), and sign-off's own slack on r33's final database (the lower of
the ``func`` and ``shift`` modes, from sign-off's timing tables). The
population is each endpoint that the tree left at its repair target to
10 ps above it (20 to 30 ps, SRAM pins 30 to 40 ps), both revisions
together. A negative change means that the later reading has less hold.

.. list-table:: FF hold after extraction less FF hold at the tree repair, r33 (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Mean
     - 5th percentile
     - 1st percentile
     - At the 130th endpoint
   * - Register to register (scan input and flop D)
     - 13,070
     - -0.1
     - -1.2
     - -4.0
     - -4.0
   * - SRAM pin
     - 954
     - -5.2
     - -26.7
     - -35.2
     - -17.3
   * - Stream input to flop D
     - 620
     - -6.2
     - -22.5
     - -26.1
     - -10.7
   * - AXI4-Lite (register paths)
     - 297
     - +0.1
     - -1.3
     - -3.2
     - -0.3

From the extraction to sign-off, the register-to-register checks change
by 0.5 ps at the 1st percentile, so what the table shows is the
placement estimate's error. Against sign-off directly, the SRAM pins and
stream inputs read only -16.0 and -17.6 ps at the 1st percentile, because
the routed ECO's hold repair raised the worst of them in between (SRAM
pins gain 4.1 ps on average from the extraction to sign-off). The first candidate
of section 6 rested on that comparison, which understates their error.

In sign-off's tables the AXI4-Lite inputs read 20.0 ps (A) and 38.4 ps
(B) less hold in the shift mode than in the functional mode at FF, the
same on every such input, and 44.1 and 61.2 ps less at SS, where the
functional hold of these inputs is 70 to 83 ps higher than at FF, so FF
binds. In r33 the final flow session read FF hold 1.3 ps (A) and 0.1 ps
(B) above sign-off's worst, and after the second ECO round's route the
flow read 10.2 ps (A) and 10.0 ps (B) against that round's 10 ps margin,
so its route gave back nothing.

5 Fix
=====

The routed ECO's hold margin covers the flow's difference from sign-off
on an extracted database. Each margin of the tree repair then covers the
estimate's error of its class down to the 130th endpoint of the table,
which is 1% of the register paths at the bound, so that no class leaves
more than about 130 endpoints of the two revisions to the ECO. With
r33's changes, that leaves about 97 endpoints to A's ECO and 306 to B's,
against the 32 and 285 that r33's first round repaired.

.. list-table:: Hold margins
   :header-rows: 1

   * - Margin
     - File
     - r33 (ps)
     - Now (ps)
     - Rests on
   * - Routed ECO, hold margin
     - ``eco.tcl``
     - 10
     - 5
     - flow against sign-off on a final database, within 5 ps (r26), 1.3 ps (r33)
   * - Routed ECO, SRAM extra
     - ``eco.tcl``
     - 10
     - 0
     - the ECO times extracted wires
   * - Tree repair, hold margin
     - ``cts_repair.tcl``
     - 20
     - 9
     - 5 ps and 4.0 ps for register paths
   * - SRAM clock pins, extra
     - ``corners.tcl``
     - 10
     - 14
     - 5 ps and 17.3 ps for SRAM pins, less the 9 ps margin
   * - Stream inputs, extra (new)
     - ``corners.tcl``
     - none
     - 7
     - 5 ps and 10.7 ps for stream inputs, less 9 ps
   * - AXI4-Lite inputs, shift extra
     - ``corners.tcl``
     - 50
     - 35
     - 5 ps, B's shift-mode difference of 38.4 ps and 0.3 ps, less 9 ps

The stream-input extra is a minimum input delay of -7 ps on the 776
stream inputs, as the AXI4-Lite extra is on its inputs, set for the tree
repair only. The setup margins were measured and kept (section 7).

6 Results
=========

r33's tree databases were repaired again by ``flow/lib/cts_repair.tcl``,
first with margins set against sign-off's final hold (commit c62af1b:
9 ps, SRAM extra 12 ps, stream-input extra 14 ps, AXI4-Lite extra 37 ps),
then with those of section 5 (commit edc16ba), and each result was routed
globally by ``flow/lib/global_route.tcl``, all at four threads. The tree
repair's log of A with the margins of section 5 reads::

    corners: 10 SRAM clock pins with 22 ps of hold uncertainty
    corners: 57 AXI4-Lite inputs with 35 ps of extra hold
    corners: 776 stream inputs with 7 ps of extra hold
    [INFO RSZ-0046] Found 1742 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4925 hold buffers.
    4_cts        SS            1.6          0.0       21.5          0.0
    4_cts        FF          231.0          0.0        6.9          0.0

and of B::

    [INFO RSZ-0046] Found 1558 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3525 hold buffers.
    4_cts        SS            5.6          0.0       12.5          0.0
    4_cts        FF          248.9          0.0        6.0          0.0

The table compares the three repairs of each revision. Setup is at SS
and hold at FF in ps, as the stage reports give them. The tree repair's
FF hold is read with the flow's extras in place, and global route's with
sign-off's constraints alone.

.. list-table:: Tree repair and global route from r33's trees
   :header-rows: 1

   * - Figure
     - A, r33
     - A, first margins
     - A, section 5
     - B, r33
     - B, first margins
     - B, section 5
   * - Hold endpoints found
     - 1,907
     - 1,732
     - 1,742
     - 2,791
     - 1,606
     - 1,558
   * - Hold buffers
     - 6,072
     - 5,424
     - 4,925
     - 5,393
     - 3,709
     - 3,525
   * - Of them on stream-input chains
     - 2,960
     - 2,839
     - 2,462
     - 1,123
     - 1,121
     - 902
   * - Of them on scan inputs alone
     - 126
     - 9
     - 9
     - 1,107
     - 90
     - 89
   * - Placed cells after the tree repair
     - 84,655
     - 84,007
     - 83,508
     - 83,708
     - 82,024
     - 81,840
   * - Setup after the tree repair (WNS, TNS)
     - -4.1, -4.1
     - -9.1, -12.4
     - +1.6, 0
     - +5.8, 0
     - +13.3, 0
     - +5.6, 0
   * - Hold after the tree repair
     - +18.0
     - +7.5
     - +6.9
     - +15.8
     - +6.7
     - +6.0
   * - Global route, setup (WNS, TNS)
     - -30.6, -544.3
     - -20.3, -407.9
     - -14.2, -341.7
     - -38.1, -637.6
     - -21.0, -188.5
     - -36.6, -459.7
   * - Global route, hold (WNS, TNS)
     - +13.4, 0
     - +0.3, 0
     - +2.4, 0
     - -7.6, -35.0
     - -18.2, -586.1
     - -11.5, -156.5
   * - Tree repair run time (s)
     - 765 (7 threads)
     - 1,167
     - 1,259
     - 562 (7 threads)
     - 797
     - 870

Global route ended with no overflow in every run. The placed cells
include the taps. Setup at global route is better than r33's on both
revisions, and the hold that global route reads at FF is lower, as the
smaller margins leave it. B's misses there (-11.5 ps at worst) are on
the address pins of ``u_value_buf2`` and on register paths of the value
indexer, which the routed ECO repairs on extracted wires.

The first margins cost A 5 ps of setup after the tree,
on ``s_lvl_tvalid`` into ``u_level_decoder.beat_data[175]``, where two
hold buffers of the stream input ``s_lvl_tdata[175]`` sit at the shared
``D`` pin. With the margins of section 5 that path is no longer among the
worst, and A's worst is ``s_sel_tvalid`` into ``sel_buf0_wd[209]`` at
+1.6 ps.

Neither revision reaches the goal of at most 2,000 hold buffers. What
remains follows section 2: on A, 2,462 buffers on the stream inputs,
whose registers are clocked after the reference, and the SRAM pins; on B,
the SRAM pins behind their late macro clocks and the stream inputs.

7 Setup Margins
===============

The setup margins were measured against the same databases and left as
they are. Against r33's routed extraction before the ECO, the tree's SS
setup estimate of the endpoints within 60 ps missed by 36.9 ps at the 1st
percentile on A (716 endpoints) and by 76.6 ps on B (681). The tree's
40 ps covers A. B's worst misses lie in the segment finder
(``change_row`` and ``change_found``, 77 to 85 ps), and the routed ECO
repairs them (B went from -40.2 ps to +30.3 ps in r33). The routed ECO's
30 ps target is more than its rounds give back (4.5 ps on A's first round
in r33 and 3.5 ps on B's, none on the second, and 1.0 ps between the
final flow session and sign-off), but its hold repair keeps 20 ps of
setup, so a lower target would leave hold buffers without room. Neither
setup margin was changed.

8 Not Checked
=============

- Neither revision was routed in detail, extracted, taken through the
  ECO or signed off with the new margins, so the final hold, the ECO's
  hold buffers and the placed-cell count are not measured. From r33's
  correlation, about 97 endpoints of A and 306 of B are expected under
  the ECO's margin, and the final hold at about 5 ps. B's global route
  already reads hold misses at FF on SRAM write data, which the ECO
  then repairs on extracted wires.
- The AXI4-Lite inputs' own estimate error was not measured, because the
  flow reads them above 60 ps. The register paths of the same registers
  stand in for them.
- r23's databases were not available, so the rise since r23 rests on the
  run records.
- The goal of at most 2,000 hold buffers after the tree repair is missed
  on both revisions. What remains is the stream inputs' registers clocked
  after the reference and the SRAM pins' 50 ps hold with late macro
  clocks, both of the clock tree, and the SRAM views.
