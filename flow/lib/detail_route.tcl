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
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [report_path 5_2_route_drc.rpt] -verbose 1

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
