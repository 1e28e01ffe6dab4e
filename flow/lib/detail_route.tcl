# =============================================================================
# detail_route.tcl  --  detailed route on the global guides
# =============================================================================

source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_db [build_path 5_1_grt.odb]
if {![grt::have_routes]} {
  error "[build_path 5_1_grt.odb] holds no global routes"
}

# ---------------------------------------------------------------- detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [report_path 5_2_route_drc.rpt] -verbose 1

# ---------------------------------------------------------------- checks
set violations 0
if {[file exists [report_path 5_2_route_drc.rpt]]} {
  set channel [open [report_path 5_2_route_drc.rpt]]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "detail_route: $violations violations after the last iteration"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db [build_path 5_2_route.odb]
