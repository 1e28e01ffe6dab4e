# =============================================================================
# global_place.tcl  --  scan swap, global placement, scan stitch
# =============================================================================

source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_db [build_path 2_floorplan.odb]
read_libs SS
read_constraints
set_parasitics
set_dont_use_cells [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- scan swap
# A netlist taken from another block's layout holds its scan chains
# already, and they must stay as they are.
set scan_inserted [expr {[info exists netlist_scan_inserted] && $netlist_scan_inserted}]
if {!$scan_inserted} {
  foreach script {flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl} {
    if {![file exists $script]} {
      error "$script is missing: the flow cannot insert scan"
    }
  }
  source flow/lib/scan_swap.tcl
}

# ---------------------------------------------------------------- port buffers
estimate_parasitics -placement
buffer_ports

# ---------------------------------------------------------------- global placement
# One timing-driven pass, at 30% overflow, whose buffering is kept. Each pass
# rebuffers every driver, which took five minutes at 80,000 cells, and with
# two passes scan_en ended as a chain of 60 repeaters. GPL_TIMING_DRIVEN=0
# leaves the pass out where only legality is judged.
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow 30
} else {
  global_placement -density $place_density
}

# ---------------------------------------------------------------- scan stitch
if {!$scan_inserted} {
  source flow/lib/scan_stitch.tcl
}

global_connect
estimate_parasitics -placement
report_tns > [report_path 3_1_global_place.rpt]
report_wns >> [report_path 3_1_global_place.rpt]

write_db [build_path 3_1_global_place.odb]
