# =============================================================================
# detail_place.tcl  --  electrical repair, legalization, placed timing
# =============================================================================

source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_db [build_path 3_1_global_place.odb]
read_libs SS
read_constraints
set_parasitics
set_dont_use_cells [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- repair
# Placement estimates put the wire of a net with some ninety loads at a
# fifth of its routed value, and the scan enable's branches then missed the
# slew limit after routing, so fanout is capped as well.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]

global_connect

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- setup repair
# SLVT is released here, for the paths that repair picks; the Vt mix script
# holds it to 25% of the cells.
estimate_parasitics -placement
unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set_dont_use_cells $layout_dont_use
repair_timing -setup -setup_margin 10 -repair_tns 100
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- placed timing
estimate_parasitics -placement
set report [report_path 3_place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
tee -quiet -file [report_path 3_place_cells.rpt] {report_cell_usage}
report_tns -digits 1
report_wns -digits 1
report_design_area

write_db [build_path 3_place.odb]
write_def [build_path 3_place.def]
