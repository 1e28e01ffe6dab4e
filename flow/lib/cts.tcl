# =============================================================================
# cts.tcl  --  clock tree from clk, SRAM clocks on its leaves
# =============================================================================

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_db [build_path 3_place.odb]
read_corner_libs
read_constraints
set_parasitics
set_dont_use_cells [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl
source flow/lib/gate_placement.tcl

# ---------------------------------------------------------------- clock gates
place_clock_gates

# ---------------------------------------------------------------- tree
# The tree is sized at the slow corner, the first one defined. Non-default
# rules on the trunk stopped repair_timing after the tree with ODB-0445 on
# this kit, so the tree is built without them. Dummy loads are left out,
# because the tree builder finds no master for its dummy inverter (CTS-0118).
repair_clock_inverters
set detached [detach_sram_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_um -repair_clock_nets -apply_ndr none -dont_use_dummy_load
remove_delay_buffers
attach_sram_clocks $detached
set_propagated_clock [all_clocks]
estimate_parasitics -placement
raise_late_gates
size_clock_drivers
balance_clock_branches
balance_clock_leaves
report_clock_branches
set channel [open [report_path 4_1_clock_gates.rpt] w]
report_clock_gates $channel
close $channel
report_clock_gates

# ---------------------------------------------------------------- scan chains
# A netlist taken from another block's layout keeps that block's chain
# order, which its frozen logic check compares.
if {!([info exists netlist_scan_inserted] && $netlist_scan_inserted)} {
  source flow/lib/scan_stitch.tcl
}
global_connect
detailed_placement

write_db [build_path 4_1_cts_tree.odb]
