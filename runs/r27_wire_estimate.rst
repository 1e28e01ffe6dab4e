==========================================================
r27 Wire Estimate Against Extraction
==========================================================

In run r23, setup at the slow corner read +3.9 ps on revision A after the
tree repair, -44.3 ps at global route and -52.4 ps once the routed block
was extracted. Three routed ECO rounds then brought A to +5.2 ps and B to
-7.7 ps, and each round's route gave back up to 26 ps of what its repair
had gained (r22, r23). This run measures the placement and global-route
estimates against the extraction of r23's routed block, sets the signal
wire estimate from the measurement, and sizes the two setup margins from
what the estimate still misses.

Every figure below comes from r23's databases of commit 1444e2d, whose
flow equals that of f1e6142, read in OpenROAD sessions of this run. The
stage runs of section 4 used one thread, pinned, both before and after.

1 Measured Resistance and Capacitance
=====================================

The routed database of A (``5_2_route.odb``) was written as DEF, and the
routed length of every net was summed per layer, with the vias counted by
type. Its extraction (``5_2_route.spef``, the flow's ``extract.tcl`` with
the kit's ``rcx_patterns.rules``) gives each net's total capacitance,
coupling included, and its wire resistance, taken as the sum of the
resistors between inner nodes, so that the via from a pin to its first
node is left out. The placement estimate of the same netlist was written
with ``estimate_parasitics -placement -spef_file``, and its length per net
is its wire capacitance over the estimate's 0.1733 fF/um.

A least-squares fit over the 92,803 signal nets, of resistance against
length per layer and via count and of capacitance against length per
layer and pin count, gives the values below. The resistance
fit leaves 0.1% of the total unexplained, and the capacitance fit 13.6%
(11.8% on B), most of it coupling that depends on the neighbours. The fit
also gives 0.016 fF a pin (B 0.014). B's routed block gives the same
resistance per layer.

.. list-table:: Signal wires per layer, kit values against the extraction of r23
   :header-rows: 1

   * - Layer
     - Share of A's length (%)
     - Kit R (ohm/um)
     - Extracted R (ohm/um)
     - Kit C (fF/um)
     - Extracted C, A (fF/um)
     - Extracted C, B (fF/um)
   * - M2
     - 15.2
     - 46.2
     - 29.7
     - 0.185
     - 0.149
     - 0.155
   * - M3
     - 39.0
     - 36.3
     - 31.3
     - 0.154
     - 0.164
     - 0.166
   * - M4
     - 16.6
     - 20.3
     - 18.0
     - 0.189
     - 0.164
     - 0.178
   * - M5
     - 17.8
     - 19.3
     - 19.0
     - 0.172
     - 0.167
     - 0.181
   * - M6
     - 7.5
     - 11.9
     - 11.9
     - 0.176
     - 0.158
     - 0.145
   * - M7
     - 3.9
     - 12.5
     - 12.5
     - 0.147
     - 0.170
     - 0.180

The vias extract at 17.5 to 17.8 ohm (V1 to V3), 12.2 ohm (V4, V5) and
8.6 ohm (V6), within 5% of the kit's values.

The estimate knows only the Steiner length of a net, so each class is
measured per um of that length. A net is short below 20 um of route, and
the fanout classes split at four loads.

.. list-table:: Extraction per um of Steiner length by class, and the estimate's ratio to it (A, with B's extraction)
   :header-rows: 1

   * - Class (A)
     - Nets
     - Route/Steiner
     - M2-M3 (%)
     - C (fF/um)
     - R (ohm/um)
     - Kit C ratio
     - Kit R ratio
     - New R ratio
     - B C (fF/um)
     - B R (ohm/um)
   * - Short, 1-3 loads
     - 79,482
     - 1.007
     - 78
     - 0.170
     - 37.5
     - 1.02
     - 0.86
     - 1.01
     - 0.175
     - 37.6
   * - Short, 4 loads and more
     - 4,337
     - 1.055
     - 89
     - 0.179
     - 53.8
     - 0.97
     - 0.60
     - 0.71
     - 0.184
     - 53.9
   * - Long, 1-3 loads
     - 5,619
     - 1.045
     - 27
     - 0.173
     - 23.6
     - 1.00
     - 1.37
     - 1.61
     - 0.182
     - 23.3
   * - Long, 4 loads and more
     - 3,365
     - 1.032
     - 71
     - 0.175
     - 45.1
     - 0.99
     - 0.72
     - 0.84
     - 0.181
     - 43.5
   * - Clock
     - 1,248
     - 1.003
     - 63
     - 0.162
     - 40.3
     - 1.06
     - 0.75
     - 0.75
     - 0.169
     - 40.8

On A the capacitance of the estimate is right within 3% in every class,
and over all signal nets within 0.3%. B's block, placed at 55% where A is
at 48%, extracts 4% more (0.180 fF/um over all signal nets), so the
estimate reads B's capacitance that much low. The resistance is wrong on
both. Nets that stay on M2 and M3 change layer at every bend, and their
vias add about half again to the wire's own resistance, while long
two-point nets run on M5 to M7 at about three quarters of the kit's
figure. The global router puts the clock's leaf nets on M2 and M3,
although the clock layers are M4 to M7, and 63% of the tree's routed
length lies there, so the tree extracts at twice the M5 resistance that
the clock estimate uses.

2 Estimate Error at the Endpoints
=================================

Per net the estimate misses in both directions, so its effect was read at
the endpoints. Each database was timed at SS in a session of its own, the
SDC read as the flow stages read it, once with the estimate and once with
the extraction (the ECO's order), and the slack of every core_clk endpoint
was compared. The error is extracted minus estimated slack, so a negative
error means that the estimate was optimistic. The table takes the
endpoints that the estimate puts within 60 ps of failing, and counts the
endpoints that failed after extraction while the estimate gave them 30
or 40 ps.

.. list-table:: Placement estimate against extraction, core_clk endpoints at SS
   :header-rows: 1

   * - Revision, signal wire estimate
     - Mean error (ps)
     - 1st percentile (ps)
     - Failed, estimated at 30 ps or more
     - Failed, estimated at 40 ps or more
   * - A, kit (32.3 ohm/um, 0.1733 fF/um)
     - -2.9
     - -55.8
     - 91 of 226
     - 21 of 226
   * - A, 38 ohm/um, 0.1727 fF/um
     - +3.2
     - -46.2
     - 26 of 226
     - 3 of 226
   * - B, kit
     - -10.3
     - -65.1
     - 78 of 230
     - 18 of 230
   * - B, 38 ohm/um, 0.1727 fF/um
     - -6.1
     - -62.2
     - 42 of 230
     - 17 of 230

Over all endpoints the estimate's error has a standard deviation of 17 ps
on A and 14 ps on B, and the endpoints that end worst are those whose nets
happened to route long or among dense neighbours. On the nets of A's 100
worst extracted paths, capacitance was 0.202 fF/um and resistance 41.8
ohm/um of Steiner length. On the nets of the 50 worst paths as the kit's
estimate ranks them, they were 0.156 fF/um and 38.0 ohm/um. The first set
is chosen by its own error, and used as the estimate (41.8 ohm/um, 0.2016
fF/um) it reads the endpoints within 60 ps 48 ps pessimistic on average.

Three other settings were timed on A and not taken:

* 46.9 ohm/um and 0.1755 fF/um, the values of the nets with four loads
  and more: mean +21.4 ps, first percentile -31.9 ps, no failed endpoint
  at 30 ps. It reaches the same cover as the chosen values with 40 ps at
  a higher cost, since it reads 21 ps pessimistic on average.
* The clock estimate at the measured 40.3 ohm/um and 0.162 fF/um in place
  of M5: mean +9.0 ps, first percentile -46.6 ps, 5 failed endpoints at
  40 ps on A and 15 on B, with the spread of the error 4 ps wider on A and
  6 ps on B. The tree keeps its M5 estimate (the block's clock settings).
* Global route with the measured layer values: the global-route estimate
  of r23's ``5_1_grt.odb`` moved from a mean error of +25.0 ps to +6.7 ps,
  and its first percentile from -22.1 to -43.6 ps. Global routes are
  shorter than the detailed ones, and the kit's higher M2 and M4
  capacitance makes up for it. With the measured resistance alone the
  mean was +20.9 ps and the first percentile -28.2 ps. The layer values
  stay the kit's, so global route keeps the better prediction of failing
  paths (3 of 226 missed at 20 ps).

On B, the endpoints that the estimate misses most are the segment
finder's ``line_any`` registers, about 62 to 66 ps each. Their capture
clock arrives 22 to 25 ps earlier after extraction, and their data 44 ps
later, so one uniform wire value cannot remove the error there.

3 Settings
==========

.. list-table:: Changed settings
   :header-rows: 1

   * - Setting
     - Before
     - After
     - Reason
   * - Signal wire estimate (``set_parasitics``)
     - 32.3 ohm/um, 0.1733 fF/um
     - 38.0 ohm/um, 0.1727 fF/um
     - Extracted per um of Steiner length: resistance of the short nets and
       of the nets on the estimate's worst paths, capacitance of all
       signal nets
   * - Setup margin of the tree repair
     - 10 ps
     - 40 ps
     - Covers 223 of the 226 endpoints of A that failed after extraction
   * - Setup target of the routed ECO
     - 5 ps
     - 30 ps
     - Each round's route gave back up to 26 ps in r22 and r23

The layer values, the clock estimate, ``global_route.tcl`` and
``extract.tcl`` are unchanged.

4 Slack per Stage
=================

Both stage runs started from r23's ``4_1_cts_tree.odb`` of A in this
run's build folder, each stage an OpenROAD session with one thread, as the
Makefile runs it. Before is the flow of f1e6142, after the three settings
of section 3. Before repeated r23's figures, which ran at seven threads,
to the last digit through global route (1,404 cells resized and 92
buffers in setup repair, 4,653 hold buffers, -44.3 ps and -8,047.9 ps at
global route).

The stage reports of the tree repair use each flow's own estimate, so
both tree databases were also timed in a fresh session with either
estimate. After's global-route database was then routed at three threads
(3,009 s, no violation left) and extracted with ``extract.tcl``. Before's
extracted figures are r23's, whose global-route database before repeated
exactly, routed at seven threads. Both were timed in the ECO's order. Slack
is at SS in ps.

.. list-table:: Revision A by stage, one thread
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Tree, before repair (stage report)
     - -344.5
     - -334.7
   * - Setup repair: final WNS as the repair sees it, margin
     - +10.1, 10
     - +2.0, 40
   * - Setup repair: cells resized, buffers, endpoints left under the margin
     - 1,404, 92, 0
     - 2,242, 108, 438
   * - Hold buffers after the tree
     - 4,653
     - 4,555
   * - Tree repair (stage report)
     - +3.9
     - +4.1
   * - Tree database, kit estimate: WNS, endpoints under 20 ps, under 40 ps
     - -13.4, 308, 1,199
     - +3.5, 51, 385
   * - Tree database, new estimate: WNS, endpoints under 20 ps, under 40 ps
     - -30.4, 568, 1,407
     - -12.2, 82, 496
   * - Global route: WNS, TNS
     - -44.3, -8,047.9
     - -32.2, -3,243.5
   * - Cell area after global route (um2, utilization)
     - 24,654, 53%
     - 24,669, 54%
   * - Run time of tree repair and global route (s)
     - 3,073, 1,753
     - 3,900, 1,820
   * - Extracted before the ECO: WNS, TNS
     - -52.4, -2,851.5
     - -25.5, -440.6
   * - Extracted: endpoints failing, under 20 ps
     - 226, 590
     - 54, 234
   * - Extracted: hold at SS, WNS and TNS
     - -7.0, -37.5
     - -11.6, -114.9

The worst endpoint of both tree databases in a fresh session is the SRAM
input ``u_select_buf0.u_macro/addr_in[0]``, which the repair saw 35 ps
optimistic (section 5).

At global route the worst slack is 12.1 ps better and the total 60%
smaller, for 15.4 um2 more cell area (0.13%) and 827 s more repair at one
thread. The setup repair ended at +2.0 ps, 38 ps short of its margin,
with 438 endpoints under it. The worst paths at global route run through
chains of BUFx2 fanout buffers that each drive 24 loads (the flow's
fanout limit), 19 to 24 fF at 110 to 185 ps of slew::

    u_output_packer.queue_filled$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)    714.8
    fanout18738/Y (BUFx2_ASAP7_75t_SL)        24 loads  23.7 fF         843.0
    fanout18530/Y (BUFx2_ASAP7_75t_R)         24 loads  21.8 fF        1023.8
    fanout18290/Y (BUFx2_ASAP7_75t_R)         24 loads  23.0 fF        1190.7
    fanout18289/Y (BUFx2_ASAP7_75t_SL)        24 loads  19.1 fF        1273.0
    u_output_packer.out_data[183]$_DFF_P_/D                  slack -32.2

Those are the short nets with four loads and more, whose resistance the
estimate still reads 29% low at 38 ohm/um.

After extraction, before any ECO, A reads -25.5 ps where r23 read -52.4
ps, with 54 failing endpoints in place of 226. The worst are again the
packer's ``out_data`` registers and the value indexer's ``cur_line``. On
this database the global-route report was 6.7 ps pessimistic at the worst
endpoint, where r23's was 8.1 ps optimistic, and over the endpoints within
60 ps it read 25.1 ps pessimistic on average, as on r23. The routed ECO, whose setup target is now 30 ps, was not run on this database,
so the final slack of these settings is not known yet.

5 Findings Outside These Settings
=================================

The SRAM margin of the hold repair takes the setup uncertainty off the
SRAM clock pins. ``build_sram_hold_margin`` sets
``set_clock_uncertainty -hold 18`` on those pins, and OpenSTA then uses
the pins' own uncertainty, which has no setup value, for setup as well.
On r23's ``4_cts.odb`` the path into ``u_select_buf0.u_macro/addr_in``
read -13.4 ps with the clock's 35 ps and +21.6 ps once the procedure had
run. The tree repair and every ECO round call it before their setup
repair, so those repairs see the SRAM inputs 35 ps optimistic, and so do
the tree repair's report and the ECO's report after its repair. The global
route report and the ECO's first report are read without it. With
``set_clock_uncertainty -setup 35`` on the same pins after the procedure,
the same session read -13.4 ps again and its hold slack did not change.
The procedure itself was not changed in this run. Commit 7cd5afc adds
the setup value to it, and on r23's routed database the same path then
read +41.4 ps, as sign-off reads it, against +76.4 ps with the hold value
alone.

The hold repair after the tree runs without a setup margin, so its hold
buffers may spend the setup margin of section 3 down to zero as the
estimate sees it.

A fresh session on r23's ``4_cts.odb`` reads -13.4 ps at SS, where the
tree repair's own report read +3.9 ps. The SRAM path above makes that
difference. With the procedure run, the same session reads +1.1 ps.

6 Not Checked
=============

The new settings have not been through the routed ECO or sign-off, and
B's stages were not run, so the aim of a final slack at SS above the
run-to-run spread on both revisions is open. The ECO's new setup target
of 30 ps rests on the give-back of r22 and r23 and was not run. The
extraction of A is 27 ps better than r23's before the ECO, from which
r23's three rounds gained 58 ps. Whether the ECO reaches its target from
-25.5 ps was not measured. The detailed route of after ran at
three threads and before's at seven, so that step is not pinned. Hold at
SS after extraction is 4.6 ps worse than in r23, which the ECO's hold
repair treats, and was not examined further.
