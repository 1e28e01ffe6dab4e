# =============================================================================
# cts_repair.tcl  --  post-tree constraints and two-corner repair
# =============================================================================

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/hold_breakdown.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_db [build_path 4_1_cts_tree.odb]
read_corner_libs
read_constraints
set_parasitics
set_dont_use_cells [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl

# ---------------------------------------------------------------- post-tree constraints
# Port delays count from the mean register arrival, which exists only now,
# so the SDC is read again with the tree marked as built. The clocks are
# propagated before the estimate, because estimate_parasitics leaves ideal
# clock nets without wires and repair then works on a tree without delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- port registers
balance_port_registers
detailed_placement
estimate_parasitics -placement

file delete [report_path 4_cts_clock.rpt]
foreach corner $timing_corners {
  report_clock_skew -setup -scenes $corner -digits 1 >> [report_path 4_cts_clock.rpt]
  report_clock_latency -scenes $corner -digits 1 >> [report_path 4_cts_clock.rpt]
}
set channel [open [report_path 4_cts_clock.rpt] a]
report_port_register_spread $channel
report_clock_branches $channel
close $channel
report_port_register_spread stdout
write_corner_slack 4_cts_tree

# ---------------------------------------------------------------- repair
# SLVT is released for repair only.
unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set_dont_use_cells $layout_dont_use
set_max_fanout $max_fanout [current_design]
build_sram_hold_margin
build_axil_shift_hold_margin
build_port_hold_margin
protect_clock_tree
repair_design -slew_margin 20 -cap_margin 10
# The setup margin covers the spread of the placement estimate against
# extraction, which the wire values do not remove (derived in run r27).
repair_timing -setup -setup_margin 40 -repair_tns 100

# Hold is repaired with the fast corner's latency on the divided clock,
# where its hold binds. The slow corner's hold into the divided clock then
# reads better than it is, and the reports below time each corner with
# its own latency.
# The hold margin is the routed ECO's 5 ps and the 4.0 ps by which
# extraction read 1% of r33's register paths worse than this stage, so
# that few endpoints are left to the ECO (run r36).
time_divided_clock_at $hold_corner
set hold_margin 9
unset_dont_use [get_lib_cells */$hold_cells]
set channel [open [report_path 4_cts_hold_breakdown.rpt] w]
report_hold_breakdown $channel $hold_margin
close $channel
repair_timing -hold -hold_margin $hold_margin
clear_divided_clock_latency
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
write_corner_slack 4_cts
write_corner_paths 4_cts
report_design_area >> [report_path 4_cts_timing.rpt]
tee -quiet -file [report_path 4_cts_cells.rpt] {report_cell_usage}
report_design_area

write_db [build_path 4_cts.odb]
