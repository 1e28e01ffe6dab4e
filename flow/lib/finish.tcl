# =============================================================================
# finish.tcl  --  fill, final views and extracted timing
# =============================================================================

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_db [build_path 5_5_eco.odb]

# ---------------------------------------------------------------- fill
# Plain fillers of every Vt, because each Vt has its own implant. The
# kit's decap cells carry M1 that can break spacing to routed wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# ---------------------------------------------------------------- supplies
# global_connect passes over dont_touch cells. The port-balance buffers
# are added to the tree before it is locked for repair, and the repair
# stage's global_connect runs after the lock, so they reached no rail. The
# lock is lifted around one last global_connect.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend locked $inst
  }
}
global_connect
foreach inst $locked {
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------- final views
# Extraction drops the router's patches, so the views are written first.
write_db [build_path 6_final.odb]
write_def [build_path 6_final.def]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [build_path 6_final.v]

# ---------------------------------------------------------------- extraction
read_corner_libs
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [build_path 6_final.spef]
foreach corner $timing_corners {
  read_spef -corner $corner [build_path 6_final.spef]
}

# ---------------------------------------------------------------- timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/clock.tcl

write_corner_slack 6_final
write_corner_paths 6_final
set report [report_path 6_final_clock.rpt]
set channel [open $report w]
report_port_register_spread $channel
close $channel
foreach corner $timing_corners {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_design_area >> [report_path 6_final_timing.rpt]
tee -quiet -file [report_path 6_final_cells.rpt] {report_cell_usage}
report_design_area
