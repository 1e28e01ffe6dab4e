==========================================================
r25 Repeatable Synthesis and Placement
==========================================================

One commit did not synthesize the same way twice. Runs r16 to r23 gave
9,165.7 to 9,193.7 um2 of standard cells, r23 gave 76,825 cells, and a
later clean-checkout run of f1e6142 gave 76,517, so the outline, the
placement and the closure changed from run to run with no change to the
RTL or the flow. Two causes were found, both in synthesis, and removed.
Two clean clones of commit 141af6e, one at 2 threads and one at 7, then
gave byte-equal netlists and byte-equal placed DEF.

1 Cause
=======

Two syntheses of release 1.0's flow (f1e6142) in two build folders of one
machine gave two netlists. Their Yosys logs were equal line for line up
to ABC's report, so the difference lay in the order of objects and not
in the commands. The design was written out after each step of
``flow/lib/synth.tcl`` and the dumps compared.

**The parser's threads.** ``read_slang`` parses on one thread per core
unless told otherwise. The design that it builds is always the same, but
its names are created in another order on each run, and the passes after
it take objects and signals in that order. With ``YOSYS_MAX_THREADS=1``
alone two runs still differed. With the parser on one thread as well,
three runs in build folders of equal path length (``build/s3``,
``build/s4``, ``build/x3``) gave equal netlists.

**The memory order of splitnets.** Build folders of other path lengths
still gave other netlists. The logs of two of them first differ in
Yosys's ``share`` pass, which picked other bits of the same wires::

    22.15. Executing SHARE pass (SAT-based resource sharing).
    <   Found 8 activation_patterns using ctrl signal { $auto$simplemap.cc:271:simplemap_eqne$79650 [0] ...
    >   Found 8 activation_patterns using ctrl signal { $auto$simplemap.cc:271:simplemap_eqne$79650 [1] ...

Dumps after each step of the register-naming block, in folders of 2 and
19 characters, were equal up to ``opt_clean`` and differed first after
``splitnets``::

    q3.il  after opt_clean    f4b52f21  f4b52f21
    q4.il  after splitnets    1624181c  c1052b10

Sorted line by line, the two ``q4.il`` dumps are equal, so only the order
of the wires differs. ``splitnets`` keeps the wires that it splits in a
map keyed by their memory address and adds the new wires in that order.
The heap layout, and with it that order, shifts with the length of the
paths and environment strings that the process has read before, so the
checkout's location and the caller's environment chose the netlist.
Address space randomization moves the whole heap and keeps the relative
order, which is why runs in folders of equal length agreed.

The following were looked at and are not causes:

- ABC's temporary files. The Liberty cache that Yosys writes for ABC
  under ``/tmp/yosys-liberty-scl-cache-0`` was byte-equal between runs
  and differs only in its name. The temporary folder and the constraint
  file (``abc.PID.constr``) reach ABC as paths only.
- Read order. The RTL is read in the order of ``design.json``.
- Timestamps. The netlist, the DEF and the databases carry none, and the
  floorplan and global placement databases of the runs below are
  byte-equal.
- The scan swap and stitch. Both walk the database in its own order,
  which the netlist fixes, and the runs' chain reports are equal.
- Yosys's thread pool. The flat design makes one ABC call, so the pool
  has nothing to reorder here. It is pinned to one thread anyway,
  because its finishing order changes ABC's result where there are
  several calls.
- Thread counts in OpenROAD. From one floorplan, global placement at 2
  and at 4 threads gave byte-equal databases, and detailed placement at
  4 and at 7 threads gave byte-equal databases and DEF. The floorplan and
  grid at 2 and 7 threads gave byte-equal databases. One run of detailed
  placement at 7 threads left a database that differs in its bookkeeping
  alone (section 3).

The synthesis runs behind these findings are listed below. Cells are
Yosys's count without the ten macros.

.. list-table:: Synthesis runs on one machine
   :header-rows: 1

   * - Flow
     - Build folders
     - Cells
   * - f1e6142, Yosys and parser at their defaults
     - ``build/s1``, ``build/s2``
     - 76,559 and 76,440
   * - f1e6142 with ``YOSYS_MAX_THREADS=1``
     - two dump folders
     - 76,558 and 76,177
   * - Parser and Yosys on one thread (e44b0ef)
     - ``build/s3``, ``build/s4``, ``build/x3``
     - 75,755 in all three
   * - Parser and Yosys on one thread (e44b0ef)
     - ``build/harstad_skd`` of the worktree
     - 76,645
   * - Parser and Yosys on one thread (e44b0ef)
     - ``build/harstad_skd`` of two clones
     - 76,239 in both
   * - With ``sort`` after ``splitnets`` (2f32c0c and later)
     - folders of 2 and 34 characters, four clones of four path
       lengths, and one run with a 3,000-character variable added to the
       environment
     - 77,236 in all seven

2 Fix
=====

The changes are in ``flow/lib/synth.tcl`` and the Makefile's Yosys line.

.. list-table:: Changes to the flow
   :header-rows: 1

   * - Change
     - Commit
     - Removes
   * - ``read_slang --threads 1``, and ``YOSYS_MAX_THREADS=1`` on the
       Yosys command line
     - e44b0ef
     - the parser's name order, and the finishing order of ABC calls
   * - ``sort`` after each of the three ``splitnets``
     - 2f32c0c
     - the wire order from memory addresses

``THREADS`` acts as before. Commit 7c9c587 had pinned both placement
stages to 4 threads, and 2ff0d94 takes that back, since placement gave
the same result at every thread count tried. Synthesis on one thread
took 96 to 127 s of wall time, against 82 s in r23, the longer times
beside other jobs on the same four cores.

3 Proof Runs
============

Two clones of branch ``repeat`` at 141af6e, in folders of 42 and 57
characters, each with an empty build folder, ran::

    final_a$                 make place THREADS=2
    final_clean_checkout_b$  make place THREADS=7

Both ran on the same four cores, beside each other. Their outputs have
these MD5 sums:

.. list-table:: Checksums of the two runs
   :header-rows: 1

   * - File
     - THREADS=2
     - THREADS=7
   * - ``1_synth.v``
     - f4f0950b888f5cdc8853101a1e6ded11
     - f4f0950b888f5cdc8853101a1e6ded11
   * - ``2_1_floorplan.odb``
     - 3199d066c1e29c40c85ac83abb7486f7
     - 3199d066c1e29c40c85ac83abb7486f7
   * - ``2_floorplan.odb``
     - 5cb7cb1aa1810a009addfc511a1f7210
     - 5cb7cb1aa1810a009addfc511a1f7210
   * - ``3_1_global_place.odb``
     - 6117ba33941700d9d25b418e211fd4f1
     - 6117ba33941700d9d25b418e211fd4f1
   * - ``reports/scan_chains.rpt``
     - fd0e2c8e34b97148f28b6c63609bc7aa
     - fd0e2c8e34b97148f28b6c63609bc7aa
   * - ``3_place.def``
     - 3a8f6bcf78694b50f1a0b9d4750a1fb3
     - 3a8f6bcf78694b50f1a0b9d4750a1fb3
   * - ``3_place.odb``
     - ce1c6a97bea348b5fcb198163adde646
     - 35f00fad033acad0f153a0f965a443e9

The placed database of the run at 7 threads differs from the other in
3,263 bytes, all but three of them in 12 KB between the net table and
the instance table, where the database keeps one header for each cell
master in use. Every instance (name, master, place, orientation, status,
source, id) and every net (name, type, id, and its pins in order) is
equal, the DEF is equal, and so is the database's own listing of its
nets (``debugPrintContent``). A header is created when repair first
uses a master, so their order is the likely difference, and a repair
step on several threads can change it. Detailed placement at 7 threads
on the same global placement gave ce1c6a97 in another run, so this is a
race inside the tool and not an effect of the thread count.
The tree stage (``make build/harstad_skd/4_1_cts_tree.odb THREADS=2``)
on each of the two placed databases gave equal logs and equal instances
and nets, and its databases again differ in 2,585 bytes of bookkeeping.

On the run at 2 threads, CI's own floorplan and constraint checks
(``make ci-checks``) passed on the global placement, and so did
``signoff run --early`` (SIGNOFF PARTIAL, 4 passed).

Two earlier clones of 2f32c0c, with placement pinned at 4 threads and
callers at 2 and 7, gave the same netlist, global placement, placed
database (ce1c6a97) and DEF.

The same two runs of release 1.0's flow, from clean clones of f1e6142,
stopped at the floorplan. The table gives the floorplan's figures of
both pairs.

.. list-table:: Before and after, two clean clones each
   :header-rows: 1

   * - Figure
     - f1e6142, THREADS=2
     - f1e6142, THREADS=7
     - 141af6e, THREADS=2
     - 141af6e, THREADS=7
   * - Standard cells
     - 76,592
     - 76,907
     - 77,236
     - 77,236
   * - Cell area (um2)
     - 9,176.7
     - 9,198.4
     - 9,224.7
     - 9,224.7
   * - Die (um)
     - 173.232 x 277.290
     - 173.286 x 277.290
     - 173.394 x 277.560
     - 173.394 x 277.560
   * - Placed setup at SS, WNS and TNS (ps)
     - not run
     - not run
     - -37.5, -9,027.5
     - -37.5, -9,027.5

4 Not Checked
=============

Apart from the tree stage above, the stages after placement (tree
repair, routing, ECO, finish) were not run twice, and routing and repair
use threads of their own. The race in the placed database's bookkeeping
is not removed.
Revision B's netlist and floorplan stages, the hierarchical synthesis for
the unit report, and CI's placement for legality alone were not run
twice. Every run was on one machine with one build of each tool.

The netlist's order is now the sorted one, one sample of the spread seen
before, and its area lies above the earlier range. Its die of
48,127 um2 (173.394 x 277.560 um) is 27 um2 over the die goal of
48,100 um2 that the RTL of 0d91a84 was given, at the same 48% starting
utilization. Sign-off was not run on these databases.

Other containers in Yosys or OpenROAD may still be ordered by memory
address where this design's flow does not reach them. The two causes
above lie inside Yosys, and the flow works around them without changing
the tool.
