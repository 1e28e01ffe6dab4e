# =============================================================================
# cts.tcl  --  clock tree, post-tree constraints and timing repair
# =============================================================================

source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_db [build_path 3_place.odb]
read_libs SS
read_constraints
set_parasitics
set_dont_use_cells $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl

# ---------------------------------------------------------------- tree
set detached [detach_sram_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_um -repair_clock_nets
attach_sram_clocks $detached
global_connect
detailed_placement

# ---------------------------------------------------------------- post-tree constraints
# The port budgets count from the mean clock arrival at the registers, so
# the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [report_path 4_cts_skew.rpt]

# ---------------------------------------------------------------- repair
# SLVT is allowed from here on, and held to a quarter of the cells by the
# project's Vt check.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set report [report_path 4_cts_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
tee -quiet -file [report_path 4_cts_cells.rpt] {report_cell_usage}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

write_db [build_path 4_cts.odb]
