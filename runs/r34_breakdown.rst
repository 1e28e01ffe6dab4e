==========================================================
r34 Breakdown of Power, Cells and Hold Misses
==========================================================

Run r34 runs no flow. It applies the three breakdown scripts of commit
8759133 (``scripts/power_breakdown.py``, ``scripts/cell_origins.py`` and
the tree repair's ``report_hold_breakdown`` in
``flow/lib/hold_breakdown.tcl``) to the release run r33 of commit
657154d, whose flow scripts equal 8759133's apart from the hold report.
Every figure below is of r33's databases and sign-off output.
``make breakdown`` joins the three into
``build/<design>/reports/breakdown.txt`` after a full build.

1 Power
=======

Sign-off computes power at the typical corner (TT cells with the TT
extraction, ``parasitics/TT.spef``) on the testbench's workload run
(``+test=workload``, 15,934.8 ns at the signed-off period of 1.176 ns),
and adds the stated power of each macro from the locked limits (2.0 mW
for each 256x128 and 64x256 macro, 1.0 mW for each 256x64). The power
step's ``power/instances.tsv`` gives every instance's internal,
switching and leakage power, and its clock session (``power/clocks.log``)
lists the registers and every instance that drives a clock net. Sign-off
groups an instance as macro first, then clock network, then sequential,
and the rest as combinational. The script follows that order and gives
back ``report.json``'s ``power_mw`` and its macro, clock, sequential and
combinational figures to 0.005 mW, or fails.

The macros' clock-pin energy is the activity of each macro's ``clk`` pin
in the workload (1.70 x 10^9 transitions a second, since every macro is
clocked in every cycle) times the 1.345 pJ that each Liberty view gives
its ``clk`` pin at either edge, which is 2.287 mW a macro. The table
below gives the split in mW.

.. list-table:: Power by part, r33, TT
   :header-rows: 1

   * - Part
     - A
     - B
   * - SRAM macros, stated access power
     - 18.00
     - 18.00
   * - SRAM macros, clock-pin energy of the Liberty views
     - 22.87
     - 22.87
   * - SRAM macros, other pins and their output nets
     - 0.03
     - 0.04
   * - SRAM macros, leakage
     - 1.29
     - 1.29
   * - Registers (9,253)
     - 7.10
     - 7.11
   * - Clock network (A 1,064 tree and flow buffers and 17 gates; B 1,052 and 17)
     - 4.86
     - 4.86
   * - Other logic
     - 2.55
     - 2.43
   * - Total, ``power_mw``
     - 56.70
     - 56.60

The macros' clock pins alone draw 40% of the block's power, more than
their stated access power. The registers' 7.10 mW is almost all internal
power (6.91 mW), and the clock network's divides into 2.19 mW internal
and 2.67 mW switching. Leakage is 1.32 mW in all, 1.29 mW of it in the
macros.

2 Placed Cells by Origin
========================

Sign-off's ``placed_cells`` counts every standard cell of the final
database except fill and tap cells, and leaves the macros out: A's 84,690
non-fill instances less 7,430 taps and 10 macros give its 77,250, and
B's count gives 77,941 alike. The script reads the final DEF and assigns
each cell to the step that named it. The names were confirmed by listing
the instances of each stage's database of r33 and comparing successive
stages, as the next table shows for A.

.. list-table:: Instances added by each stage, A, r33
   :header-rows: 1

   * - Stage
     - Added
     - Removed
   * - Global placement (``3_1_global_place``)
     - 6,296 ``place*``, 832 ``input*``, 341 ``output*``, 8 ``scan_in_buffer_*``
     - 4,909 synthesis buffers
   * - Detailed placement (``3_place``)
     - 1,344 ``fanout*``, 269 ``wire*``, 52 ``load_slew*``, 9 ``rebuffer*``, 10 tie cells
     - 2 ``place*``, 1 synthesis tie cell
   * - Tree (``4_1_cts_tree``)
     - 1,028 ``clkbuf_*`` and 2 ``delaybuf_*`` of the tree builder, 21 ``clkbuf_branch_*``, 10 ``clkbuf_sram_*``, 1 ``wire*``
     - 47 ``wire*``, 1 ``load_slew*``
   * - Tree repair (``4_cts``)
     - 6,072 ``hold*``, 92 ``wire*``, 11 ``rebuffer*``, 6 ``load_slew*``, 3 ``clone*``, 2 ``clkbuf_port_*``, 2 ``fanout*``
     - 1 ``fanout*``
   * - Routed ECO rounds (``5_3_eco``, ``5_4_eco``)
     - 34 and 1 ``hold*``
     -

B's stages add the same kinds. Its global placement adds 7,671
``place*`` and removes nothing, because B's netlist is A's without
buffers, and its ECO rounds add 401 and 18 hold buffers to the tree
repair's 5,393. The counts by origin are given below. Tie cells are told
by their master, since ``repair_tie_fanout`` names each after its load.

.. list-table:: Placed cells by origin, r33
   :header-rows: 1

   * - Origin
     - Names
     - A
     - B
   * - Synthesis, registers
     - yosys names
     - 9,253
     - 9,253
   * - Synthesis, clock gates
     - ``*.u_icg``
     - 17
     - 17
   * - Synthesis, logic
     - yosys names
     - 51,585
     - 51,575
   * - Scan chain buffers
     - ``scan_in_buffer_*``
     - 8
     - 0
   * - Port buffers
     - ``input*``, ``output*``
     - 1,173
     - 1,187
   * - Global placement repair
     - ``place*``
     - 6,294
     - 7,671
   * - Electrical repair
     - ``fanout*``, ``wire*``, ``load_slew*``
     - 1,717
     - 1,358
   * - Clock tree builder
     - ``clkbuf_*``, ``delaybuf_*``
     - 1,030
     - 1,011
   * - Clock buffers of the flow
     - ``clkbuf_branch_*``, ``clkbuf_sram_*``, ``clkbuf_port_*``
     - 33
     - 40
   * - Setup repair
     - ``rebuffer*``, ``clone*``
     - 23
     - 7
   * - Hold repair (tree repair and routed ECO)
     - ``hold*``
     - 6,107
     - 5,812
   * - Tie cells
     - ``TIELO*`` master
     - 10
     - 10
   * - Placed cells
     -
     - 77,250
     - 77,941

Hold buffers are 7.9% (A) and 7.5% (B) of the placed cells, and the
timing-driven global placement's buffers 8.1% and 9.8%.

3 Hold Misses before the Tree Repair
====================================

The report is taken at FF just before ``repair_timing -hold``, with the
flow's extras in place: 18 ps of hold uncertainty on the SRAM clock pins
(8 ps of the SDC and the 10 ps SRAM extra) and the AXI4-Lite inputs'
minimum delay lowered by 50 ps. An endpoint misses when that slack is
below the repair's 20 ps margin. Its slack without the two extras is its
SDC slack, and its skew is the capture clock's arrival less the launch
clock's, after the reconvergence credit (for a path from an input, the
launch arrival is that of the reference register). The cause is
"margin" when the SDC slack is not negative, "skew" when the skew is at
least the SDC slack's shortfall, and "short path" otherwise. The counts
are given below, slacks in ps.

.. list-table:: Hold misses at FF before the tree repair, r33
   :header-rows: 1

   * - Class
     - Cause
     - A endpoints
     - A worst (SDC)
     - B endpoints
     - B worst (SDC)
   * - Flop data
     - skew
     - 1,017
     - -62.4 (-62.4)
     - 327
     - -28.5 (-28.5)
   * - Flop data
     - margin
     - 34
     - +0.3 (+0.3)
     - 270
     - +0.1 (+0.1)
   * - Scan input
     - skew
     - 3
     - -25.9 (-25.9)
     - 22
     - -32.0 (-32.0)
   * - Scan input
     - margin
     - 115
     - +1.4 (+1.4)
     - 1,094
     - +0.3 (+0.3)
   * - SRAM pin
     - skew
     - 424
     - -75.2 (-65.2)
     - 454
     - -103.6 (-93.6)
   * - SRAM pin
     - margin
     - 237
     - -10.0 (0.0)
     - 532
     - -10.0 (0.0)
   * - AXI4-Lite register
     - margin
     - 77
     - -43.0 (+7.0)
     - 92
     - -43.9 (+6.1)
   * - All
     - skew
     - 1,444
     - -75.2 (-65.2)
     - 803
     - -103.6 (-93.6)
   * - All
     - margin
     - 463
     - -43.0 (0.0)
     - 1,988
     - -43.9 (0.0)
   * - All
     -
     - 1,907
     -
     - 2,791
     -

No miss is a short path. Every endpoint that misses the SDC's own hold
would meet it if its launch and capture registers were clocked together,
so the misses arise in the tree, and the mean skew of A's skew misses is
58.4 ps (70.8 ps at the SRAM pins). The SRAM pins are the largest group
on both revisions (661 on A, 986 on B): an SRAM clock buffer hangs each
macro below a register leaf, so the macro is clocked late against the
registers that drive it. On A, ``u_select_buf0.u_macro/clk`` is reached
at 356.3 ps at FF through ``clkbuf_sram_212262`` (68.7 ps), while its
write-data register ``sel_buf0_wd[239]`` is clocked at 265.2 ps on the
mapper's gated branch, a skew of 86.6 ps after the credit. Most of A's
other misses are flop data under skew (1,017). On B the scan inputs lead
(1,116), and 1,094 of them meet the SDC's hold and miss only the
repair's 20 ps margin. That fits B's chains keeping A's order across
B's leaves, which was not traced further. Every AXI4-Lite miss is made
by the 50 ps extra.

The report counts 1,907 endpoints on A and 2,791 on B, as many as the
repair found in r33 (RSZ-0046). The repair inserted 6,072 and 5,393
buffers for them, about 3.2 and 1.9 an endpoint.

4 Commands
==========

The power and cell tables come from the scripts on r33's output (``R``
is r33's checkout), and ``make breakdown`` gives both in the report
together with the hold table:

.. code-block:: sh

   python3 scripts/power_breakdown.py R/build/signoff/harstad_skd
   python3 scripts/cell_origins.py R/build/harstad_skd/6_final.def \
     --report R/build/signoff/harstad_skd/report.json
   make breakdown BREAKDOWN_SIGNOFF=R/build/signoff/harstad_skd \
     BREAKDOWN_DEF=R/build/harstad_skd/6_final.def

For the hold table, r33's ``4_1_cts_tree.odb`` of each revision was
copied into the build folder, and a copy of ``flow/lib/cts_repair.tcl``
cut after the new report lines (``close $channel``) ran on it at three
threads, in 6 min 46 s on A and 6 min 10 s on B. The report itself takes
about 20 s. An earlier trial wrote the database just before the hold
repair and read it again in a new session with the script's
constraints, extras and divided-clock latency. It counted 1,906
endpoints on A and 2,790 on B, with flop-data slacks up to 4 ps better
than in the stage's own session, so the report belongs in that session, where
``cts_repair.tcl`` now calls it.

5 Checks Seen to Fail
=====================

Each script was run once on a planted fault and failed:

- ``power_breakdown.py`` with ``leakage_w`` renamed in the table's
  header, with line 1000 cut to five fields, with the row of
  ``u_value_buf2.u_macro`` removed (the clock session names it) and with
  ``instances.tsv`` missing: exit 1 and a FAIL line each.
- ``cell_origins.py`` with ``hold12407`` renamed ``spare12407`` in the
  DEF (no origin), with B's ``report.json`` against A's DEF (77,250
  against 77,941) and with the COMPONENTS count changed: exit 1 each.
- ``report_hold_breakdown`` with ``hold_read_paths`` replaced by one that
  returns a path without a launch register: the report holds
  ``hold_breakdown: FAIL: no launch on the path from u_x/CLK`` and
  ``make breakdown`` rejects it, as it does a missing hold report.

6 Not Done
==========

The tree repair was not run to its end with the new report, so its
result after the report stands as r33's. ``make breakdown`` is not one
of ``SIGNOFF_STEPS``: a cell that parallel work names in a new way fails
the origin count until it is given an origin, and that must not fail a
release run. It is run after ``make signoff`` for each revision. The
clock-pin row assumes a clock-pin energy that does not depend on slew,
which holds for the fakeram views (1.345 pJ at both table points), and
the script fails on a view where it does not.
