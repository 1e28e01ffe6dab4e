# =============================================================================
# corners.tcl  --  slow and fast corners after placement
# =============================================================================

# The fakeram views exist at the typical corner only, so the same view is
# read for both corners and the SDC derates it.
set timing_corners {SS FF}

proc read_corner_libs {} {
  global platform_dir timing_corners
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat [cell_libs $corner $::vt_all] [macro_libs $::macro_cells]] {
      read_liberty -corner $corner $lib
    }
  }
}

# AXI4-Lite inputs
set axil_input_patterns {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                         s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}

# With both corners in one session, the divided clock takes the slow
# corner's latency up to its divider at the fast corner too, so every hold
# check that it captures reads about 100 ps short. Those checks are left to
# sign-off, which loads one corner at a time, and are taken out of repair.
# The AXI4-Lite inputs stay in. Their delays count from a register of the
# divided clock, so launch and capture carry the same latency.
proc release_divided_clock_hold {} {
  set axil_names {}
  foreach port [get_ports $::axil_input_patterns] {
    lappend axil_names [get_full_name $port]
  }
  set other_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $axil_names} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from [concat [all_registers] $other_inputs] -to [get_clocks axil_clk]
}

# In shift mode the AXI4-Lite inputs count from the mean arrival of every
# register, while their registers are clocked through the divider's gate,
# and r14 missed their hold by 30 ps at SS in that mode only. The flow
# cannot time shift mode through the gate (its SE held at 1 passes no edge
# in OpenSTA), so it repairs these inputs against a minimum delay lowered by
# the extra below.
set axil_shift_hold_extra 50

proc build_axil_shift_hold_margin {} {
  set ports [get_ports $::axil_input_patterns]
  set_input_delay {*}[at_mean_arrival axil_clk] -min [expr {-$::axil_shift_hold_extra}] $ports
  puts "corners: [llength $ports] AXI4-Lite inputs with $::axil_shift_hold_extra ps of extra hold"
}

# The SRAM write-data pins missed hold by 12 ps at FF in r09 after the
# routed ECO, whose 10 ps margin was spent on the change to extracted
# wires. The flow gives their clock pins further hold uncertainty, so that
# repair builds the margin at both corners. It was 20 ps until r19, where
# the SRAM pins kept 30 to 42 ps of hold at FF at sign-off, and hold
# buffers on the address pins cost their setup (three on B's path into
# u_select_buf0, 140 ps at SS). The routed ECO now repairs hold on
# extracted wires with this margin as well. With 10 ps, repair after r19's
# trees inserted 962 and 2,885 hold buffers (A, B) against 1,307 and
# 3,740, and setup at global route went from -51.0 to -47.3 ps on A and
# from -94.6 to -78.5 ps on B (run r20).
set sram_hold_extra 10

proc build_sram_hold_margin {} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"]
  set_clock_uncertainty -hold [expr {8 + $::sram_hold_extra}] $pins
  puts "corners: [llength $pins] SRAM clock pins with [expr {8 + $::sram_hold_extra}] ps of hold uncertainty"
}

# Worst and total slack of each corner, in ps, one line a corner.
proc report_corner_slack {stage {channel stdout}} {
  global timing_corners
  puts $channel [format "%-12s %-6s %10s %12s %10s %12s" \
    stage corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      lappend values [sta::time_sta_ui $worst] [sta::time_sta_ui $total]
    }
    puts $channel [format "%-12s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $corner {*}$values]
  }
}

proc write_corner_slack {stage} {
  set channel [open [report_path ${stage}_slack.rpt] w]
  report_corner_slack $stage $channel
  close $channel
  report_corner_slack $stage
}

# Worst paths of each corner into one report.
proc write_corner_paths {stage} {
  global timing_corners
  set report [report_path ${stage}_timing.rpt]
  file delete $report
  foreach corner $timing_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
