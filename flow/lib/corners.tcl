# =============================================================================
# corners.tcl  --  slow and fast corners after placement
# =============================================================================

# The fakeram views exist at the typical corner only, so the same view is
# read for both corners and the SDC derates it.
set timing_corners {SS FF}
set hold_corner     FF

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

# ---------------------------------------------------------------- divided clock by corner
# With both corners in one session, OpenSTA gives the divided clock one
# source latency for both, the fast corner's early latency up to its gate
# and the slow corner's late one. Every check that the divided clock
# launches or captures then reads up to 150 ps short at one corner. In
# r23 the flow read -132.0 ps of hold at FF into page_count[28], where
# sign-off read +9.0 ps. The latency of each corner is therefore rebuilt
# from the master clock's arrival at the gate and the gate's own delay,
# and set on the divided clock for one corner at a time. A check from
# core_clk into the divided clock then loses the reconvergence credit of
# the tree above the gate and reads short by it, 4.2 ps at FF on A's
# worst such path in r23 and 17.5 ps on B's.
set divided_clock axil_clk

# Gate delay by input edge, as the delay calculator gives it.
proc gate_arc_delays {from to corner side} {
  tee -quiet -variable text [list report_dcalc -from $from -to $to -scene $corner -$side -digits 4]
  set delays [dict create]
  set edge ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^\S+ ([\^v]) -> \S+ [\^v]$} $line -> mark]} {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    } elseif {$edge ne "" && [regexp {^Delay = (\S+)} $line -> delay]} {
      if {![dict exists $delays $edge]} {
        dict set delays $edge $delay
      }
      set edge ""
    }
  }
  return $delays
}

# Source latency of the divided clock at every corner, in ps, as
# {corner {min,rise value ...}}. It is empty in a mode without the clock.
# The gate's derates are taken from the two latencies that OpenSTA does
# get right, the fast corner's early one and the slow corner's late one.
# Arrivals by corner are read with the port-budget helper that the SDC
# sources.
proc divided_clock_latencies {} {
  global divided_clock timing_corners
  set clock [get_clocks -quiet $divided_clock]
  if {$clock eq ""} {
    return {}
  }
  unset_clock_latency -source $clock
  set output [get_property $clock sources]
  set gate [get_full_name [get_cells -of_objects $output]]
  set input [get_pins $gate/CLK]
  set in_vertex [lindex [$input vertices] 0]
  set out_vertex [lindex [$output vertices] 0]
  sta::worst_slack_cmd max

  set latencies [dict create]
  foreach side {min max} {
    foreach edge {rise fall} {
      set master [dict create]
      dict for {key time} [::clock_arrival::edges $in_vertex $edge $side] {
        lassign $key name corner
        if {$name ne $divided_clock} {
          dict set master $corner [sta::time_sta_ui $time]
        }
      }
      set shared {}
      dict for {key time} [::clock_arrival::edges $out_vertex $edge $side] {
        lappend shared [sta::time_sta_ui $time]
      }
      set shared [tcl::mathfunc::$side {*}$shared]
      set delays [dict create]
      foreach corner $timing_corners {
        dict set delays $corner [dict get [gate_arc_delays $input $output $corner $side] $edge]
      }

      set ranked [lsort -real -stride 2 -index 1 [dict get $master]]
      set reference [lindex $ranked [expr {$side eq "min" ? 0 : [llength $ranked] - 2}]]
      set derate [expr {($shared - [dict get $master $reference]) / [dict get $delays $reference]}]
      foreach corner $timing_corners {
        dict set latencies $corner $side,$edge \
          [expr {[dict get $master $corner] + $derate * [dict get $delays $corner]}]
      }
    }
  }
  return $latencies
}

# The corner given is then timed as sign-off times it, and the other one
# is not.
proc time_divided_clock_at {corner} {
  set latencies [divided_clock_latencies]
  if {![dict exists $latencies $corner]} {
    return
  }
  set clock [get_clocks $::divided_clock]
  dict for {key latency} [dict get $latencies $corner] {
    lassign [split $key ,] side edge
    set_clock_latency -source -$edge [expr {$side eq "min" ? "-early" : "-late"}] $latency $clock
  }
}

proc clear_divided_clock_latency {} {
  set clock [get_clocks -quiet $::divided_clock]
  if {$clock ne ""} {
    unset_clock_latency -source $clock
  }
}

# In shift mode the AXI4-Lite inputs count from the mean arrival of every
# register, while their registers are clocked through the divider's gate,
# and r14 missed their hold by 30 ps at SS in that mode only. The flow
# cannot time shift mode through the gate (its SE held at 1 passes no edge
# in OpenSTA), so it repairs these inputs against a minimum delay lowered by
# the extra below. In r33 sign-off read these inputs 20.0 ps (A) and 38.4 ps
# (B) worse in shift mode than in the functional mode at FF. The 35 ps set
# from that in run r36 left B's s_axil_awvalid to s_axil_bvalid 3.3 ps
# short in shift mode at FF in run r38, a difference of 43.3 ps, so the
# extra covers that with the routed ECO's 5 ps margin and 2 ps to spare.
set axil_shift_hold_extra 45

proc build_axil_shift_hold_margin {} {
  set ports [get_ports $::axil_input_patterns]
  set_input_delay {*}[at_mean_arrival axil_clk] -min [expr {-$::axil_shift_hold_extra}] $ports
  puts "corners: [llength $ports] AXI4-Lite inputs with $::axil_shift_hold_extra ps of extra hold"
}

# The SRAM pins get further hold uncertainty on their clock pins, so that
# the tree repair builds the margin at both corners. Their hold is read
# worse after extraction than on placement estimates by more than that of
# register paths (17.3 ps against 4.0 ps for the same share of endpoints in
# r33, run r36), and the extra covers the difference. The routed ECO sets
# the extra to 0, since it times extracted wires. Hold buffers on the
# address pins cost setup (three on B's path into u_select_buf0, 140 ps at
# SS in r19).
set sram_hold_extra 14

proc build_sram_hold_margin {} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"]
  set_clock_uncertainty -hold [expr {8 + $::sram_hold_extra}] $pins

  # A pin's own uncertainty replaces the clock's for setup as well, which
  # read the SRAM inputs 35 ps optimistic in every repair (run r27), so the
  # SDC's setup uncertainty of the core clock is set on the pins again.
  set_clock_uncertainty -setup 35 $pins
  puts "corners: [llength $pins] SRAM clock pins with [expr {8 + $::sram_hold_extra}] ps of hold uncertainty"
}

# The stream inputs count from the mean register arrival, and their first
# registers sit up to 70 ps later at FF, so every input bit carries a chain
# of hold buffers. Their hold is read worse after extraction by more than
# that of register paths (10.7 ps against 4.0 ps for the same share of
# endpoints in r33), so the tree repair builds an extra margin on them by a
# lowered minimum input delay (run r36).
set port_hold_extra 7

proc build_port_hold_margin {} {
  set ports [get_ports {s_val_tdata* s_val_tvalid s_val_tlast s_lvl_tdata* s_lvl_tvalid s_lvl_tlast
                        s_sel_tdata* s_sel_tvalid s_sel_tlast m_out_tready axil_phase}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::port_hold_extra}] $ports
  puts "corners: [llength $ports] stream inputs with $::port_hold_extra ps of extra hold"
}

# Worst and total slack of each corner, in ps, one line a corner, each
# with its own latency of the divided clock.
proc report_corner_slack {stage {channel stdout}} {
  global timing_corners
  puts $channel [format "%-12s %-6s %10s %12s %10s %12s" \
    stage corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $timing_corners {
    time_divided_clock_at $corner
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      lappend values [sta::time_sta_ui $worst] [sta::time_sta_ui $total]
    }
    puts $channel [format "%-12s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $corner {*}$values]
  }
  clear_divided_clock_latency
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
    time_divided_clock_at $corner
    report_checks -scenes $corner -path_delay max -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $report
  }
  clear_divided_clock_latency
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
